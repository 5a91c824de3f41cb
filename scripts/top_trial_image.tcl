# ============================================================================
# top_trial_image.tcl  PNG of the layout trial's routed top, drawn by OpenROAD
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen RFD_TRIAL_DIR=build/top_trial
# RFD_TRIAL_LEF=handoff/recifo_rfd.lef RFD_IMAGE=doc/images/rfd_top_trial.png
# openroad -exit scripts/top_trial_image.tcl
#
# The block shows as its abstract: its obstructions, its pins and, over
# them, the top's routing and its supply straps on M8, M9 and Pad.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(RFD_TRIAL_LEF)
read_def $::env(RFD_TRIAL_DIR)/rfd_top.def
set width [expr {[info exists ::env(RFD_IMAGE_WIDTH)] ? $::env(RFD_IMAGE_WIDTH) : 900}]
set die   [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$die_width / $width}] $::env(RFD_IMAGE)
