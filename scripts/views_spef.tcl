# ============================================================================
# views_spef.tcl  Extracted parasitics of the final layout
# ============================================================================
#
# RFD_DEF=.../6_final.def RFD_SPEF=build/views/recifo_rfd_SS.spef
# openroad -exit scripts/views_spef.tcl
#
# The same extraction as the flow check and sign-off, so that the hand-off
# SPEF and the timing models written on it give their slack.

set platform $::env(FLOW_HOME)/platforms/asap7

# The libraries set the units of the wire settings below.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(RFD_DEF)

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RFD_SPEF)
