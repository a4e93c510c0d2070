# Crimson-PDCT build: RTL to the hand-off views
#
# make            views of the three parts of release 1.6: the 850 MHz part in build/views, the 1 GHz
#                 grade in build/views-1g and the compact derivative in build/views-compact (GDS, LEF,
#                 Liberty SS and FF, netlist, SPEF, SDC)
# make views-1.5 views-1g-1.5 views-compact-1.5 views-1.2 views-1g-1.3 views-compact-1.4 views-1.1 views-1.0
#                 views of the earlier releases, each in the folder of that name
# make ci         what CI runs on every landing
# make signoff    the whole sign-off of every release and part from a clean build, with the project's own checks
# build/ is a link to a cache folder on the development machines and a plain folder elsewhere.

BUILD ?= build
SIGNOFF_CONFIG = signoff/pdct.toml
ECO_SIGNOFF_CONFIG = signoff/pdct_eco.toml
ECO2_SIGNOFF_CONFIG = signoff/pdct_eco2.toml
GRADE_SIGNOFF_CONFIG = signoff/pdct1g.toml
ECO3_SIGNOFF_CONFIG = signoff/pdct_eco3.toml
GRADE_ECO_SIGNOFF_CONFIG = signoff/pdct1g_eco.toml
COMPACT_ECO_SIGNOFF_CONFIG = signoff/pdctc_eco.toml
REL16_SIGNOFF_CONFIG = signoff/pdct_rel16.toml
GRADE_REL16_SIGNOFF_CONFIG = signoff/pdct1g_rel16.toml
COMPACT_REL16_SIGNOFF_CONFIG = signoff/pdctc_rel16.toml
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := release-views

include scripts/cells.mk
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include scripts/eco.mk
include tools/eco.mk

# Release views: release 1.6 from its own layout (with NEW_850, below), the ECO releases from their
# ECO databases, and 1.0 with these settings
VIEWS_LAYOUT    ?= new-1.6-layout-final
VIEWS_FLOW_WORK ?= $(abspath $(ECO_DIR_1.6)/layout)
VIEWS_VARIANT   ?= base
VIEWS_1.0 = VIEWS_LAYOUT=layout-final VIEWS_FLOW_WORK=$(LAYOUT_WORK) VIEWS_VARIANT=base \
            VIEWS_DIR=$(BUILD)/views-1.0 VIEWS_WORK=$(BUILD)/views_work-1.0
views_eco = ECO_RELEASE=$1 VIEWS_LAYOUT=eco-layout VIEWS_FLOW_WORK=$(ECO_WORK_$1) VIEWS_VARIANT=$(ECO_VARIANT) \
            VIEWS_DIR=$(BUILD)/views-$1 VIEWS_WORK=$(BUILD)/views_work-$1
VIEWS_1.1 = $(call views_eco,1.1)
VIEWS_1.2 = $(call views_eco,1.2)
VIEWS_1.5 = $(call views_eco,1.5)
include tools/views.mk

# Stamps that change only when the content of their inputs does
STAMPS = $(BUILD)/stamps
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: views-1.0 views-1.1 views-1.2 views-1.5 ci signoff bench bench-seeds lint model early check-cells check-cells-bad place route final \
        latency-check latency-check-bad bench-cases stimulus-check stimulus-check-bad scan-clocks-check scan-clocks-check-bad

views-1.0:
	@$(MAKE) --no-print-directory views $(VIEWS_1.0)

views-1.1:
	@$(MAKE) --no-print-directory views $(VIEWS_1.1)

views-1.2:
	@$(MAKE) --no-print-directory views $(VIEWS_1.2)

views-1.5:
	@$(MAKE) --no-print-directory views $(VIEWS_1.5)

# 1 GHz grade: the release 1.2 sources, and eco/1.3-*.patch, synthesized and laid out anew in
# a folder of its own, with its constraints, SLVT logic cells and spare cells
GRADE_DIR = $(ECO_DIR_1.3)
GRADE_WORK ?= $(abspath $(GRADE_DIR)/flow)
GRADE = ECO_RELEASE=1.3 DESIGN_JSON=$(GRADE_DIR)/design.json SYNTH_DIR=$(GRADE_DIR)/synth \
        SYNTH_NETLIST=$(GRADE_DIR)/synth/pdct.v SYNTH_STAMP=$(GRADE_DIR)/stamps/synth.sha \
        LAYOUT_NETLIST=$(abspath $(GRADE_DIR)/synth/pdct.v) \
        SYNTH_SDC=constraints/pdct1g_func.sdc SYNTH_VT="RVT LVT SLVT" \
        LAYOUT_CONFIG=$(CURDIR)/flow/pdct1g.mk LAYOUT_SDC=$(CURDIR)/constraints/pdct1g_func.sdc \
        LAYOUT_WORK=$(GRADE_WORK) LAYOUT_CORES=7 LAYOUT_PLACE_HOOKS=$(CURDIR)/flow/spares.tcl
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/pdct/base

.PHONY: grade-src grade-synth grade-layout grade-%
grade-src:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.3

# Any target of the 850 MHz flow on the grade, such as grade-layout-place or grade-layout-final
grade-%: grade-src
	@$(MAKE) --no-print-directory $* $(GRADE)

# Views of the grade from its own layout and constraints: release 1.3 from the layout, releases 1.5
# and 1.6 from their ECOs
GRADE_VIEWS = VIEWS_LAYOUT=layout-final VIEWS_FLOW_WORK=$(GRADE_WORK) VIEWS_VARIANT=base \
              VIEWS_DIR=$(BUILD)/views-1g-1.3 VIEWS_WORK=$(BUILD)/views_work-1g-1.3 \
              VIEWS_CONSTRAINTS=$(CURDIR)/constraints/pdct1g
GRADE_ECO_VIEWS = VIEWS_LAYOUT=eco-layout VIEWS_FLOW_WORK=$(ECO_WORK_1.5-1g) VIEWS_VARIANT=$(ECO_VARIANT) \
                  VIEWS_DIR=$(BUILD)/views-1g-1.5 VIEWS_WORK=$(BUILD)/views_work-1g-1.5 \
                  VIEWS_CONSTRAINTS=$(CURDIR)/constraints/pdct1g
GRADE_NEW_VIEWS = VIEWS_LAYOUT=grade-new-1.6-layout-final VIEWS_FLOW_WORK=$(abspath $(ECO_DIR_1.6-1g)/layout) VIEWS_VARIANT=base \
                   VIEWS_DIR=$(BUILD)/views-1g VIEWS_WORK=$(BUILD)/views_work-1g \
                   VIEWS_CONSTRAINTS=$(CURDIR)/constraints/pdct1g
.PHONY: views-1g views-1g-1.3 views-1g-1.5 release-views
views-1g-1.3: grade-src
	@$(MAKE) --no-print-directory views $(GRADE) $(GRADE_VIEWS)

