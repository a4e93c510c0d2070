# Hand-off views of the routed block, written by laypnr and checked with OpenROAD and OpenSTA
# Included after tools/layout.mk, it takes its build folder, flow command and LAYOUT_RESULTS.

VIEWS_DIR  ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_THREADS = 4
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Routed layout
VIEWS_ODB = $(LAYOUT_RESULTS)/6_final.odb
VIEWS_GDS_SOURCE = $(LAYOUT_RESULTS)/6_final.gds

# The kit has one extraction model, so the flow writes a single SPEF and sign-off copies its own
# extraction to every corner. Sign-off's copies are taken when they are newer than the routed DEF.
VIEWS_SIGNOFF_SPEF ?= $(BUILD)/signoff/pdct/parasitics
VIEWS_FLOW_SPEF = $(LAYOUT_RESULTS)/6_final.spef

# Views
VIEWS_GDS     = $(VIEWS_DIR)/pdct.gds
VIEWS_LEF     = $(VIEWS_DIR)/pdct.lef
VIEWS_LIBERTY = $(VIEWS_DIR)/pdct_SS.lib $(VIEWS_DIR)/pdct_FF.lib
VIEWS_NETLIST = $(VIEWS_DIR)/pdct.v $(VIEWS_DIR)/pdct_physical.v
VIEWS_SPEF    = $(VIEWS_DIR)/pdct_SS.spef $(VIEWS_DIR)/pdct_FF.spef
VIEWS_SDC     = $(VIEWS_DIR)/pdct_func.sdc $(VIEWS_DIR)/pdct_shift.sdc
VIEWS_CELLS   = $(VIEWS_DIR)/pdct_cells.txt
VIEWS_CHAINS  = $(VIEWS_DIR)/pdct_scan_chains.txt
VIEWS_PINS    = $(VIEWS_WORK)/pins.txt
VIEWS_MODEL_SDC = $(VIEWS_WORK)/pdct_model.sdc

# Checks, one stamp each
VIEWS_LEF_CHECKED     = $(VIEWS_WORK)/lef.checked
VIEWS_LIBERTY_CHECKED = $(VIEWS_WORK)/FF.checked $(VIEWS_WORK)/SS.checked
VIEWS_LAYOUT_CHECKED  = $(VIEWS_WORK)/layout.checked

# laypnr through the flow's own command line, on the pinned thread count
VIEWS_FLOW     = $(LAYOUT_FLOW) NUM_CORES=$(VIEWS_THREADS)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# The layout stages are phony, so the view files are made in a second make that judges them by date.
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-check-bad

views: layout-final
	@$(VIEWS_MAKE) $(VIEWS_GDS) $(VIEWS_LEF_CHECKED) $(VIEWS_LAYOUT_CHECKED) $(VIEWS_LIBERTY_CHECKED) $(VIEWS_NETLIST) \
	  $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_CELLS) $(VIEWS_CHAINS)
	@ls -l $(VIEWS_DIR)

views-gds: layout-final
	@$(VIEWS_MAKE) $(VIEWS_GDS)

views-lef: layout-final
	@$(VIEWS_MAKE) $(VIEWS_LEF_CHECKED)

views-liberty: layout-final
	@$(VIEWS_MAKE) $(VIEWS_LIBERTY_CHECKED)

views-netlist: layout-final
	@$(VIEWS_MAKE) $(VIEWS_NETLIST)

views-spef: layout-final
	@$(VIEWS_MAKE) $(VIEWS_SPEF)

views-sdc:
	@$(VIEWS_MAKE) $(VIEWS_SDC)

# GDS
$(VIEWS_GDS): $(VIEWS_GDS_SOURCE)
	@mkdir -p $(dir $@)
	cp $< $@

# Approved-list proof and SLVT share of the final database, and the scan chains in shift order
$(VIEWS_CELLS): $(LAYOUT_RESULTS)/6_final.def $(APPROVED_CELLS) $(LAYOUT_ROOT)/scripts/check_cells.tcl
	@mkdir -p $(dir $@)
	tclsh $(LAYOUT_ROOT)/scripts/check_cells.tcl $(APPROVED_CELLS) $< $@ > /dev/null || { cat $@; rm -f $@; exit 1; }

$(VIEWS_CHAINS): $(LAYOUT_RESULTS)/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

