# revision 2: the register map change as patches on a copy of the release
# 1.3 sources, and the metal-only change of each grade's final layout
ECO_NAME := eco1
ECO_LEVEL := $(GRADE)_$(ECO_NAME)
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

-include eco/source.mk