views-1g-1.5:
	@$(MAKE) --no-print-directory eco-src $(GRADE_ECO)
	@$(MAKE) --no-print-directory views $(GRADE_ECO) $(GRADE_ECO_VIEWS)

views-1g:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-1g
	@$(MAKE) --no-print-directory views $(GRADE_NEW) $(GRADE_NEW_VIEWS)

release-views:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	@$(MAKE) --no-print-directory views $(NEW_850)
	@$(MAKE) --no-print-directory views-1g
	@$(MAKE) --no-print-directory views-compact

# Compact derivative: the release 1.2 sources at 850 MHz, synthesized and laid out anew in a smaller
# outline, in a folder of its own, with the 850 MHz constraints and the grade's spare cells
COMPACT_DIR = $(ECO_DIR_1.4)
COMPACT_WORK ?= $(abspath $(COMPACT_DIR)/flow)
COMPACT = ECO_RELEASE=1.4 DESIGN_JSON=$(COMPACT_DIR)/design.json SYNTH_DIR=$(COMPACT_DIR)/synth \
          SYNTH_NETLIST=$(COMPACT_DIR)/synth/pdct.v SYNTH_STAMP=$(COMPACT_DIR)/stamps/synth.sha \
          LAYOUT_NETLIST=$(abspath $(COMPACT_DIR)/synth/pdct.v) \
          LAYOUT_CONFIG=$(CURDIR)/flow/pdctc.mk LAYOUT_WORK=$(COMPACT_WORK) LAYOUT_CORES=7 \
          LAYOUT_PLACE_HOOKS=$(CURDIR)/flow/spares.tcl \
          LAYOUT_FLOORPLAN_HOOKS="$(CURDIR)/flow/pdctc_pins.tcl $(CURDIR)/flow/pdctc_macros.tcl" \
          CHECK_PLAN=$(CURDIR)/scripts/floorplan_pdctc.tcl \
          CHECK_BAD_EDITS=$(CURDIR)/tests/cases/check_floorplan_compact_bad.tcl \
          EARLY_CONFIG=signoff/pdctc.toml EARLY_OUT=$(BUILD)/signoff/early-compact \
          EQUIV_PLACED_DIR=$(COMPACT_DIR)/equiv_placed
COMPACT_SIGNOFF_CONFIG = signoff/pdctc.toml
COMPACT_RESULTS = $(COMPACT_WORK)/results/asap7/pdct/base

.PHONY: compact-src compact-%
compact-src:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.4

# Any target of the 850 MHz flow on the derivative, such as compact-layout-place or compact-layout-final
compact-%: compact-src
	@$(MAKE) --no-print-directory $* $(COMPACT)

# Release 1.5 of the grade and the derivative: the netlist change of eco/1.5-*-netlist.tcl in spare
# cells on each part's routed database, with the part's own flow settings
GRADE_ECO = $(GRADE) ECO_RELEASE=1.5-1g
COMPACT_ECO = $(COMPACT) ECO_RELEASE=1.5-compact

.PHONY: grade-1.5-% compact-1.5-%
# Any target of the ECO flow on the part, such as grade-1.5-eco-synth or compact-1.5-eco-layout
grade-1.5-%:
	@$(MAKE) --no-print-directory eco-src $(GRADE_ECO)
	@$(MAKE) --no-print-directory $* $(GRADE_ECO)

compact-1.5-%:
	@$(MAKE) --no-print-directory eco-src $(COMPACT_ECO)
	@$(MAKE) --no-print-directory $* $(COMPACT_ECO)

# Release 1.6 as it ships: each part synthesized from the release 1.6 sources and laid out anew with
# its own flow settings, in a layout folder of its own
NEW_850 = ECO_RELEASE=1.6 DESIGN_JSON=$(ECO_DIR_1.6)/design.json SYNTH_DIR=$(ECO_DIR_1.6)/synth \
          SYNTH_NETLIST=$(ECO_DIR_1.6)/synth/pdct.v SYNTH_STAMP=$(ECO_DIR_1.6)/stamps/synth.sha \
          LAYOUT_NETLIST=$(abspath $(ECO_DIR_1.6)/synth/pdct.v) LAYOUT_WORK=$(abspath $(ECO_DIR_1.6)/layout) \
          EQUIV_PLACED_DIR=$(ECO_DIR_1.6)/equiv_placed
GRADE_NEW = $(GRADE) ECO_RELEASE=1.6-1g DESIGN_JSON=$(ECO_DIR_1.6-1g)/design.json SYNTH_DIR=$(ECO_DIR_1.6-1g)/synth \
            SYNTH_NETLIST=$(ECO_DIR_1.6-1g)/synth/pdct.v SYNTH_STAMP=$(ECO_DIR_1.6-1g)/stamps/synth.sha \
            LAYOUT_NETLIST=$(abspath $(ECO_DIR_1.6-1g)/synth/pdct.v) LAYOUT_WORK=$(abspath $(ECO_DIR_1.6-1g)/layout) \
            EQUIV_PLACED_DIR=$(ECO_DIR_1.6-1g)/equiv_placed
COMPACT_NEW = $(COMPACT) ECO_RELEASE=1.6-compact DESIGN_JSON=$(ECO_DIR_1.6-compact)/design.json \
              SYNTH_DIR=$(ECO_DIR_1.6-compact)/synth SYNTH_NETLIST=$(ECO_DIR_1.6-compact)/synth/pdct.v \
              SYNTH_STAMP=$(ECO_DIR_1.6-compact)/stamps/synth.sha \
              LAYOUT_NETLIST=$(abspath $(ECO_DIR_1.6-compact)/synth/pdct.v) \
              LAYOUT_WORK=$(abspath $(ECO_DIR_1.6-compact)/layout) EQUIV_PLACED_DIR=$(ECO_DIR_1.6-compact)/equiv_placed
NEW_850_RESULTS = $(abspath $(ECO_DIR_1.6)/layout)/results/asap7/pdct/base
GRADE_NEW_RESULTS = $(abspath $(ECO_DIR_1.6-1g)/layout)/results/asap7/pdct/base
COMPACT_NEW_RESULTS = $(abspath $(ECO_DIR_1.6-compact)/layout)/results/asap7/pdct/base

.PHONY: new-1.6-% grade-new-1.6-% compact-new-1.6-%
# Any target of the 850 MHz flow on a part's release 1.6, such as new-1.6-layout-final or
# grade-new-1.6-layout-place
new-1.6-%:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	@$(MAKE) --no-print-directory $* $(NEW_850)

grade-new-1.6-%:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-1g
	@$(MAKE) --no-print-directory $* $(GRADE_NEW)

compact-new-1.6-%:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-compact
	@$(MAKE) --no-print-directory $* $(COMPACT_NEW)

