# Approved cell list, built from the installed kit

BUILD ?= build
CELLS_DIR ?= $(BUILD)/cells

APPROVED_CELLS = $(CELLS_DIR)/approved_cells.txt
EXCLUDED_CELLS = $(CELLS_DIR)/excluded_cells.tsv
DONT_USE_LIST = $(CELLS_DIR)/dont_use.txt

.PHONY: cells
cells: $(APPROVED_CELLS)

# The builder writes the approved list last, so it stands for all three files.
$(APPROVED_CELLS): scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl $(CELLS_DIR)

$(EXCLUDED_CELLS) $(DONT_USE_LIST): $(APPROVED_CELLS)
