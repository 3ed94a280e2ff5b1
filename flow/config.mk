# ----------------------------------------------------------------------
# config.mk
# ORFS design configuration of crowberry_acc
# ----------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Macros, floorplan, pins, power grid, padding and routing layers
PHYSICAL_MK ?= $(FLOW_DIR)/physical.mk
include $(PHYSICAL_MK)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME        = crowberry_acc
export DESIGN_NICKNAME    = crowberry_acc
export PLATFORM           = sky130hd

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Eight-entry arrays stay registers. As inferred memories they came out as
# 2 x 48-bit rows whose names no longer match the RTL words.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
TAPS                     ?= 2
export VERILOG_TOP_PARAMS = TAPS $(TAPS)

# The flow reads the func constraints with scan_en left free, so that the
# shift paths between scan flops get hold repair too.
export SDC_FILE           = $(PROJECT_DIR)/constraints/crowberry_acc_func.sdc
export ACC_SDC_FILE       = $(SDC_FILE)
export ACC_SCAN_EN_FREE   = 1

export NUM_CORES          = 10

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

SC_LIB_DIR                = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ADDITIONAL_LIBS holds the SRAM's only view, a typical one, for both.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# ABC's area script (which maps for delay), no adder map and no ABC pass
# inside synth: the only mapping that met the clock at the slow corner,
# for about twice the cells of the stock one.
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Modules stay apart, so that equal registers of the lanes and banks are
# not merged into one flop that serves the whole die.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 0.05

# The hook lays out both clock trees whole, from the port's trunk through
# the balanced top, the regions and the leaf drivers, and the stage's call
# of the tree builder only logs that, so CTS_ARGS is not read.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl

# Repair runs in the hook instead, once the port budgets have been set
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
