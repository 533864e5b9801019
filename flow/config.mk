PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME = slrx
export DESIGN_NICKNAME = slrx
export PLATFORM = asap7

# design sources, without the SRAM models in macros/
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out macros/%,$(RTL_FILES)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM macros, black boxes from the kit views
SRAMS = fakeram7_64x256 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# synthesis, mapped for delay: no adder map and no generic ABC pass ahead of the Liberty mapping
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1162.574
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1

# clock gates: the RTL's wrapper onto the kit's ICG, then one ICG for each group of enabled flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