# Abstract, both netlists and the pin list in one session
$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PINS) &: $(VIEWS_ODB) $(LAYOUT_ROOT)/flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: abstract and netlists of $(VIEWS_ODB)"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(abspath $(VIEWS_LEF)) VIEWS_PINS=$(abspath $(VIEWS_PINS)) \
	  VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/pdct.v) VIEWS_NETLIST_PHYSICAL=$(abspath $(VIEWS_DIR)/pdct_physical.v) \
	  $(VIEWS_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/abstract.log; rm -f $(VIEWS_LEF); exit 1; }
	@grep '^views:' $(VIEWS_WORK)/abstract.log

# SPEF per corner
$(VIEWS_SPEF): $(VIEWS_DIR)/pdct_%.spef: $(VIEWS_FLOW_SPEF)
	@mkdir -p $(dir $@)
	@if test $(VIEWS_SIGNOFF_SPEF)/$*.spef -nt $(LAYOUT_RESULTS)/6_final.def; then \
	  echo "views: $* parasitics from sign-off's extraction"; cp $(VIEWS_SIGNOFF_SPEF)/$*.spef $@; \
	else \
	  echo "views: $* parasitics from the final stage's extraction"; cp $(VIEWS_FLOW_SPEF) $@; \
	fi

# Constraints of each mode
$(VIEWS_SDC): $(VIEWS_DIR)/%.sdc: $(LAYOUT_ROOT)/constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# The timing models' copy has no port drivers: write_timing_model counts the clock port's driving
# cell into every arc, and the top adds its own driver again.
$(VIEWS_MODEL_SDC): $(LAYOUT_ROOT)/constraints/pdct_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: $@ still sets a driving cell"; rm -f $@; exit 1; }

# Timing model, one session a corner
$(VIEWS_DIR)/pdct_SS.lib: VIEWS_CORNER = slow
$(VIEWS_DIR)/pdct_FF.lib: VIEWS_CORNER = fast
$(VIEWS_LIBERTY): $(VIEWS_DIR)/pdct_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/pdct_%.spef $(VIEWS_MODEL_SDC) \
                                           $(LAYOUT_ROOT)/flow/views_timing.tcl
	@mkdir -p $(dir $@) $(VIEWS_WORK)
	@echo "views: $* timing model, $(VIEWS_CORNER) libraries alone"
	@VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(abspath $(VIEWS_DIR)/pdct_$*.spef) \
	  VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_LIBRARY=pdct_$* VIEWS_LIBERTY=$(abspath $@) \
	  $(VIEWS_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$* \
	  > $(VIEWS_WORK)/timing_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/timing_$*.log; rm -f $@; exit 1; }

# Checks: each must print its PASS line and exit 0.
# usage: $(call views_check,LOG,WORD,COMMAND)
define views_check
	$(3) > $(1) 2>&1; status=$$?; grep -E '^$(2)' $(1); \
	  test $$status -eq 0 && grep -q '^$(2) PASS' $(1) || { echo "$(2) FAIL: see $(1)"; exit 1; }
endef

# The bad input must fail the check itself.
define views_check_bad
	$(3) > $(1) 2>&1; status=$$?; grep -E '^$(2)' $(1) | tail -n 4; \
	  if test $$status -ne 0 && grep -q '^$(2) FAIL' $(1); then echo "$(4), as it must"; \
	  else echo "the $(2) check passed $(4)"; exit 1; fi
endef

VIEWS_CHECK_LEF = CHECK_TECH_LEF=$(VIEWS_TECH_LEF) CHECK_PINS=$(VIEWS_PINS) \
  $(VIEWS_OPENROAD) $(LAYOUT_ROOT)/scripts/check_lef.tcl
VIEWS_CHECK_LIBERTY = CHECK_PINS=$(VIEWS_PINS) CHECK_TOP=$(VIEWS_WORK)/views_top.v \
  $(VIEWS_STA) $(LAYOUT_ROOT)/scripts/check_liberty.tcl

# The abstract read back with every pin on its layers, and the supply pins on M9
$(VIEWS_LEF_CHECKED): $(VIEWS_LEF) $(VIEWS_PINS) $(LAYOUT_ROOT)/scripts/check_lef.tcl
	@$(call views_check,$(VIEWS_WORK)/check_lef.log,lef,CHECK_LEF=$(VIEWS_LEF) $(VIEWS_CHECK_LEF))
	@touch $@

