# ----------------------------------------------------------------------
# physical.mk
# Floorplan, power grid and layout rules for the flow
# ----------------------------------------------------------------------

PHYSICAL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(PHYSICAL_DIR)/..)
PLATFORM_COPY := $(PROJECT_DIR)/build/platform
SRAM          := sky130_sram_1kbyte_1rw1r_32x256_8

# ----------------------------------------------------------------------
# Run-time platform copy
# ----------------------------------------------------------------------

# Made while the makefiles are read, because synthesis already needs the
# SRAM views. The script leaves unchanged files alone.
PLATFORM_COPY_LOG := $(shell python3 $(PHYSICAL_DIR)/platform/make_platform.py $(PLATFORM_COPY) 2>&1 && echo done)
ifneq ($(lastword $(PLATFORM_COPY_LOG)),done)
  $(error run-time platform copy failed: $(PLATFORM_COPY_LOG))
endif

export SRAM_LEF = $(PLATFORM_COPY)/$(SRAM).lef
export SRAM_LIB = $(PLATFORM_COPY)/$(SRAM)_TT_1p8V_25C.lib
export SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)
export ADDITIONAL_GDS  += $(SRAM_GDS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline of the frozen netlist, sized at 46% utilization counting cells
# and macros over the core, as the placer does, 1.5:1 west to east.
export DIE_AREA  = 0 0 2597.21 1738.225
export CORE_AREA = 10.12 10.88 2587.04 1727.2

export MACRO_PLACEMENT_TCL  = $(PHYSICAL_DIR)/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL = $(PHYSICAL_DIR)/floorplan/pins.tcl
export TAPCELL_TCL          = $(PHYSICAL_DIR)/floorplan/taps.tcl
export PDN_TCL              = $(PHYSICAL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(PHYSICAL_DIR)/floorplan/post_pdn.tcl

export IO_PLACER_H = met3
export IO_PLACER_V = met2

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# The global placer ignores padding by master, so it pads every cell.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

export PRE_DETAIL_PLACE_TCL             = $(PHYSICAL_DIR)/rules/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PHYSICAL_DIR)/rules/padding.tcl
export PRE_CTS_TCL                      = $(PHYSICAL_DIR)/rules/padding.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL         = $(PHYSICAL_DIR)/rules/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PHYSICAL_DIR)/rules/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PHYSICAL_DIR)/rules/post_global_route.tcl
# antenna repair runs in the hook, with the padding kept
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Run trial2 reached its floor of violations by the 16th pass and gained
# nothing in the next 16, so later passes are left to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 30