# Views of the derivative from its own layout, with the 850 MHz constraints
# Its hclk registers spread more between early and late arrival: the flat constraints' reference
# register stands 2.0 ps inside the mean early and late arrivals and the hand-off one 1.3 ps
# outside, so the fabric port groups may differ by 3.3 ps between the two, where 2 ps served the
# other parts.
COMPACT_VIEWS = VIEWS_LAYOUT=layout-final VIEWS_FLOW_WORK=$(COMPACT_WORK) VIEWS_VARIANT=base \
                VIEWS_DIR=$(BUILD)/views-compact-1.4 VIEWS_WORK=$(BUILD)/views_work-compact-1.4 VIEWS_SDC_TOLERANCE=4
COMPACT_ECO_VIEWS = VIEWS_LAYOUT=eco-layout VIEWS_FLOW_WORK=$(ECO_WORK_1.5-compact) VIEWS_VARIANT=$(ECO_VARIANT) \
                    VIEWS_DIR=$(BUILD)/views-compact-1.5 VIEWS_WORK=$(BUILD)/views_work-compact-1.5 VIEWS_SDC_TOLERANCE=4
COMPACT_NEW_VIEWS = VIEWS_LAYOUT=compact-new-1.6-layout-final VIEWS_FLOW_WORK=$(abspath $(ECO_DIR_1.6-compact)/layout) \
                    VIEWS_VARIANT=base \
                     VIEWS_DIR=$(BUILD)/views-compact VIEWS_WORK=$(BUILD)/views_work-compact VIEWS_SDC_TOLERANCE=4
.PHONY: views-compact views-compact-1.4 views-compact-1.5
views-compact-1.4: compact-src
	@$(MAKE) --no-print-directory views $(COMPACT) $(COMPACT_VIEWS)

views-compact-1.5:
	@$(MAKE) --no-print-directory eco-src $(COMPACT_ECO)
	@$(MAKE) --no-print-directory views $(COMPACT_ECO) $(COMPACT_ECO_VIEWS)

views-compact:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-compact
	@$(MAKE) --no-print-directory views $(COMPACT_NEW) $(COMPACT_NEW_VIEWS)

# Spare cells of a final layout against the plan, and a copy with one input untied and one flop
# without its clock, which must fail. SPARES_USED names the spares an ECO has wired in, and for
# each a copy in which it drives nothing must fail too.
SPARE_DEF ?= $(CHECK_RESULTS)/6_final.def
SPARE_BAD_DEF = $(dir $(SPARE_DEF))spares_bad.def
.PHONY: spare-check spare-check-bad
spare-check:
	python3 scripts/check_spares.py $(SPARE_DEF) $(SPARES_USED)

spare-check-bad:
	sed -e 's/( spare_g0_c0 A ) //' -e 's/( spare_g1_c15 CLK ) //' $(SPARE_DEF) > $(SPARE_BAD_DEF)
	@if python3 scripts/check_spares.py $(SPARE_BAD_DEF) $(SPARES_USED); then \
	  echo "the spare-cell check passed an untied input and a flop without its clock"; exit 1; \
	fi; echo "the spare-cell check failed on an untied input and a flop without its clock, as it must"
	@for spare in $(SPARES_USED); do \
	  sed -e "s/( $$spare Y ) //" $(SPARE_DEF) > $(SPARE_BAD_DEF); \
	  if python3 scripts/check_spares.py $(SPARE_BAD_DEF) $(SPARES_USED); then \
	    echo "the spare-cell check passed $$spare without a load"; exit 1; \
	  fi; echo "the spare-cell check failed on $$spare without a load, as it must"; \
	done

# The two parts drop in for each other: equal RTL, and equal outline, pins and metal obstructions
# in the LEF abstracts of both views. The bad case moves one pin and changes one RTL file.
PARTS_LEF_850 = $(BUILD)/views/pdct.lef
PARTS_LEF_1G = $(BUILD)/views-1g/pdct.lef
PARTS_WORK = $(ECO_DIR_1.6-1g)/parts
PARTS_RTL_850 = $(ECO_DIR_1.6)/src/rtl
PARTS_RTL_1G = $(ECO_DIR_1.6-1g)/src/rtl
.PHONY: parts-check parts-check-bad
parts-check:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-1g
	@test -f $(PARTS_LEF_850) -a -f $(PARTS_LEF_1G) || { echo "parts FAIL: no views of both parts (make)"; exit 1; }
	python3 scripts/compare_parts.py $(PARTS_RTL_850) $(PARTS_RTL_1G) $(PARTS_LEF_850) $(PARTS_LEF_1G)

parts-check-bad: parts-check
	rm -rf $(PARTS_WORK) && mkdir -p $(PARTS_WORK)
	awk '/^  PIN ev_data\[5\]$$/ { pin = 1 } pin && /^ +RECT/ { printf "        RECT  %s %.3f %s %.3f ;\n", $$2, $$3 + 0.144, $$4, $$5 + 0.144; pin = 0; next } { print }' \
	  $(PARTS_LEF_1G) > $(PARTS_WORK)/moved.lef
	@if python3 scripts/compare_parts.py $(PARTS_RTL_850) $(PARTS_RTL_1G) $(PARTS_LEF_850) $(PARTS_WORK)/moved.lef; \
	then echo "the parts check passed a pin one track off"; exit 1; else echo "the parts check failed on a moved pin, as it must"; fi
	cp -r $(PARTS_RTL_1G) $(PARTS_WORK)/rtl && echo '// changed' >> $(PARTS_WORK)/rtl/pdct_skid.sv
	@if python3 scripts/compare_parts.py $(PARTS_RTL_850) $(PARTS_WORK)/rtl $(PARTS_LEF_850) $(PARTS_LEF_1G); \
	then echo "the parts check passed a changed RTL file"; exit 1; else echo "the parts check failed on a changed RTL file, as it must"; fi

# Protocol models, outside CI
model:
	BUILD=$(BUILD) bash model/run.sh

# Testbench on the RTL, through the sign-off command's function group
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Every bench run from 20 random start states, on the RTL of releases 1.0, 1.1, 1.2, 1.5 and 1.6 at
# the clocks of both parts, outside CI. The releases run side by side.
BENCH_SEED_DESIGNS = design.json $(ECO_DIR_1.1)/design.json $(ECO_DIR_1.2)/design.json $(ECO_DIR_1.5)/design.json \
                     $(ECO_DIR_1.6)/design.json