# The abstract's pins, supply pins and obstructions, and both netlists, against the GDS
VIEWS_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK_LAYOUT = $(VIEWS_PYTHON) $(LAYOUT_ROOT)/scripts/check_views.py $(VIEWS_LYT) $(VIEWS_GDS)
$(VIEWS_LAYOUT_CHECKED): $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(LAYOUT_ROOT)/scripts/check_views.py
	@$(call views_check,$(VIEWS_WORK)/check_layout.log,views,$(VIEWS_CHECK_LAYOUT) $(VIEWS_LEF) $(VIEWS_NETLIST))
	@touch $@

# Each model with one cell pdct and every signal pin; the slow one's clk to res_data above the fast one's
$(VIEWS_WORK)/FF.checked: $(VIEWS_DIR)/pdct_FF.lib $(VIEWS_PINS) $(LAYOUT_ROOT)/scripts/check_liberty.tcl
	@$(call views_check,$(VIEWS_WORK)/check_FF.log,liberty,CHECK_LIBERTY=$< CHECK_ARC=$(VIEWS_WORK)/FF.arc $(VIEWS_CHECK_LIBERTY))
	@touch $@

$(VIEWS_WORK)/SS.checked: $(VIEWS_DIR)/pdct_SS.lib $(VIEWS_WORK)/FF.checked
	@$(call views_check,$(VIEWS_WORK)/check_SS.log,liberty,CHECK_LIBERTY=$< CHECK_ARC=$(VIEWS_WORK)/SS.arc \
	  CHECK_FASTER_ARC=$(VIEWS_WORK)/FF.arc $(VIEWS_CHECK_LIBERTY))
	@touch $@

# The checks must fail on an abstract without the pin tick, with a pin one track off its GDS shape
# or without its M8 obstructions, on the physical netlist taken for the plain one, and on the fast
# model taken for the slow one, as a model written with both corners loaded would be
views-check-bad: views
	@mkdir -p $(VIEWS_WORK)/bad
	awk '/^  PIN tick$$/ { skip = 1 } !skip { print } /^  END tick$$/ { skip = 0 }' $(VIEWS_LEF) > $(VIEWS_WORK)/bad/pdct.lef
	@$(call views_check_bad,$(VIEWS_WORK)/bad/check_lef.log,lef,CHECK_LEF=$(VIEWS_WORK)/bad/pdct.lef $(VIEWS_CHECK_LEF),an abstract without tick)
	awk '/^  PIN ev_data\[5\]$$/ { pin = 1 } pin && /^ +RECT/ { printf "        RECT  %s %.3f %s %.3f ;\n", $$2, $$3 + 0.144, $$4, $$5 + 0.144; pin = 0; next } { print }' \
	  $(VIEWS_LEF) > $(VIEWS_WORK)/bad/moved.lef
	@$(call views_check_bad,$(VIEWS_WORK)/bad/check_moved.log,views,$(VIEWS_CHECK_LAYOUT) $(VIEWS_WORK)/bad/moved.lef $(VIEWS_NETLIST),an abstract with ev_data[5] one track off)
	awk '/^    LAYER M8 ;$$/ { skip = 1; next } skip && /^ +RECT/ { next } { skip = 0; print }' $(VIEWS_LEF) > $(VIEWS_WORK)/bad/open.lef
	@$(call views_check_bad,$(VIEWS_WORK)/bad/check_open.log,views,$(VIEWS_CHECK_LAYOUT) $(VIEWS_WORK)/bad/open.lef $(VIEWS_NETLIST),an abstract without M8 obstructions)
	@$(call views_check_bad,$(VIEWS_WORK)/bad/check_netlist.log,views,$(VIEWS_CHECK_LAYOUT) $(VIEWS_LEF) \
	  $(VIEWS_DIR)/pdct_physical.v $(VIEWS_DIR)/pdct_physical.v,the physical netlist as the plain one)
	@$(call views_check_bad,$(VIEWS_WORK)/bad/check_liberty.log,liberty,CHECK_LIBERTY=$(VIEWS_DIR)/pdct_FF.lib \
	  CHECK_ARC=$(VIEWS_WORK)/bad/FF.arc CHECK_FASTER_ARC=$(VIEWS_WORK)/SS.arc $(VIEWS_CHECK_LIBERTY),the fast model as the slow one)
