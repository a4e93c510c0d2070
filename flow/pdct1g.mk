# Crimson-PDCT 1 GHz grade: the 850 MHz settings, with spare cells
# The grade's constraints and its SLVT logic come from the make call (SDC_FILE, ASAP7_USE_VT),
# as for the 850 MHz part.

include $(dir $(DESIGN_CONFIG))config.mk

export PRE_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))spares.tcl
