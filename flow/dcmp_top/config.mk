# Top synthesis

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = dcmp_top
export DESIGN_NICKNAME  = dcmp_top
export SDC_FILE         = $(PROJECT_DIR)/constraints/dcmp_top.func.sdc

export SYNTH_HDL_FRONTEND = slang

# Keep register arrays as named flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_arrays.tcl

# The partitions are hard macros here
export SYNTH_BLACKBOXES = dcmp_chan

# Metadata macros, typical views only. The landing macro's view is read too,
# because the frontend resolves every module of the file list, the
# partition's included.
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
