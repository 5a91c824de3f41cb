..
   ============================================================================
   r03_rtl_timing.rst  Placed timing closed in the RTL
   ============================================================================

==============================
R03 Placed timing in the RTL
==============================

With LANES = 3 the placed block of commit 1d8c496 missed setup by 47.9 ps
(TNS -11.96 ns) at SS in the func mode with ideal clocks. The lane stages
were all close to the limit: the dequantizer at -32 ps, the row transform at
-48 ps and the column transform at -40 ps, with the unpack stages at +8 and
+32 ps. Moving the scale select into the unpack stage had no room there,
and a carry-save hand-over would have loaded the row transform, the worst
stage already.

The row transform was therefore split into two stages, which takes the one
spare cycle of the lane pipeline. The last sub-block is now readable at c13,
exactly at the 13-cycle limit, and dispatch delays the window descriptor by
13 cycles instead of 12. Reads and writes of the register file both move by
one cycle, so its margins are unchanged. The dequantizer now gets one-hot
scale selects registered per coefficient row, which removed an 11-bit select
net with about 370 loads. The request gate registers its release rule and
its end-of-row flags, the fetch tracker decides the meta bypass when the
read is issued, and ``axi_arready`` reaches only D-side enables behind a
skid register. About 110 registers that fed only assertions were removed.

The following table compares the two placed runs (commit 1d8c496 against
commit d4f377b).

==================== ============ ===========
Figure               Before       After
==================== ============ ===========
WNS, SS func (ps)    -47.9        +16.4
TNS, SS func (ns)    -11.96       0
Hold WNS, FF (ps)    -6.4         -6.9
Cells (synthesis)    87,503       85,188
Registers            16,520       17,760
Area (um2)           16,238.6     16,414.7
==================== ============ ===========

After the change the worst stages were the column transform (+16.4 ps), the
dequantizer (+17.4 ps) and the gate's product stage (+17.6 ps). Hold at FF
is worst at the tile-buffer macro inputs, which the clock-tree stage repairs
with buffers in the macro channels. Two placed runs of nearly the same RTL
differed by about 40 ps in unrelated gate paths, so a single placed result
is read with that spread in mind.
