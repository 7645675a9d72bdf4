# ============================================================================
# config.mk: flow settings of the north partition variant
# ============================================================================

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vpi_partition_north
export DESIGN_NICKNAME = vpi_partition_north

include $(COMMON_DIR)/partition.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# South arm: fabric to the north, bend to the west, corridor to the south.
export FABRIC_EDGE      = north
export TOP_PIN_EDGE     = south
export TOP_PIN_SPAN     = 0.0 0.5
export BANK_CORNER      = south_east
