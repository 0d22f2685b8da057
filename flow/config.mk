export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mud
export DESIGN_NICKNAME = mud
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mud_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/mud_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/mud_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# macros, read as black boxes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis at the slow corner with the stock adder map off, so that ABC maps the arithmetic for delay.
# LVT comes first and gives the flops and buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# every unpacked array is a register file, the SRAMs are the macros
export SYNTH_SLANG_ARGS = --no-implicit-memories
# the schedule tables are case statements that Yosys reads as ROMs (up to 64 x 312 bits) and maps to logic
export SYNTH_MEMORY_MAX_BITS = 32768
