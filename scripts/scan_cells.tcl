# ============================================================================
# scan_cells.tcl  Simulation models of the ASAP7 cells from Liberty
# ============================================================================
#
# RFD_CELL_MODELS=cells.v yosys -c scripts/scan_cells.tcl
#
# Each model follows the Liberty function of its cell. The integrated clock
# gate has no such function and is left out.

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty -ignore_miss_func [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
write_verilog -noattr $::env(RFD_CELL_MODELS)
