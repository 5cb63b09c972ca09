# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pbc
export DESIGN_NICKNAME = pbc
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
# LEF and Liberty only: the kit's behavioural models must not reach synthesis,
# so the three macros stay black boxes.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the
# port driver of the constraints, and SLVT is left to timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 937
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export NUM_CORES = 8
