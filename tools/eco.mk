# ECO release layout: the release's netlist change on the routed database of the release before it
# (1.0 for 1.1, 1.1 for 1.2, 1.2 for 1.5, and the grade's and the derivative's own layouts for
# 1.5-1g and 1.5-compact) with laypnr, finished by the flow's final steps in the variant eco.
# Included after tools/layout.mk and scripts/eco.mk. The grade and the derivative take their own
# flow settings from the Makefile's GRADE and COMPACT lists.
#
# make eco-layout [ECO_RELEASE=1.1|1.2|1.5] [ECO_CHANGE=FILE] [ECO_REROUTE='NET ...']

ECO_WORK    ?= $(abspath $(ECO_DIR)/flow)
ECO_VARIANT  = eco
ECO_RESULTS  = $(ECO_WORK)/results/asap7/pdct/$(ECO_VARIANT)
ECO_CHANGE  ?= eco/$(ECO_RELEASE)-netlist.tcl

# Database each release starts from, and the target that brings it up to date
ECO_START_1.1  = $(LAYOUT_RESULTS)
ECO_START_1.2  = $(ECO_RESULTS_1.1)
ECO_START_1.5  = $(ECO_RESULTS_1.2)
ECO_START_1.5-1g      = $(abspath $(ECO_DIR_1.3)/flow)/results/asap7/pdct/base
ECO_START_1.5-compact = $(abspath $(ECO_DIR_1.4)/flow)/results/asap7/pdct/base
ECO_BEFORE_1.1 = layout-final
ECO_BEFORE_1.2 = eco-layout-1.1
ECO_BEFORE_1.5 = eco-layout-1.2
ECO_BEFORE_1.5-1g      = grade-layout-final
ECO_BEFORE_1.5-compact = compact-layout-final
ECO_PROCS_1.5 = eco/1.5-procs.tcl
ECO_PROCS_1.5-1g = eco/1.5-procs.tcl
ECO_PROCS_1.5-compact = eco/1.5-procs.tcl
ECO_START      = $(ECO_START_$(ECO_RELEASE))
ECO_BEFORE     = $(ECO_BEFORE_$(ECO_RELEASE))

# Each release's flow folder and results, for targets that name a release of their own
ECO_WORK_1.1    = $(abspath $(ECO_DIR_1.1)/flow)
ECO_WORK_1.2    = $(abspath $(ECO_DIR_1.2)/flow)
ECO_WORK_1.5    = $(abspath $(ECO_DIR_1.5)/flow)
ECO_WORK_1.5-1g = $(abspath $(ECO_DIR_1.5-1g)/flow)
ECO_WORK_1.5-compact = $(abspath $(ECO_DIR_1.5-compact)/flow)
ECO_RESULTS_1.1 = $(ECO_WORK_1.1)/results/asap7/pdct/$(ECO_VARIANT)
ECO_RESULTS_1.2 = $(ECO_WORK_1.2)/results/asap7/pdct/$(ECO_VARIANT)
ECO_RESULTS_1.5 = $(ECO_WORK_1.5)/results/asap7/pdct/$(ECO_VARIANT)
ECO_RESULTS_1.5-1g = $(ECO_WORK_1.5-1g)/results/asap7/pdct/$(ECO_VARIANT)
ECO_RESULTS_1.5-compact = $(ECO_WORK_1.5-compact)/results/asap7/pdct/$(ECO_VARIANT)
ECO_REROUTE ?=
ECO_FLOW     = $(LAYOUT_FLOW) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT)

ECO_STAGE_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_START)/scan_chains.txt \
                   $(LAYOUT_ROOT)/flow/eco.tcl $(LAYOUT_ROOT)/flow/route_gate.tcl $(LAYOUT_ROOT)/flow/config.mk \
                   $(ECO_CHANGE) $(ECO_PROCS_$(ECO_RELEASE))
ECO_FINAL_INPUTS = $(LAYOUT_ROOT)/flow/layer_rc.tcl $(LAYOUT_ROOT)/flow/final_timing.tcl $(LAYOUT_ROOT)/flow/config.mk
ECO_STAGE_STAMP  = $(ECO_WORK)/stamps/eco
ECO_FINAL_STAMP  = $(ECO_WORK)/stamps/final
ECO_FINAL        = $(addprefix $(ECO_RESULTS)/6_final.,odb def v spef sdc gds)

.PHONY: eco-layout eco-layout-1.1 eco-layout-1.2 eco-stamps

# The stages before are phony, so the ECO's files are made in a second make that judges them by date.
eco-layout: $(ECO_BEFORE)
	@test -n "$(ECO_START)" || { echo "eco-layout: release $(ECO_RELEASE) has no ECO layout (release 1.6 is laid out anew: make new-1.6-layout-final)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/scan_chains.txt

eco-layout-1.1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-layout ECO_RELEASE=1.1 \
	  ECO_DIR=$(ECO_DIR_1.1) ECO_WORK=$(ECO_WORK_1.1) ECO_CHANGE=eco/1.1-netlist.tcl ECO_REROUTE=

eco-layout-1.2:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-layout ECO_RELEASE=1.2 \
	  ECO_DIR=$(ECO_DIR_1.2) ECO_WORK=$(ECO_WORK_1.2) ECO_CHANGE=eco/1.2-netlist.tcl ECO_REROUTE=

# Stamps that change only with the content of their inputs and the flow's settings
$(ECO_STAGE_STAMP): ECO_STAMP_INPUTS = $(ECO_STAGE_INPUTS)
$(ECO_FINAL_STAMP): ECO_STAMP_INPUTS = $(ECO_FINAL_INPUTS)
$(ECO_STAGE_STAMP): eco-stamps $(ECO_STAGE_INPUTS)
$(ECO_FINAL_STAMP): eco-stamps $(ECO_FINAL_INPUTS)
$(ECO_STAGE_STAMP) $(ECO_FINAL_STAMP):
	@mkdir -p $(dir $@)
	@{ echo '$(subst ','',$(ECO_FLOW)) $(ECO_REROUTE)'; sha1sum $(ECO_STAMP_INPUTS); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ECO stage: writes the variant's 6_1_fill.odb and SDC, its placed DEF and netlist, and the chain list
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAGE_STAMP)
	rm -rf $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects $(ECO_WORK)/pdct_placed.* \
	  $(ECO_WORK)/scan_chains.txt
	ECO_START=$(ECO_START) ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_REROUTE='$(ECO_REROUTE)' \
	  $(ECO_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# Final steps of the 1.0 flow: timing on extracted parasitics, final DEF, netlist and SPEF, GDS
$(ECO_FINAL) &: $(ECO_RESULTS)/6_1_fill.odb $(ECO_FINAL_STAMP)
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

$(ECO_WORK)/scan_chains.txt: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/scan_chains.txt $@

# Routed ECO layout of ECO_RELEASE as a picture, from the final DEF that sign-off reads
.PHONY: eco-picture
eco-picture: eco-layout
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_FILE=$(ECO_WORK)/pdct_routed.png \
	  $(LAYOUT_FLOW) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/picture.tcl
