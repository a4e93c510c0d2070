# Crimson-PDCT build: RTL to the hand-off views
#
# make            hand-off views in build/views (GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC)
# make ci         what CI runs on every landing
# make signoff    the whole sign-off from a clean build, with the project's own checks
# build/ is a link to a cache folder on the development machines and a plain folder elsewhere.

BUILD ?= build
SIGNOFF_CONFIG = signoff/pdct.toml
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := views

include scripts/cells.mk
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/views.mk

# Stamps that change only when the content of their inputs does
STAMPS = $(BUILD)/stamps
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: views ci signoff bench bench-seeds lint model early check-cells check-cells-bad place route final

# Protocol models, outside CI
model:
	BUILD=$(BUILD) bash model/run.sh

# Testbench on the RTL, through the sign-off command's function group
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Every bench run from 20 random start states, outside CI
bench-seeds:
	BUILD=$(BUILD) bash scripts/bench_seeds.sh

# Approved-list proof on a DEF, and on a DEF that must fail it
CHECK_DEF ?= $(LAYOUT_RESULTS)/6_final.def
check-cells: $(APPROVED_CELLS)
	mkdir -p $(BUILD)/reports
	tclsh scripts/check_cells.tcl $(APPROVED_CELLS) $(CHECK_DEF) $(BUILD)/reports/cells.txt

check-cells-bad: $(APPROVED_CELLS)
	@if tclsh scripts/check_cells.tcl $(APPROVED_CELLS) tests/cases/cells_off_list.def > /dev/null; then \
	  echo "check_cells passed a design with cells off the list"; exit 1; \
	else \
	  echo "check_cells failed on cells off the list, as it must"; \
	fi

# Early sign-off of the placed design: constraints and taps in every mode and corner
early: layout-def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_WORK)/pdct_placed.def --out $(BUILD)/signoff/early

# Placed netlist against the RTL
equiv-placed: layout-def
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_WORK)/pdct_placed.v EQUIV_DIR=$(BUILD)/equiv_placed

# Function checks of the sign-off command that need only the sources
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

CI_STEPS = ci-signoff check-cells-bad xcheck xcheck-bad layout-place layout-report layout-gate layout-gate-bad \
           equiv-placed early \
           layout-check layout-check-bad scan-shift scan-shift-bad

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# Whole sign-off from a clean build: the command, then the project's own checks on the final layout
OWN_CHECKS = layout-def check-cells check-cells-bad xcheck xcheck-bad scan-shift scan-shift-bad clock-report clock-report-bad \
             layout-check layout-check-bad views views-check-bad
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/cells $(BUILD)/sim $(BUILD)/views $(BUILD)/equiv*
	$(MAKE) --no-print-directory layout-final
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	  CI_LOGS=$(BUILD)/own_checks SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v \
	    bash scripts/run_steps.sh $(OWN_CHECKS) || status=1; \
	  exit $$status
