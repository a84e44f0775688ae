# ORFS settings for synthesis of the HORNERO-RANS hard macro

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = hornero_rans
export DESIGN_NICKNAME = hornero_rans
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Map at the slow corner. LVT comes first, so flops, ties and taps are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic at this size. ABC keeps its speed script, because the area
# script also maps for delay and takes more SLVT cells (at most 32% allowed).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep every module, so cells can be counted by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