BENCH_SEED_PERIODS = 1.176 1.000
bench-seeds:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.2
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.5
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	mkdir -p $(BUILD)/bench_seeds
	for design in $(BENCH_SEED_DESIGNS); do \
	  { status=0; for period in $(BENCH_SEED_PERIODS); do \
	      DESIGN=$$design PERIOD_NS=$$period JOBS=4 BUILD=$(BUILD) bash scripts/bench_seeds.sh || status=1; \
	    done; echo $$status > $(BUILD)/bench_seeds/$$(echo $$design | tr / _).status; } \
	    > $(BUILD)/bench_seeds/$$(echo $$design | tr / _).log 2>&1 & \
	done; wait
	@status=0; for design in $(BENCH_SEED_DESIGNS); do \
	  grep '^FAIL\|^bench-seeds:' $(BUILD)/bench_seeds/$$(echo $$design | tr / _).log; \
	  test "$$(cat $(BUILD)/bench_seeds/$$(echo $$design | tr / _).status)" = 0 || status=1; \
	done; exit $$status

# Every check of the release 1.3 testbenches and its counterpart in the current ones, as the table
# runs/testbench_checks_table.rst, which must be up to date. The bad case drops one check.
CHECKS_BEFORE = e54b67a
CHECKS_WORK = $(BUILD)/check_table
CHECKS_TABLE = runs/testbench_checks_table.rst
CHECKS_ARGS = runs/testbench_checks.csv $(CHECKS_WORK)/1.0/tb/pdct_tb.sv tb/pdct_tb.sv \
              $(CHECKS_WORK)/1.1/tb/pdct_tb.sv $(ECO_DIR_1.1)/src/tb/pdct_tb.sv $(CHECKS_WORK)/1.2/tb/pdct_tb.sv
.PHONY: check-table check-table-bad check-table-sources
check-table-sources:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.2
	rm -rf $(CHECKS_WORK) && mkdir -p $(CHECKS_WORK)/1.0/tb
	git show $(CHECKS_BEFORE):tb/pdct_tb.sv > $(CHECKS_WORK)/1.0/tb/pdct_tb.sv
	cp -r $(CHECKS_WORK)/1.0 $(CHECKS_WORK)/1.1
	git show $(CHECKS_BEFORE):eco/1.1-tb.patch | patch -s -p1 -d $(CHECKS_WORK)/1.1
	cp -r $(CHECKS_WORK)/1.1 $(CHECKS_WORK)/1.2
	git show $(CHECKS_BEFORE):eco/1.2-tb.patch | patch -s -p1 -d $(CHECKS_WORK)/1.2

check-table: check-table-sources
	python3 scripts/check_table.py $(CHECKS_ARGS) $(ECO_DIR_1.2)/src/tb/pdct_tb.sv > $(CHECKS_WORK)/table.rst
	@cmp -s $(CHECKS_WORK)/table.rst $(CHECKS_TABLE) || { diff $(CHECKS_TABLE) $(CHECKS_WORK)/table.rst | head -20; \
	  echo "$(CHECKS_TABLE) is not up to date: cp $(CHECKS_WORK)/table.rst $(CHECKS_TABLE)"; exit 1; }
	@echo "every check of the release 1.3 testbenches has its counterpart"

check-table-bad: check-table-sources
	grep -v 'fail("MAX_RETRY: two expiries expected");' $(ECO_DIR_1.2)/src/tb/pdct_tb.sv > $(CHECKS_WORK)/dropped.sv
	@if python3 scripts/check_table.py $(CHECKS_ARGS) $(CHECKS_WORK)/dropped.sv > /dev/null; then \
	  echo "the check table passed a bench without the MAX_RETRY expiry check"; exit 1; \
	fi; echo "the check table failed on a bench without the MAX_RETRY expiry check, as it must"

# Runs on the release 1.6 RTL, built once for the checks below
RTL_BENCH = DESIGN=$(ECO_DIR_1.6)/design.json TAG=rtl-1.6 JOBS=$(SIM_THREADS) BUILD=$(BUILD)

# Named start-state regression cases on the RTL
bench-cases:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.2
	JOBS=$(SIM_THREADS) BUILD=$(BUILD) bash scripts/bench_cases.sh

# The stimulus of every run is the same from the zero, all-ones and two random starts at both
# clocks, and a bench whose result stalls or idle event words follow an uninitialised variable
# must fail that.
stimulus-check:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	$(RTL_BENCH) bash scripts/stimulus_check.sh

STIMULUS_BAD = $(BUILD)/stimulus_bad
STIMULUS_BAD_CASES = stimulus_from_start stimulus_fill_from_start
stimulus-check-bad:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	@$(MAKE) --no-print-directory -j $(words $(STIMULUS_BAD_CASES)) $(addprefix stimulus-bad-,$(STIMULUS_BAD_CASES))

# Each spoiled bench on its own, so that both build side by side
stimulus-bad-%:
	@rm -rf $(STIMULUS_BAD)/$* && mkdir -p $(STIMULUS_BAD)/$*
	@cp -r $(ECO_DIR_1.6)/src/tb $(STIMULUS_BAD)/$*/tb
	@patch -s -p1 -d $(STIMULUS_BAD)/$* < tests/cases/$*.patch
	@jq --arg tb $(STIMULUS_BAD)/$*/tb/ '.bench.files |= map(sub(".*/tb/"; $$tb))' $(ECO_DIR_1.6)/design.json \
	  > $(STIMULUS_BAD)/$*/design.json
	@if DESIGN=$(STIMULUS_BAD)/$*/design.json TAG=$* PERIODS=1.176 JOBS=$(SIM_THREADS) BUILD=$(BUILD) \
	     bash scripts/stimulus_check.sh > $(STIMULUS_BAD)/$*/check.log 2>&1; then \
	  tail -n 15 $(STIMULUS_BAD)/$*/check.log; echo "the stimulus check passed $*"; exit 1; \
	fi; grep -m 2 '^FAIL' $(STIMULUS_BAD)/$*/check.log; echo "the stimulus check failed on $*, as it must"

# The skid buffers' clock gates opened by scan_en, which the sign-off's gate-level runs cannot do,
# since scan_en shifts the chains there. The second run has the mutant that loads the second
# entry on every clock.
SCAN_CLOCKS_BAD = $(BUILD)/scan_clocks_bad
scan-clocks-check:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	$(RTL_BENCH) PLUSARGS="+test=scan_clocks" STARTS="zero ones 3" RUNS_NAME=runs-scan-clocks bash scripts/bench_seeds.sh

scan-clocks-check-bad:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	rm -rf $(SCAN_CLOCKS_BAD) && mkdir -p $(SCAN_CLOCKS_BAD)
	cp -r $(ECO_DIR_1.6)/src/rtl $(SCAN_CLOCKS_BAD)/rtl
	patch -s -p1 -d $(SCAN_CLOCKS_BAD) < tests/cases/skid_load_second.patch
	jq '.files |= map(sub(".*/rtl/"; "$(SCAN_CLOCKS_BAD)/rtl/"))' $(ECO_DIR_1.6)/design.json > $(SCAN_CLOCKS_BAD)/design.json
	@if DESIGN=$(SCAN_CLOCKS_BAD)/design.json TAG=scan-clocks-bad JOBS=$(SIM_THREADS) BUILD=$(BUILD) \
	     PLUSARGS="+test=scan_clocks" STARTS="zero" bash scripts/bench_seeds.sh > $(SCAN_CLOCKS_BAD)/check.log 2>&1; then \
	  tail -n 5 $(SCAN_CLOCKS_BAD)/check.log; echo "the scan-clock run passed the skid mutant"; exit 1; \
	fi; grep -m 1 '^FAIL' $(SCAN_CLOCKS_BAD)/check.log; echo "the scan-clock run failed on the skid mutant, as it must"

