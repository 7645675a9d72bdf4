# ============================================================================
# config.mk: flow settings of the east partition variant
# ============================================================================

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vpi_partition_east
export DESIGN_NICKNAME = vpi_partition_east

include $(COMMON_DIR)/partition.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# West arm: fabric to the east, bend to the south.
export FABRIC_EDGE      = east
export TOP_PIN_EDGE     = south
export TOP_PIN_SPAN     = 0.0 1.0
export BANK_CORNER      = north_west

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# This variant's crowded gcells lie just below the bank row, where M2 to M5
# carry the wires. With 15% held back on those layers its global route ends
# with no gcell edge over capacity.
export GLOBAL_ROUTE_RESERVE = M2-M5 0.15 M6 0.10
