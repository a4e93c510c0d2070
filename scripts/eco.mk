# Release sources: a copy of rtl/ and tb/ with the patches of eco/ up to the release applied, and
# its design file. ECO_RELEASE picks the release: 1.1 (in build/eco) and 1.2 of the 850 MHz part,
# 1.3 for the 1 GHz grade, whose design file gives its clock, constraints and flow settings, 1.4 for
# the compact derivative, the release 1.2 sources with the derivative's flow settings, 1.5, 1.5-1g
# and 1.5-compact for the three parts with the patches of release 1.5 on top, and 1.6 (the default),
# 1.6-1g and 1.6-compact with those of release 1.6 on top of them.

ECO_RELEASE ?= 1.6
ECO_RELEASES = 1.1 1.2 1.3 1.4 1.5 1.5-1g 1.5-compact 1.6 1.6-1g 1.6-compact
ifeq ($(filter $(ECO_RELEASE),$(ECO_RELEASES)),)
$(error ECO_RELEASE must be one of $(ECO_RELEASES))
endif

ECO_DIR_1.1 = $(BUILD)/eco
ECO_DIR_1.2 = $(BUILD)/eco-1.2
ECO_DIR_1.3 = $(BUILD)/grade-1g
ECO_DIR_1.4 = $(BUILD)/compact
ECO_DIR_1.5 = $(BUILD)/eco-1.5
ECO_DIR_1.5-1g = $(BUILD)/grade-1g-1.5
ECO_DIR_1.5-compact = $(BUILD)/compact-1.5
ECO_DIR_1.6 = $(BUILD)/eco-1.6
ECO_DIR_1.6-1g = $(BUILD)/grade-1g-1.6
ECO_DIR_1.6-compact = $(BUILD)/compact-1.6
ECO_PATCHES_1.1 = $(sort $(wildcard eco/1.1-*.patch))
ECO_PATCHES_1.2 = $(ECO_PATCHES_1.1) $(sort $(wildcard eco/1.2-*.patch))
ECO_PATCHES_1.3 = $(ECO_PATCHES_1.2) $(sort $(wildcard eco/1.3-*.patch))
ECO_PATCHES_1.4 = $(ECO_PATCHES_1.2)
ECO_PATCHES_1.5 = $(ECO_PATCHES_1.2) $(sort $(wildcard eco/1.5-*.patch))
ECO_PATCHES_1.5-1g = $(ECO_PATCHES_1.3) $(sort $(wildcard eco/1.5-*.patch))
ECO_PATCHES_1.5-compact = $(ECO_PATCHES_1.5)
ECO_PATCHES_1.6 = $(ECO_PATCHES_1.5) $(sort $(wildcard eco/1.6-*.patch))
ECO_PATCHES_1.6-1g = $(ECO_PATCHES_1.5-1g) $(sort $(wildcard eco/1.6-*.patch))
ECO_PATCHES_1.6-compact = $(ECO_PATCHES_1.6)
ECO_DESIGN_ARGS_1.3 = --period 1.000 --sdc constraints/pdct1g_func.sdc --config flow/pdct1g.mk
ECO_DESIGN_ARGS_1.4 = --config flow/pdctc.mk
ECO_DESIGN_ARGS_1.5-1g = $(ECO_DESIGN_ARGS_1.3)
ECO_DESIGN_ARGS_1.5-compact = $(ECO_DESIGN_ARGS_1.4)
ECO_DESIGN_ARGS_1.6-1g = $(ECO_DESIGN_ARGS_1.3)
ECO_DESIGN_ARGS_1.6-compact = $(ECO_DESIGN_ARGS_1.4)

ECO_DIR ?= $(ECO_DIR_$(ECO_RELEASE))
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES = $(ECO_PATCHES_$(ECO_RELEASE))
ECO_SOURCES = design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) scripts/eco_design.py
ECO_SOURCE_ARGS = $(ECO_DESIGN_ARGS_$(ECO_RELEASE))
ECO_SOURCE_STAMP = $(ECO_DIR)/stamps/src.sha

.PHONY: eco-src eco-src-stamp
eco-src: $(ECO_DESIGN)

# The stamp is written under a name of its own process and renamed, so that steps that run side
# by side and ask for the same sources see either the old stamp or the new one.
$(ECO_SOURCE_STAMP): eco-src-stamp $(ECO_SOURCES)
	@mkdir -p $(dir $@)
	@{ echo '$(ECO_SOURCE_ARGS)'; sha256sum $(ECO_SOURCES); } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_DESIGN): $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_DESIGN_ARGS_$(ECO_RELEASE)) $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# ECO release netlist: the 1.0 synthesis script and settings on the patched sources
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/pdct.v

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth DESIGN_JSON=$(ECO_DESIGN) \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_STAMP=$(ECO_DIR)/stamps/synth.sha