# Probe of a pop check's owed forced turn that lapses, outside CI and the sign-off's runs: the
# release 1.5 testbench with tests/cases/owed_turn_lapse.patch (run owed-lapse)
.PHONY: owed-lapse-probe
owed-lapse-probe:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.5
	ECO_DIR=$(ECO_DIR_1.5) BUILD=$(BUILD) bash scripts/owed_lapse_probe.sh

# Approved-list proof on a DEF, and on a DEF that must fail it
CHECK_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_REPORT ?= $(BUILD)/reports/cells.txt
check-cells: $(APPROVED_CELLS)
	mkdir -p $(dir $(CHECK_REPORT))
	tclsh scripts/check_cells.tcl $(APPROVED_CELLS) $(CHECK_DEF) $(CHECK_REPORT)

check-cells-bad: $(APPROVED_CELLS)
	@if tclsh scripts/check_cells.tcl $(APPROVED_CELLS) tests/cases/cells_off_list.def > /dev/null; then \
	  echo "check_cells passed a design with cells off the list"; exit 1; \
	else \
	  echo "check_cells failed on cells off the list, as it must"; \
	fi

# Early sign-off of the placed design: constraints and taps in every mode and corner
EARLY_CONFIG ?= $(SIGNOFF_CONFIG)
EARLY_OUT ?= $(BUILD)/signoff/early
early: layout-def
	signoff run $(EARLY_CONFIG) --early $(LAYOUT_WORK)/pdct_placed.def --out $(EARLY_OUT)

# Placed netlist against the RTL
EQUIV_PLACED_DIR ?= $(BUILD)/equiv_placed
equiv-placed: layout-def
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_WORK)/pdct_placed.v EQUIV_DIR=$(EQUIV_PLACED_DIR)

