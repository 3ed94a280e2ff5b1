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

# Utilization counts cells and macros over the core, as the placer does.
# A fixed DIE_AREA and CORE_AREA replace it once the netlist is frozen.
ifeq ($(strip $(DIE_AREA)),)
export CORE_UTILIZATION  = 46
export CORE_ASPECT_RATIO = 0.6667
endif
export CORE_MARGIN       = 10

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
