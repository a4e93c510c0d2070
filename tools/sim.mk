# Four-state reset check and scan shift with Poppy, clock tree figures with OpenROAD
# Included after tools/synth.mk and tools/layout.mk, it takes their netlists and layout folders.

BUILD ?= build
SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 4
# The RTL's immediate assertions fail on X before the first reset edge, so they are left to the
# testbench runs.
POPPY = poppy sim -nospecify --no-assert --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Kit cell models, read in place; the LVT and SLVT twins are renamed copies in the build folder
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
KIT_ICG = $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELLS = $(SIM_DIR)/cells/asap7_lvt.v
SLVT_CELLS = $(SIM_DIR)/cells/asap7_slvt.v
SIM_CELLS = $(addprefix -v ,$(KIT_CELLS) $(LVT_CELLS) $(SLVT_CELLS))
SRAM_MODELS = $(sort $(wildcard tb/models/*.sv))

XCHECK_TB = tests/xcheck/pdct_xcheck_tb.sv
XCHECK_PATCH = tests/cases/xcheck_no_reset.patch
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_SOURCE_DIR ?= .
XCHECK_RTL = $(addprefix $(XCHECK_SOURCE_DIR)/rtl/,$(notdir $(RTL_FILES)))
SCAN_TB = tests/scan/pdct_scan_tb.sv
SCAN_NETLIST ?= $(CHECK_WORK)/pdct_placed.v
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CLOCK_DEF ?= $(CHECK_RESULTS)/6_final.def
CLOCK_BAD_DEF ?= $(LAYOUT_WORK)/pdct_placed.def
CLOCK_SDC ?= $(abspath constraints/pdct_func.sdc)
CLOCK_SPEF ?=

# Poppy's exit status and the bench's verdict line must both say PASS.
# usage: $(call sim_run,LOG,WORD,COMMAND)
define sim_run
	$(3) > $(1) 2>&1; status=$$?; grep -E '^(scan|xcheck):|PASS|FAIL|rror' $(1) | tail -n 12; \
	  test $$status -eq 0 && grep -q '^$(2) PASS' $(1) || { echo "$(2) FAIL: see $(1)"; exit 1; }
endef

# The bad input must fail the check itself, not the compiler.
define sim_run_bad
	$(3) > $(1) 2>&1; status=$$?; grep -E '^(scan|xcheck):|PASS|FAIL' $(1) | tail -n 6; \
	  if test $$status -ne 0 && grep -q '^$(2) FAIL' $(1); then echo "$(4), as it must"; \
	  else echo "$(2) did not fail on the bad input: see $(1)"; exit 1; fi
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad scan-shift scan-shift-bad clock-report clock-report-bad

$(SIM_DIR)/cells/asap7_lvt.v: SIM_FLAVOR = L
$(SIM_DIR)/cells/asap7_slvt.v: SIM_FLAVOR = SL
$(LVT_CELLS) $(SLVT_CELLS): $(KIT_CELLS)
	mkdir -p $(dir $@)
	for file in $(KIT_CELLS); do \
	  awk '/^primitive/ { skip = 1 } !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_$(SIM_FLAVOR)"); print } /^endprimitive/ { skip = 0 }' $$file; \
	done > $@

# X check: RTL, synthesized netlist, and RTL with one control flop left without reset
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_TB) $(XCHECK_RTL) $(SRAM_MODELS)
	mkdir -p $(SIM_DIR)/xcheck
	@$(call sim_run,$(SIM_DIR)/xcheck/rtl.log,XCHECK,$(POPPY) --top pdct_xcheck_tb $(XCHECK_TB) $(XCHECK_RTL) $(SRAM_MODELS) $(addprefix -v ,$(KIT_CELLS)))

xcheck-netlist: $(XCHECK_TB) $(XCHECK_NETLIST) $(SRAM_MODELS) $(LVT_CELLS) $(SLVT_CELLS)
	mkdir -p $(SIM_DIR)/xcheck
	@$(call sim_run,$(SIM_DIR)/xcheck/netlist.log,XCHECK,$(POPPY) --top pdct_xcheck_tb $(XCHECK_TB) $(XCHECK_NETLIST) $(SRAM_MODELS) $(SIM_CELLS))

xcheck-bad: $(XCHECK_TB) $(XCHECK_PATCH) $(XCHECK_RTL) $(SRAM_MODELS)
	rm -rf $(SIM_DIR)/xcheck-bad
	mkdir -p $(SIM_DIR)/xcheck-bad
	cp -r $(XCHECK_SOURCE_DIR)/rtl $(SIM_DIR)/xcheck-bad/rtl
	patch -s -p1 -d $(SIM_DIR)/xcheck-bad < $(XCHECK_PATCH)
	@$(call sim_run_bad,$(SIM_DIR)/xcheck-bad/rtl.log,XCHECK,$(POPPY) --top pdct_xcheck_tb $(XCHECK_TB) \
	  $(addprefix $(SIM_DIR)/xcheck-bad/rtl/,$(notdir $(RTL_FILES))) $(SRAM_MODELS) $(addprefix -v ,$(KIT_CELLS)),the X check failed on ev_ready without reset)

# Scan shift through every chain of the stitched netlist, and through one with a cut link
scan-shift: $(SCAN_TB) $(SRAM_MODELS) $(LVT_CELLS) $(SLVT_CELLS)
	mkdir -p $(SIM_DIR)/scan
	tclsh tests/scan/chain_args.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SIM_DIR)/scan/chains.f \
	  || { echo "SCAN SHIFT FAIL: chain file or netlist"; exit 1; }
	@$(call sim_run,$(SIM_DIR)/scan/shift.log,SCAN SHIFT,$(POPPY) --top pdct_scan_tb -f $(SIM_DIR)/scan/chains.f \
	  $(SCAN_TB) $(SCAN_NETLIST) $(SRAM_MODELS) $(SIM_CELLS))

scan-shift-bad: $(SCAN_TB) $(SRAM_MODELS) $(LVT_CELLS) $(SLVT_CELLS)
	rm -rf $(SIM_DIR)/scan-bad
	mkdir -p $(SIM_DIR)/scan-bad
	tclsh tests/scan/chain_args.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SIM_DIR)/scan-bad/chains.f
	tclsh tests/cases/scan_cut_link.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SIM_DIR)/scan-bad/pdct_cut.v
	@$(call sim_run_bad,$(SIM_DIR)/scan-bad/shift.log,SCAN SHIFT,$(POPPY) --top pdct_scan_tb -f $(SIM_DIR)/scan-bad/chains.f \
	  $(SCAN_TB) $(SIM_DIR)/scan-bad/pdct_cut.v $(SRAM_MODELS) $(SIM_CELLS),the scan shift failed on the cut chain)

# Clock tree figures at both corners, and the failure on a design without a tree
CLOCK_REPORT = $(CHECK_FLOW) run OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(SIM_THREADS) \
  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/clock_report.tcl

clock-report:
	@test -f $(CLOCK_DEF) || { echo "CLOCK REPORT FAIL: no $(CLOCK_DEF)"; exit 1; }
	@mkdir -p $(SIM_DIR)/clock
	@for corner in slow fast; do \
	  log=$(SIM_DIR)/clock/$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$$corner > $$log 2>&1; status=$$?; \
	  grep -E '^clock|^(clk|hclk) |PASS|FAIL' $$log; \
	  test $$status -eq 0 && grep -q '^CLOCK REPORT PASS' $$log || { echo "CLOCK REPORT FAIL: see $$log"; exit 1; }; \
	done

clock-report-bad:
	@test -f $(CLOCK_BAD_DEF) || { echo "no $(CLOCK_BAD_DEF)"; exit 1; }
	@mkdir -p $(SIM_DIR)/clock
	@CLOCK_CORNER=slow CLOCK_DEF=$(abspath $(CLOCK_BAD_DEF)) CLOCK_SDC=$(CLOCK_SDC) \
	  $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_bad > $(SIM_DIR)/clock/bad.log 2>&1; status=$$?; \
	  grep -E '^clock|PASS|FAIL' $(SIM_DIR)/clock/bad.log; \
	  if test $$status -ne 0 && grep -q '^CLOCK REPORT FAIL' $(SIM_DIR)/clock/bad.log; \
	  then echo "the clock report failed on the placed design, as it must"; \
	  else echo "the clock report did not fail on a design without a clock tree"; exit 1; fi
