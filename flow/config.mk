# ============================================================================
# config.mk  Flow settings of the rfd block on ASAP7
# ============================================================================

export RFD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = recifo_rfd
export DESIGN_NICKNAME = rfd
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(RFD_ROOT)/build/flow/synth/recifo_rfd.v
export SDC_FILE            = $(RFD_ROOT)/constraints/rfd_flow.sdc

# The mode files source rfd_common.sdc from here. SDC_FILE is unset after
# synthesis, so the clock tree step finds the file under a name of its own.
export RFD_CONSTRAINTS     = $(RFD_ROOT)/constraints
export RFD_FLOW_SDC        = $(RFD_ROOT)/constraints/rfd_flow.sdc

# ----------------------------------------------------------------------------
# Libraries, corners and cells
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

RFD_MACRO_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RFD_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RFD_MACRO_LIBS)
export ADDITIONAL_LIBS = $(RFD_MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform overwrites DONT_USE_CELLS, hence the override. Flops stay LVT
# and keep an SDFH twin; the clock gates are the RTL's own.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* \
                                 *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL \
                                 SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen at the RTL freeze. It came from 62 % utilization of
# the netlist that entered floorplanning: 14,315.4 um2 of cells with scan
# flops and 3,464.4 um2 of macros, in a 2:1 die of whole rows.
export RFD_DIE_WIDTH       = 243.000
export RFD_DIE_HEIGHT      = 121.500

# The outline, pins, macros and the register file's region are set by script.
export PRE_FLOORPLAN_TCL   = $(RFD_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(RFD_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(RFD_ROOT)/flow/pins.tcl
export RFD_PIN_ORDER       = $(RFD_ROOT)/flow/pin_order.cfg
export MACRO_PLACEMENT_TCL = $(RFD_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(RFD_ROOT)/flow/regions.tcl

# Spare-cell groups are fixed among the tap cells, ahead of placement.
export POST_TAPCELL_TCL    = $(RFD_ROOT)/flow/spares.tcl

# Synthesis buffers go at the floorplan; its timing repair would otherwise
# swap threshold voltages on wire-load estimates.
export REMOVE_ABC_BUFFERS  = 1

export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export PDN_TCL             = $(RFD_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.66
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx3_ASAP7_75t_L
export PRE_RESIZE_TCL       = $(RFD_ROOT)/flow/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(RFD_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(RFD_ROOT)/flow/repair_place.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10
export TNS_END_PERCENT     = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Flops and clock buffers are LVT. The skew bound keeps every register
# within 30 ps of the mean arrival, which the port budgets count from.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS            = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12f_ASAP7_75t_L \
                             -max_skew 25 -max_slew 60
export PRE_CTS_TCL         = $(RFD_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(RFD_ROOT)/flow/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# The repair on global routes runs in the hook, with the delay cells freed
# for hold as at the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(RFD_ROOT)/flow/post_grt.tcl

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The repair reads extracted wires. Timers that pick the reference register
# of the port budgets in a session of their own read the routed port paths
# up to 15 ps apart, so setup is repaired to that margin.
export RFD_ECO_SETUP_MARGIN = 15
export RFD_ECO_HOLD_MARGIN  = 2

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(RFD_ROOT)/flow/final_report.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
