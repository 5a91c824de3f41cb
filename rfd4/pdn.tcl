# ============================================================================
# pdn.tcl  Power grid of rfd4, denser core M5 straps
# ============================================================================

# The grid of release 1.1 (flow/pdn.tcl) but for the pitch of the core M5
# straps. At 2.7 um a macro pin channel of rfd4 held one strap of a rail
# where the macro halos cut the other, and the cells at the channel tops
# read 2.18 % of VDD drop. At 1.8 um every channel holds at least two of
# each rail.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins; bumps land on them at 40 um.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}

# M5 at 1.8 um puts two or three pairs of straps into each macro pin channel.
# The M6 offset puts a pair inside the port strip above the macro row, where
# a VDD strap on the strip's lower edge found no M5 to land on. M8 and M9
# are at the deck's largest width (2 um) with 1 um spacing.
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 2.820
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 2.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# The kit's wide M5-M6 rule gives each via two long bar cuts, and the IR
# analysis takes each bar at the resistance of one cut. Arrays of single
# cuts at 34 nm spacing give 12 cuts on a core strap and 30 on a macro strap.
add_pdn_connect -grid core_grid -layers {M5 M6} -dont_use_vias {M6_M5widePWR.*} -cut_pitch {0.058 0.066}

# M6 and M8 both run east to west, so M7 straps join them. The stock via
# arrays above M6 break the cut spacing of the DRC deck, hence the pitches.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# Every macro supply pin is a horizontal M4 bar; M5 straps cross them. The
# four pairs sit symmetric about the macro's centre, 0.83 um clear of the
# pin edge in either orientation, and are wide enough for five V4 cuts on
# each bar.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width 0.312 -spacing 0.072 -pitch 2.0 -offset 0.988
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6} -dont_use_vias {M6_M5widePWR.*} -cut_pitch {0.058 0.066}
