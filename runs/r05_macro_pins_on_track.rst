..
   ============================================================================
   r05_macro_pins_on_track.rst  Macro pins on M5 tracks, first routed block
   ============================================================================

===========================================
R05 Macro pins on track and routed timing
===========================================

In R04 the router stopped after its fourth round with 85 violations, all at
x = 197.7 to 197.9 um along the pin edge of u_tbuf.g_macro[3] (43 metal
spacing, 26 end-of-line spacing and 9 shorts on M4, 7 on M5). The router
named the places "pins or wires hemmed in by obstructions or supply wires".
The pins of fakeregfile_128x64 are 24 nm squares at the macro edge, and its
M4 supply bars start 48 nm inside the edge, 24 nm past the pins. The M5
tracks lie at 0.012 + 0.048k um. With the macro at x = 197.748 um no track
crossed its pin column: the nearest lay on the inner edge of the pins, so
every via landed 24 nm from a supply bar. The other three tile-buffer macros
had a track inside their pins, and the window-buffer macros keep their bars
96 nm from the edge.

The macro script now moves each macro by whole sites until an M5 track lies
within 6 nm of the middle of its pin column. u_tbuf.g_macro[3] moved one
site (54 nm) east, and no macro moved more than two sites. The macro row,
its order and the pin channels are otherwise as before.

The router then closed in seven rounds (9,420, 1,982, 492, 214, 165, 1 and
0 violations). Global routing left 1 track of overflow on one gcell edge, M6
over the pin edge of u_tbuf.g_macro[2] (capacity 6, usage 7), where the
detailed router found room.

The routed timing of the flow's own extraction was +5.4 ps setup at SS and
+9.0 ps hold at FF. The flow check read -21.4 ps of hold at FF (TNS
-1,115.7 ps), at the pin registers of the request inputs and the register
file's reads into the window macros. Its extraction never reached the timer,
which saw pin loads only, so the check now writes the SPEF and reads it
back. It then read +9.0 ps of hold in both modes, as sign-off does.

The first ECO run repaired hold to a 2 ps margin (83 delay cells, 177 nets
touched) and routed clean. Sign-off's timing run on that block passed
electrical (13 of 13), slack (36 of 36) and clocks (16 of 16).

The following table gives the routed figures of this run.

=============================== =========== ==============
Figure                          Routed      After first ECO
=============================== =========== ==============
Overflow, final (tracks)        1           --
Router violations               0           0
Setup WNS, SS (flow, ps)        +5.4        +5.4
Hold WNS, FF (flow, ps)         +9.0        +9.0
Setup WNS, SS func (sign-off)   --          +11.8
Hold WNS, FF (sign-off)         --          +9.0
Setup WNS, SS func (flow check) +15.4       -2.7
Wire length (um)                690,440     --
Design area (um2)               19,276      19,276
=============================== =========== ==============

The first setup figure of the flow check (+15.4 ps) was read without
wires. With them, the check read -2.7 ps (TNS -13.9 ps) on the watermark
inputs into u_wm.pin_row, which sign-off passed at +11.8 ps. The two chose
different reference registers for the port budgets, 14.5 ps apart, and those
paths carry a 105 ps delay cell that the clock-tree stage put in for hold.
R06 takes that up. The shift-mode flow checks failed on 19,649 unconstrained
endpoints (13,456 SI, 6,177 D and 16 scan outputs). These are the registers
behind the clock gates, which pass no clock edge in OpenSTA while their test
enable is held at 1. Sign-off's slack check times them.
