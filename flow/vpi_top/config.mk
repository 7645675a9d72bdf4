# ============================================================================
# config.mk: flow settings of the shared top vpi_top
# ============================================================================

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vpi_top
export DESIGN_NICKNAME = vpi_top

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# The partitions enter as abstracts, with their timing views once written.
PARTITION_VIEWS ?= $(REPO_DIR)/build
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PARTITION_VIEWS)/vpi_partition_north/vpi_partition_north.lef \
                         $(PARTITION_VIEWS)/vpi_partition_east/vpi_partition_east.lef
# Timing-driven global placement stops with an internal error of the
# placer when the partitions' timing views are loaded, so the placement stages are
# run with PARTITION_TIMING empty and time the top's own paths alone.
PARTITION_TIMING ?= $(PARTITION_VIEWS)
REGFILE_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(REGFILE_LIB) \
                         $(wildcard $(PARTITION_TIMING)/vpi_partition_*/vpi_partition_*_slow.lib)
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/vpi_partition_north/final.gds \
                         $(PARTITION_VIEWS)/vpi_partition_east/final.gds

# Each corner reads the partitions' view of that corner. The buffer macros
# have a typical view only, which serves both lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                        $(wildcard $(PARTITION_TIMING)/vpi_partition_*/vpi_partition_*_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                        $(wildcard $(PARTITION_TIMING)/vpi_partition_*/vpi_partition_*_fast.lib)

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PORT_BAND_ROWS         = 5
export CORRIDOR_TRACK_USE     = 0.68
export CORRIDOR_REPEATER_ROWS = 20
export CHANNEL_MAX_UM         = 12
export SOUTH_CHANNEL_UM       = 11.7
export WEST_CHANNEL_UM        = 10.8

export REGFILE_HALO_X_UM      = 1.08
export REGFILE_HALO_Y_UM      = 0.54
export RECURRENCE_STRIP_UM    = 10.8
export RESPONSE_GAP_UM        = 2.16

export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL         = $(LEVEL_DIR)/taps.tcl
export PDN_TCL             = $(LEVEL_DIR)/grid.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/grid_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL   = $(LEVEL_DIR)/band.tcl

# The top's 14,477 scan flops make 11 chains of 1,316 and 1,317, the
# nearest to the partition chains' 1,320 and 1,321 that whole chains
# allow. Chains 0 to 31 run through the partitions. The phase generator
# and the reset synchronizers are not scanned.
export SCAN_CHAINS      = 11
export SCAN_FIRST_CHAIN = 32
export SCAN_UNSCANNED   = u_phase_gen.* u_*reset*_sync.*

# Stitching before the stage that buffers the ports gives the scan ports
# their buffers too.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in the hook after the tree, once the port budgets have
# been read against it. The buffer macros' inputs need hold at both corners,
# and the router's estimates differed from extraction by a few ps in the
# partitions, hence the margins.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/clock_finish.tcl
export HOLD_SLACK_MARGIN      = 2

export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25
export FASTROUTE_TCL            = $(LEVEL_DIR)/routing.tcl
export PRE_GLOBAL_ROUTE_TCL     = $(LEVEL_DIR)/route_layers.tcl
export GLOBAL_ROUTE_RESERVE    ?= 0.10
export POST_GLOBAL_ROUTE_TCL    = $(LEVEL_DIR)/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR  = 1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export M7_STRAP_WIDTH_UM     = 0.288
export M7_STRAP_SPACING_UM   = 0.288
export M7_STRAP_PITCH_UM     = 10.8
export M8_VSS_STRAP_WIDTH_UM = 2.0
export M8_VDD_STRAP_WIDTH_UM = 0.48
export M8_STRAP_PITCH_UM     = 4.68
export M9_STRAP_WIDTH_UM     = 2.0
export M9_STRAP_SPACING_UM   = 1.0
export BUMP_PITCH_UM         = 50.0
export BUMP_PAD_UM           = 16.0

export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The buffer macros have no layout in the kit. The partitions' GDS is
# merged in from their own builds.
export GDS_ALLOW_EMPTY = fake.*
