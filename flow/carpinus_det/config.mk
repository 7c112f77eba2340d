# carpinus_det synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = carpinus_det
export PLATFORM = asap7

export VERILOG_FILES = $(CARPINUS_DET_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/carpinus_det.sdc
export SYNTH_HDL_FRONTEND = slang

# The partitions stay black boxes. Their timing views are read from the floorplan on, since the
# front end takes a Liberty cell for a module without parameters. The SRAM views only let the
# partition's RTL elaborate, since the front end reads every module that it is given.
export SYNTH_BLACKBOXES = det_part
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/carpinus_det/canonicalize.tcl
export ADDITIONAL_LEFS = $(DET_PART_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Slow corner, RVT flip-flops and LVT for the faster gates
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Leave adders to ABC. The kit's adder map builds counters from half-adder cells (HAxp5), which
# the resizer cannot size, and the sequencer's 20-bit counter then ripples through 16 of them.
export ADDER_MAP_FILE =

# Keep the modules, so that the clamps, synchronizers and duplicated fan-out registers keep their names
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
