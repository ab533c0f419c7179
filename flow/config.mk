PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = renamer
export DESIGN_NICKNAME = renamer
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/flow/renamer.sdc
ifneq ($(NUM_PREGS),)
export VERILOG_TOP_PARAMS = NUM_PREGS $(NUM_PREGS)
endif

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Mapped at the slow corner. LVT comes first, so flops and tie cells are
# LVT, and ABC may pick RVT or SLVT gates. The stock adder map (FAx1, HAxp5)
# and Yosys's own ABC pass are left out because they gave slow logic on this
# kit. DONT_USE_CELLS is passed on make's command line (flow/flow.mk),
# because the platform's configuration overwrites it. ABC's area script gave
# 369 um2 less logic than its speed script. It left the register port's
# crossing path at -137 ps after placement, and the tree stage's repair
# closed it with 157 resized cells (run r18).
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_REPEATABLE_BUILD = 1
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
