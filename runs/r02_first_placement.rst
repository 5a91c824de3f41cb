..
   ============================================================================
   r02_first_placement.rst  First placement at full size
   ============================================================================

==========================
R02 First placement
==========================

The LANES = 4 netlist of R01 was taken through the floorplan, global and
detailed placement and a post-placement repair at 678 ps, with scan flops
and clock gates in place. The floorplan script sized the core at 61.98 %
utilization from 17,346 um2 of cells (scan flops included) and 3,464 um2 of
macros, which gave a die of 262.44 x 131.22 um. The placed block held
123,728 cells at 65.1 %.

The floorplan check passed 18 of 18 items (pin sides and order, macro row
and orientation, keep-outs, channel blockages, 17 chains of 1,128 to 1,129
flops and one ring chain of 486, no signal above M7). The early sign-off run
on the placed DEF gave SIGNOFF PARTIAL with nothing failing.

Setup missed the 5 % limit. The following table gives placed timing at SS
in the func mode with ideal clocks.

=================== ============= ============
Figure              Before repair After repair
=================== ============= ============
WNS (ps)            -175          -72.8
TNS (ns)            -84.8         -50.5
Failing endpoints   --            1,807
Hold WNS, FF (ps)   --            -5.7
SLVT share          --            11.4 %
=================== ============= ============

The failing paths were in the RTL. The worst, about 470 endpoints in each
lane, ran from the unpacked levels through the scale select and a
three-operand add into the dequantized coefficients, with an arrival of
694 ps. The address product of the request gate (-35.8 ps), the fetch
tracker's slot meta read into the head register (-35.0 ps) and
``axi_arready`` into the fetch queue count (-26.2 ps) followed. These paths
are fixed in the RTL, and the settings were left alone.

Clock tree, routing and the crossings check were not run.
