# det_part synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = det_part
export PLATFORM = asap7

export VERILOG_FILES = $(DET_PART_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/det_part.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros, kept as black boxes with their abstracts
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Slow corner and threshold flavours
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for speed
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
