# ============================================================================
# config.mk  Flow settings of rfd4, the four-lane derivative
# ============================================================================

# Every setting of release 1.1 holds unless it is set again below.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export RFD4_ROOT := $(RFD_ROOT)/rfd4

export DESIGN_NICKNAME     = rfd4
export SYNTH_NETLIST_FILES = $(RFD_ROOT)/build/rfd4/synth/recifo_rfd.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed from the first synthesis of the derivative: 17,695.0
# um2 of cells with scan flops and 3,464.4 um2 of macros at 62 % of the
# core, in a 2:1 die of whole rows.
export RFD_DIE_WIDTH  = 264.600
export RFD_DIE_HEIGHT = 132.300

# The register file's band, and the lanes' parse units under the tile buffer
export POST_MACRO_PLACE_TCL = $(RFD4_ROOT)/regions.tcl
export MACRO_PLACEMENT_TCL  = $(RFD4_ROOT)/macros.tcl

# Core M5 straps at 1.8 um, so that every macro pin channel holds two of
# each rail
export PDN_TCL              = $(RFD4_ROOT)/pdn.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The macros' clock pins go onto free core_clk leaves only.
export POST_CTS_TCL = $(RFD4_ROOT)/post_cts.tcl

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The hold repair puts delay cells on the port paths of win_ready and
# axi_arready, which left the top-level trial +2.5 and +4.2 ps of setup at
# the block's own latency. A margin of 25 ps lets the ECO take such cells
# off late paths where hold has room, and repair the rest to it.
export RFD_ECO_SETUP_MARGIN = 25