# Function checks of the sign-off command that need only the sources: coverage and mutants on the
# RTL that ships, that of release 1.6, and the bench on every release and part
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci-signoff-rel16:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	signoff run $(REL16_SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_rel16

ci-signoff-eco3:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.5
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco3

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

ci-signoff-eco:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.1
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco

ci-signoff-eco2:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.2
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco2

ci-signoff-grade: grade-src
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_grade

ci-signoff-grade-eco:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.5-1g
	signoff run $(GRADE_ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_grade_eco

ci-signoff-grade-rel16:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-1g
	signoff run $(GRADE_REL16_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_grade_rel16

# The derivative's releases 1.5 and 1.6 run the same bench on the same RTL at the same clocks as the
# 850 MHz part's, so only their design files are checked.
ci-signoff-compact-eco:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.5-compact
	signoff run $(COMPACT_ECO_SIGNOFF_CONFIG) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_compact_eco

ci-signoff-compact-rel16:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6-compact
	signoff run $(COMPACT_REL16_SIGNOFF_CONFIG) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_compact_rel16

# The release 1.6 testbench on the release 1.5 RTL, whose owed forced turn lapses beside a full
# link queue: +test=expiry_burst must fail the forced-turn bound there at both clocks, in the phase
# with SENDs and LOOKUPs in the order LLBLB.
OWED_TURN_BAD = $(BUILD)/owed_turn_bad
.PHONY: owed-turn-check-bad
owed-turn-check-bad:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.5
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=1.6
	rm -rf $(OWED_TURN_BAD) && mkdir -p $(OWED_TURN_BAD)
	cp -r $(ECO_DIR_1.6)/src/tb $(OWED_TURN_BAD)/tb
	jq --arg tb $(OWED_TURN_BAD)/tb/ '.bench.files |= map(sub(".*/tb/"; $$tb))' $(ECO_DIR_1.5)/design.json \
	  > $(OWED_TURN_BAD)/design.json
	@for period in 1.176 1.000; do \
	  DESIGN=$(OWED_TURN_BAD)/design.json TAG=owed-turn-bad PERIOD_NS=$$period STARTS=zero JOBS=$(SIM_THREADS) \
	    BUILD=$(BUILD) PLUSARGS="+test=expiry_burst" bash scripts/bench_seeds.sh > $(OWED_TURN_BAD)/run-$$period.log 2>&1; \
	  log=$(BUILD)/bench_seeds/owed-turn-bad/runs-$$period/test=expiry_burst,start=zero.log; \
	  if ! grep -q 'expiry burst: a forced check with a full link queue, order LLBLB' $$log 2>/dev/null || \
	     ! grep -q '^FAIL test=expiry_burst,start=zero: .*forced turn: expiry' $(OWED_TURN_BAD)/run-$$period.log; then \
	    tail -n 5 $(OWED_TURN_BAD)/run-$$period.log; \
	    echo "the release 1.6 bench did not fail the forced-turn bound on the release 1.5 RTL at $$period ns"; exit 1; \
	  fi; grep -m 1 '^FAIL' $(OWED_TURN_BAD)/run-$$period.log | cut -c1-220; \
	  echo "the release 1.6 bench failed the forced-turn bound on the release 1.5 RTL at $$period ns, as it must"; \
	done

# Latency of each event with the pipeline's issue register observed, on the release 1.6 sources,
# and on two spoiled copies of them that it must fail. The large bench file builds at -O0, which
# takes minutes where the default takes most of an hour.
# LATENCY_RELEASE=1.6-1g runs it on the 1 GHz grade's sources at its clock.
# The release 1.6 testbench meets a miss of the interface's link-credit rule that is older than
# the release (README, Open). Its failures are listed in LATENCY_KNOWN, one line each as the run's
# log gives it after the run's name, and the check passes only when it fails with exactly those.
LATENCY_RELEASE ?= 1.6
LATENCY_KNOWN_1.6 = tests/cases/latency_known_1.6.txt
LATENCY_KNOWN_1.6-1g = tests/cases/latency_known_1.6-1g.txt
LATENCY_KNOWN = $(LATENCY_KNOWN_$(LATENCY_RELEASE))
LATENCY_PERIOD_1.2 = 1.176
LATENCY_PERIOD_1.3 = 1.000
LATENCY_PERIOD_1.5 = 1.176
LATENCY_PERIOD_1.5-1g = 1.000
LATENCY_PERIOD_1.6 = 1.176
LATENCY_PERIOD_1.6-1g = 1.000
LATENCY_SOURCES = $(ECO_DIR_$(LATENCY_RELEASE))/src
LATENCY_DIR = $(ECO_DIR_$(LATENCY_RELEASE))/latency
LATENCY_RUN = OPT=-O0 JOBS=$(SIM_THREADS) FLOW_HOME=$(FLOW_HOME) PERIOD_NS=$(LATENCY_PERIOD_$(LATENCY_RELEASE)) \
              sh $(CURDIR)/tests/latency/run.sh
LATENCY_BAD = latency_slow_result latency_credit_hold_late

latency-check:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=$(LATENCY_RELEASE)
ifeq ($(LATENCY_KNOWN),)
	cd $(LATENCY_SOURCES) && $(LATENCY_RUN) $(abspath $(LATENCY_DIR))/good
else
	@mkdir -p $(LATENCY_DIR)
	-cd $(LATENCY_SOURCES) && $(LATENCY_RUN) $(abspath $(LATENCY_DIR))/good > $(abspath $(LATENCY_DIR))/good.log 2>&1
	@cat $(LATENCY_DIR)/good.log
	@cd $(LATENCY_DIR)/good && grep '^BENCH FAIL [0-9.]* ns cycle' *.log | sort > ../good.failures || true
	@grep -v '^#' $(LATENCY_KNOWN) | sort > $(LATENCY_DIR)/known.failures
	@test -s $(LATENCY_DIR)/known.failures || { echo "latency-check: $(LATENCY_KNOWN) lists no failure"; exit 1; }
	@grep -q '^test=' $(LATENCY_DIR)/good.log || { echo "latency-check: the runs gave no table"; exit 1; }
	@if ! cmp -s $(LATENCY_DIR)/known.failures $(LATENCY_DIR)/good.failures; then \
	  diff $(LATENCY_DIR)/known.failures $(LATENCY_DIR)/good.failures; \
	  echo "latency-check: the failures differ from those listed in $(LATENCY_KNOWN)"; exit 1; \
	fi
	@echo "latency-check: $$(wc -l < $(LATENCY_DIR)/good.failures) failures, exactly those listed in $(LATENCY_KNOWN)"
endif

latency-check-bad:
	@$(MAKE) --no-print-directory eco-src ECO_RELEASE=$(LATENCY_RELEASE)
	@$(MAKE) --no-print-directory -j $(words $(LATENCY_BAD)) $(addprefix latency-bad-,$(LATENCY_BAD))

# Each spoiled copy on its own, so that both build side by side
latency-bad-%:
	@rm -rf $(LATENCY_DIR)/$* && mkdir -p $(LATENCY_DIR)/$*
	@cp -r $(LATENCY_SOURCES)/rtl $(LATENCY_SOURCES)/tb $(LATENCY_DIR)/$*/
	@patch -s -p1 -d $(LATENCY_DIR)/$* < tests/cases/$*.patch
	@if (cd $(LATENCY_DIR)/$* && $(LATENCY_RUN) $(abspath $(LATENCY_DIR))/$*/build) > $(LATENCY_DIR)/$*.log 2>&1; then \
	  cat $(LATENCY_DIR)/$*.log; echo "the latency check passed $*"; exit 1; \
	fi
	@cd $(LATENCY_DIR)/$*/build && grep '^BENCH FAIL [0-9.]* ns cycle' *.log | sort > ../../$*.failures || true
	@if [ -n "$(LATENCY_KNOWN)" ]; then grep -v '^#' $(LATENCY_KNOWN) | sort > $(LATENCY_DIR)/$*.known; \
	  else : > $(LATENCY_DIR)/$*.known; fi
	@comm -23 $(LATENCY_DIR)/$*.failures $(LATENCY_DIR)/$*.known > $(LATENCY_DIR)/$*.new
	@test -s $(LATENCY_DIR)/$*.new || { grep -m 1 'BENCH FAIL' $(LATENCY_DIR)/$*.log; \
	  echo "the latency check found no failure on $* beyond those listed"; exit 1; }
	@head -n 1 $(LATENCY_DIR)/$*.new; echo "the latency check failed on $*, as it must"

# CI runs its steps in ten chains side by side, each in folders of its own, after the sources of
# every release are made once. Most steps spend their time compiling one large bench file, which
# takes one core, so the chains are cut to about ten minutes each: coverage and mutants on release
# 1.6 (8 cores); the bench of releases 1.0 and 1.1, then the derivative's flow through placement
# with its checks (7 cores); the bench of release 1.2 and of the grade's release 1.3; the bench of
# release 1.5 and of the grade's release 1.5; that of the grade's release 1.6, then the 850 MHz flow
# through placement with its checks (4 to 8 threads); the RTL bench cases and the scan-clock checks;
# the stimulus checks; the latency checks; and the release 1.6 bench on the release 1.5 RTL. A chain
# goes on past a failed step, and CI fails if any step of any chain failed.
CI_SIGNOFF_STEPS = ci-signoff-rel16
CI_RELEASE_STEPS = ci-signoff ci-signoff-eco
CI_COMPACT_STEPS = layout-place layout-def equiv-placed early layout-check layout-check-bad
CI_RELEASE2_STEPS = ci-signoff-eco2 ci-signoff-grade
CI_RELEASE3_STEPS = ci-signoff-eco3 ci-signoff-grade-eco
CI_GRADE_STEPS = ci-signoff-grade-rel16 ci-signoff-compact-eco ci-signoff-compact-rel16
CI_FLOW_STEPS = check-cells-bad xcheck xcheck-bad layout-place layout-report layout-gate layout-gate-bad equiv-placed \
                early layout-check layout-check-bad scan-shift scan-shift-bad
CI_BENCH_STEPS = bench-cases check-table check-table-bad scan-clocks-check-bad
CI_STIMULUS_STEPS = stimulus-check scan-clocks-check stimulus-check-bad
CI_LATENCY_STEPS = latency-check latency-check-bad
CI_OWED_STEPS = owed-turn-check-bad
CI_CHAINS = signoff release compact release2 release3 grade flow bench stimulus latency owed

# usage: $(call ci_chain,NAME,STEPS) with any settings ahead of it on the line
ci_chain = CI_LOGS=$(BUILD)/ci/$1 bash scripts/run_steps.sh $2 > $(BUILD)/ci/$1.log 2>&1; echo $$? > $(BUILD)/ci/$1.status

ci:
	$(MAKE) --no-print-directory cells grade-src compact-src
	for release in 1.1 1.2 1.5 1.5-1g 1.5-compact 1.6 1.6-1g 1.6-compact; do \
	  $(MAKE) --no-print-directory eco-src ECO_RELEASE=$$release || exit 1; \
	done
	rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	{ $(call ci_chain,signoff,$(CI_SIGNOFF_STEPS)); } & \
	  { $(call ci_chain,release,$(CI_RELEASE_STEPS)); $(COMPACT) $(call ci_chain,compact,$(CI_COMPACT_STEPS)); } & \
	  { $(call ci_chain,release2,$(CI_RELEASE2_STEPS)); } & \
	  { $(call ci_chain,release3,$(CI_RELEASE3_STEPS)); } & \
	  { $(call ci_chain,grade,$(CI_GRADE_STEPS)); $(call ci_chain,flow,$(CI_FLOW_STEPS)); } & \
	  { $(call ci_chain,bench,$(CI_BENCH_STEPS)); } & \
	  { $(call ci_chain,stimulus,$(CI_STIMULUS_STEPS)); } & \
	  { $(call ci_chain,latency,$(CI_LATENCY_STEPS)); } & \
	  { $(call ci_chain,owed,$(CI_OWED_STEPS)); } & \
	  wait
	@status=0; for chain in $(CI_CHAINS); do \
	  echo "steps of the $$chain chain:"; grep '^ci:' $(BUILD)/ci/$$chain.log; \
	  test "$$(cat $(BUILD)/ci/$$chain.status 2>/dev/null)" = 0 || { tail -n 60 $(BUILD)/ci/$$chain.log; status=1; }; \
	done; exit $$status

# Own checks of each release's final layout, after the target that writes its placed DEF
OWN_CHECKS = check-cells check-cells-bad xcheck xcheck-bad scan-shift scan-shift-bad clock-report clock-report-bad \
             layout-check layout-check-bad views views-check-bad
OWN_CHECKS_1.0 = SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v $(VIEWS_1.0)
own_checks_eco = ECO_RELEASE=$1 CHECK_WORK=$(ECO_WORK_$1) CHECK_VARIANT=$(ECO_VARIANT) CHECK_LAYOUT=eco-layout \
                 CHECK_REPORT=$(ECO_DIR_$1)/reports/cells.txt SIM_DIR=$(ECO_DIR_$1)/sim XCHECK_SOURCE_DIR=$(ECO_DIR_$1)/src \
                 XCHECK_NETLIST=$(ECO_DIR_$1)/synth/pdct.v SCAN_NETLIST=$(ECO_RESULTS_$1)/6_final.v
OWN_CHECKS_1.1 = $(call own_checks_eco,1.1) $(VIEWS_1.1)
OWN_CHECKS_1.2 = $(call own_checks_eco,1.2) $(VIEWS_1.2) LATENCY_RELEASE=1.2
OWN_CHECKS_1.5 = $(call own_checks_eco,1.5) $(VIEWS_1.5) LATENCY_RELEASE=1.5
OWN_CHECKS_1.6 = $(NEW_850) CHECK_REPORT=$(ECO_DIR_1.6)/reports/cells.txt SIM_DIR=$(ECO_DIR_1.6)/sim \
                 XCHECK_SOURCE_DIR=$(ECO_DIR_1.6)/src XCHECK_NETLIST=$(ECO_DIR_1.6)/synth/pdct.v \
                 SCAN_NETLIST=$(NEW_850_RESULTS)/6_final.v LATENCY_RELEASE=1.6
OWN_CHECKS_1G = $(GRADE) $(GRADE_VIEWS) CHECK_REPORT=$(GRADE_DIR)/reports/cells.txt SIM_DIR=$(GRADE_DIR)/sim \
                XCHECK_SOURCE_DIR=$(GRADE_DIR)/src XCHECK_NETLIST=$(GRADE_DIR)/synth/pdct.v \
                SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v CLOCK_SDC=$(CURDIR)/constraints/pdct1g_func.sdc \
                LATENCY_RELEASE=1.3

OWN_CHECKS_C = $(COMPACT) $(COMPACT_VIEWS) CHECK_REPORT=$(COMPACT_DIR)/reports/cells.txt SIM_DIR=$(COMPACT_DIR)/sim \
               XCHECK_SOURCE_DIR=$(COMPACT_DIR)/src XCHECK_NETLIST=$(COMPACT_DIR)/synth/pdct.v \
               SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v

# The spares that eco/1.5-1g-netlist.tcl and eco/1.5-compact-netlist.tcl wire in, each the nearest
# unused NAND2 to its pins
OWN_CHECKS_1G_ECO = $(GRADE_ECO) $(call own_checks_eco,1.5-1g) $(GRADE_ECO_VIEWS) \
                    CLOCK_SDC=$(CURDIR)/constraints/pdct1g_func.sdc LATENCY_RELEASE=1.5-1g SPARES_USED=spare_g6_c3
OWN_CHECKS_C_ECO = $(COMPACT_ECO) $(call own_checks_eco,1.5-compact) $(COMPACT_ECO_VIEWS) SPARES_USED=spare_g12_c5
# Release 1.6 is laid out anew, so its spares are all unused.
OWN_CHECKS_1G_NEW = $(GRADE_NEW) $(GRADE_NEW_VIEWS) CHECK_REPORT=$(ECO_DIR_1.6-1g)/reports/cells.txt \
                    SIM_DIR=$(ECO_DIR_1.6-1g)/sim XCHECK_SOURCE_DIR=$(ECO_DIR_1.6-1g)/src \
                    XCHECK_NETLIST=$(ECO_DIR_1.6-1g)/synth/pdct.v SCAN_NETLIST=$(GRADE_NEW_RESULTS)/6_final.v \
                    CLOCK_SDC=$(CURDIR)/constraints/pdct1g_func.sdc LATENCY_RELEASE=1.6-1g
OWN_CHECKS_C_NEW = $(COMPACT_NEW) $(COMPACT_NEW_VIEWS) CHECK_REPORT=$(ECO_DIR_1.6-compact)/reports/cells.txt \
                   SIM_DIR=$(ECO_DIR_1.6-compact)/sim XCHECK_SOURCE_DIR=$(ECO_DIR_1.6-compact)/src \
                   XCHECK_NETLIST=$(ECO_DIR_1.6-compact)/synth/pdct.v SCAN_NETLIST=$(COMPACT_NEW_RESULTS)/6_final.v

# Own checks of the grade's and the derivative's layouts: their first layouts, their release 1.5
# ECOs and their release 1.6 layouts. The spoiled clock report reads the part's placed DEF, which
# layout-def writes.
.PHONY: own-checks-1g own-checks-compact own-checks-1g-eco own-checks-compact-eco own-checks-1g-rel16 \
        own-checks-compact-rel16 own-checks-1.6
own-checks-1g:
	CI_LOGS=$(GRADE_DIR)/own_checks $(OWN_CHECKS_1G) bash scripts/run_steps.sh layout-def $(OWN_CHECKS) \
	  spare-check spare-check-bad latency-check latency-check-bad

own-checks-compact:
	CI_LOGS=$(COMPACT_DIR)/own_checks $(OWN_CHECKS_C) bash scripts/run_steps.sh layout-def $(OWN_CHECKS) \
	  spare-check spare-check-bad

own-checks-1g-eco:
	CI_LOGS=$(ECO_DIR_1.5-1g)/own_checks $(OWN_CHECKS_1G_ECO) bash scripts/run_steps.sh layout-def eco-layout $(OWN_CHECKS) \
	  spare-check spare-check-bad latency-check latency-check-bad

own-checks-compact-eco:
	CI_LOGS=$(ECO_DIR_1.5-compact)/own_checks $(OWN_CHECKS_C_ECO) bash scripts/run_steps.sh layout-def eco-layout $(OWN_CHECKS) \
	  spare-check spare-check-bad

own-checks-1g-rel16:
	CI_LOGS=$(ECO_DIR_1.6-1g)/own_checks $(OWN_CHECKS_1G_NEW) bash scripts/run_steps.sh layout-def $(OWN_CHECKS) \
	  spare-check spare-check-bad latency-check latency-check-bad

own-checks-compact-rel16:
	CI_LOGS=$(ECO_DIR_1.6-compact)/own_checks $(OWN_CHECKS_C_NEW) bash scripts/run_steps.sh layout-def $(OWN_CHECKS) \
	  spare-check spare-check-bad

# The 850 MHz part's release 1.6
own-checks-1.6:
	CI_LOGS=$(ECO_DIR_1.6)/own_checks $(OWN_CHECKS_1.6) bash scripts/run_steps.sh layout-def $(OWN_CHECKS) \
	  latency-check latency-check-bad

# Whole sign-off of every release and part from a clean build. The grade's and the derivative's
# layouts and ECOs are built beside the 850 MHz layouts, on 7 of the 15 cores. The command then runs
# on each, one at a time, and the project's own checks run on each final layout, those of the grade
# and the derivative beside the command. The parts as they ship come first.
SIGNOFF_CONFIGS = $(REL16_SIGNOFF_CONFIG) $(GRADE_REL16_SIGNOFF_CONFIG) $(COMPACT_REL16_SIGNOFF_CONFIG) \
                  $(ECO3_SIGNOFF_CONFIG) $(GRADE_ECO_SIGNOFF_CONFIG) $(COMPACT_ECO_SIGNOFF_CONFIG) \
                  $(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG) $(ECO2_SIGNOFF_CONFIG) $(GRADE_SIGNOFF_CONFIG) \
                  $(COMPACT_SIGNOFF_CONFIG)
SIGNOFF_PARTS = own-checks-1g-rel16 own-checks-compact-rel16 own-checks-1g-eco own-checks-compact-eco own-checks-1g \
                own-checks-compact
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/cells $(BUILD)/sim $(BUILD)/views* $(BUILD)/equiv* \
	  $(ECO_DIR_1.1) $(ECO_DIR_1.2) $(ECO_DIR_1.5) $(GRADE_DIR) $(COMPACT_DIR) $(ECO_DIR_1.5-1g) $(ECO_DIR_1.5-compact) \
	  $(ECO_DIR_1.6) $(ECO_DIR_1.6-1g) $(ECO_DIR_1.6-compact)
	$(MAKE) --no-print-directory cells grade-src compact-src
	mkdir -p $(BUILD)/logs
	{ $(MAKE) --no-print-directory grade-layout-final > $(BUILD)/logs/grade_layout.log 2>&1 && \
	    $(MAKE) --no-print-directory grade-1.5-eco-synth grade-1.5-eco-layout >> $(BUILD)/logs/grade_layout.log 2>&1 && \
	    $(MAKE) --no-print-directory grade-new-1.6-layout-final >> $(BUILD)/logs/grade_layout.log 2>&1 && \
	    $(MAKE) --no-print-directory compact-layout-final > $(BUILD)/logs/compact_layout.log 2>&1 && \
	    $(MAKE) --no-print-directory compact-1.5-eco-synth compact-1.5-eco-layout >> $(BUILD)/logs/compact_layout.log 2>&1 && \
	    $(MAKE) --no-print-directory compact-new-1.6-layout-final >> $(BUILD)/logs/compact_layout.log 2>&1; \
	    echo $$? > $(BUILD)/logs/grade_layout.status; } & \
	  status=0; $(MAKE) --no-print-directory layout-final && \
	  $(MAKE) --no-print-directory eco-synth eco-layout ECO_RELEASE=1.1 && \
	  $(MAKE) --no-print-directory eco-synth eco-layout ECO_RELEASE=1.2 && \
	  $(MAKE) --no-print-directory eco-synth eco-layout ECO_RELEASE=1.5 && \
	  $(MAKE) --no-print-directory new-1.6-layout-final || status=1; \
	  wait; tail -n 3 $(BUILD)/logs/grade_layout.log $(BUILD)/logs/compact_layout.log; \
	  test $$status -eq 0 && test "$$(cat $(BUILD)/logs/grade_layout.status)" = 0
	status=0; \
	  { for part in $(SIGNOFF_PARTS); do \
	      $(MAKE) --no-print-directory $$part > $(BUILD)/logs/$$part.log 2>&1; \
	      echo $$? > $(BUILD)/logs/$$part.status; \
	    done; } & \
	  for config in $(wordlist 1,3,$(SIGNOFF_CONFIGS)); do \
	    signoff run $$config -j $(SIGNOFF_CORES) --record || status=1; \
	  done; \
	  $(MAKE) --no-print-directory own-checks-1.6 || status=1; \
	  for config in $(wordlist 4,$(words $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS)); do \
	    signoff run $$config -j $(SIGNOFF_CORES) --record || status=1; \
	  done; \
	  CI_LOGS=$(ECO_DIR_1.5)/own_checks $(OWN_CHECKS_1.5) bash scripts/run_steps.sh layout-def eco-layout $(OWN_CHECKS) \
	    latency-check latency-check-bad || status=1; \
	  CI_LOGS=$(BUILD)/own_checks $(OWN_CHECKS_1.0) bash scripts/run_steps.sh layout-def $(OWN_CHECKS) || status=1; \
	  CI_LOGS=$(ECO_DIR_1.1)/own_checks $(OWN_CHECKS_1.1) bash scripts/run_steps.sh eco-layout $(OWN_CHECKS) || status=1; \
	  CI_LOGS=$(ECO_DIR_1.2)/own_checks $(OWN_CHECKS_1.2) bash scripts/run_steps.sh eco-layout $(OWN_CHECKS) \
	    latency-check latency-check-bad || status=1; \
	  wait; for part in $(SIGNOFF_PARTS); do \
	    echo "$$part:"; grep '^ci:' $(BUILD)/logs/$$part.log; \
	    test "$$(cat $(BUILD)/logs/$$part.status)" = 0 || status=1; \
	  done; \
	  CI_LOGS=$(ECO_DIR_1.6-1g)/own_checks bash scripts/run_steps.sh parts-check parts-check-bad || status=1; \
	  exit $$status
