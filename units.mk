# cell count by unit
UNITS_DIR ?= build/units

.PHONY: unit-cells
unit-cells:
	python3 flow/scripts/unit_cells.py $(UNITS_DIR) runs/cell_count.rst $(wildcard $(FLOW_DIR)/1_synth_stat.txt)
