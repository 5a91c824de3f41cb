# ============================================================================
# layout_image.tcl  PNG of a layout DEF, drawn by OpenROAD
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl with
# RFD_DEF and RFD_IMAGE set in the environment, and RFD_IMAGE_WIDTH in
# pixels (default 1200).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(RFD_DEF)

# The supply grid would hide the cells, so it is left out of the picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
set width [expr {[info exists ::env(RFD_IMAGE_WIDTH)] ? $::env(RFD_IMAGE_WIDTH) : 1200}]
set die   [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$die_width / $width}] $::env(RFD_IMAGE)
