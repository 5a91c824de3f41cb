# ============================================================================
# synth.tcl  gatesyn synthesis of recifo_rfd at the slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set_thread_count 6

# ----------------------------------------------------------------------------
# Libraries, LVT first, SRAM models last
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Flops are LVT and must have an SDFH scan twin, so DFFHQx4 (Q output), the
# falling-edge, set/reset and latch cells are barred. Scan flops and clock
# gates come only from the scan swap and the RTL's own wrapper.
set_dont_use {*xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
              *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top recifo_rfd -ignore_assertions {*}$rtl_files

# Registers keep their RTL names and polarity for the equivalence checks, and
# each unit keeps its name as a prefix for the per-unit counts and the
# register file's placement group.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# An instantiated clock gate stays even where its enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/recifo_rfd.v
report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
