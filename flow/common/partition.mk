# ============================================================================
# partition.mk: flow settings shared by both partition variants
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform overwrites DONT_USE_CELLS, hence the override. Flops without
# a scan twin stay barred, and scan flops enter only through the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip between the banks must keep rows of over 14 um once the halos
# are cut from them, or its rows get no taps.
export CORE_UTILIZATION_TARGET = 0.54
export CORE_MARGIN_UM          = 1.08
export BANK_STRIP_UM           = 15.12
export MACRO_ROWS_HALO_X       = 3.0
export MACRO_ROWS_HALO_Y       = 2.7
export MACRO_PLACE_HALO        = 3.0 2.7
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

export PRE_FLOORPLAN_TCL   = $(COMMON_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(COMMON_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macros.tcl
export TAPCELL_TCL         = $(COMMON_DIR)/taps.tcl
export PDN_TCL             = $(COMMON_DIR)/grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = 8

# Stitching before the stage that buffers the ports gives the scan ports
# their buffers too.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
