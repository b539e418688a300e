# Partition synthesis

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = dcmp_chan
export DESIGN_NICKNAME  = dcmp_chan
export SDC_FILE         = $(PROJECT_DIR)/constraints/dcmp_chan.func.sdc

export SYNTH_HDL_FRONTEND = slang

# Keep register arrays as named flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_arrays.tcl

# Landing buffer macro, typical view only
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# Map at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Plain adders and no ABC pass inside synth; both gave faster logic on asap7
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc

# Keep every module so that cell names carry their unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
