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

# Repair works on both corners. The banks have a typical view only, which
# serves both lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical list serves only the typical timing view for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform overwrites DONT_USE_CELLS, hence the override. Flops without
# a scan twin stay barred, and scan flops enter only through the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip between the banks must keep rows of over 14 um once the halos
# are cut from them, or its rows get no taps.
# Utilization starts at 54%. The top's floorplan is built round a partition
# of 119.88 x 118.80 um (14,242 um2 at most). The input port's FIFO head took
# the cell area from 5,420.9 to 5,530.5 um2, which needs a core one site step
# wider and two rows taller; a margin of two rows between the core and the die
# edge keeps the outline. The outline stays at its frozen size when the
# partition needs less, as it does without its clock mux.
export CORE_UTILIZATION_TARGET = 0.54
export CORE_MARGIN_UM          = 0.54
export PARTITION_OUTLINE_UM    = 119.88 118.80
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

# The floorplan review caps region density at 60%.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = 8

# Stitching before the stage that buffers the ports gives the scan ports
# their buffers too.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in the hook after the tree, once the port budgets have
# been read again against it. The bank inputs need about 50 ps of hold at
# both corners, and hold inside a partition reads a few ps worse in flat
# timing than alone, hence the hold margin. The setup margin covers the
# router's estimates against extraction, which differed by up to 4 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/clock_finish.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_repair.tcl
export GLOBAL_ROUTE_RESERVE ?= M4 0.15 M6 0.10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The banks have no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*
