PTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PTU_BUILD ?= $(PTU_ROOT)/build/flow
LANES ?= 1

# design
export DESIGN_NAME = ptu
export DESIGN_NICKNAME = ptu
export PLATFORM = sky130hd
export FLOW_VARIANT = lanes$(LANES)
export WORK_HOME = $(PTU_BUILD)/orfs

# sources
PTU_RTL ?= $(sort $(wildcard $(PTU_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(PTU_RTL)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PTU_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12000

# views: the slow corner maps the logic. The SRAM's Liberty is a run-time copy
# without its 0.04 ns pin limit, and its LEF a copy with a gate area on every
# input, so that antenna repair sees the nets into the macro
PDK_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_LIB = $(PTU_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(PTU_BUILD)/views/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(PDK_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# the platform sets the typical view for synthesis, so this must override it
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis. ABC maps the logic with its speed script, which builds the
# carry-save trees from maj3, xor and mux4 cells: 63,301 cells against 91,982
# from the area script at about the same area. The platform's adder map is left
# out. It cut the count to 56,614, but ABC then maps each stretch between two
# full- or half-adder cells on its own, and the bank port's subtract became a
# ripple chain that missed setup by 4.1 ns at placement.
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
export SYNTH_ARGS =
export SKIP_REPORT_METRICS = 1
