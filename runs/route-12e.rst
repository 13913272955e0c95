route-12e: the 12-engine derivative through the flow
=====================================================

Both levels of the derivative were built from the RTL with ``make
npml12-layouts`` at 4 threads, in ``build/npml12``, through synthesis,
floorplan, placement, the clock trees, routing, the tile's ECO stage,
finishing and views. The same RTL and scripts at 8 engines rebuilt release
1.1's netlists, DEFs, views and GDS byte for byte (the GDS compared as
layouts, since their headers carry the date).

Synthesis
---------

The tile synthesized to 75,967 cells and 10,243.4 um2, 12,216 of them
registers, against the plan's about 77,000 cells and 10,400 um2. The top
synthesized to 26,235 cells and 4,519.3 um2 of its own, and 9,538 registers
against 9,850 at 8 engines. It loses only 312 flops, not about 1,800, because
the traceback holds three blocks' words at 12 engines and one at 8.

Clock trials
------------

The first pass kept release 1.1's spine (double-width wires, a repeater
every 160 um on the feed) and the tile's clock pin at 0.92 of its width. It
was judged at global route of the top and stopped there::

   release 1.1 spine, pin at 0.92   u_tile6/clk 367.07   latest u_adaptation.tap_set[36] 667.06
   (8 engines, same stage)          u_tile4/clk 326.06   latest u_adaptation.p1[9]      593.38

The tile's pins came 41 ps later than at 8 engines and the latest register
74 ps later, which would have put the domain's insertion near 670 ps at
sign-off. The clock path of the placed top showed where: the feed took 185
ps to the strip's middle through four repeaters, the 235 um branch from the
middle 46 ps of wire, and the tap's two tree buffers to the tile's pin 71 ps,
since the pin lay 45 um east of the tap and 43 um below it.

The second pass gave the spine 0.16 um wires (the first wide width of M6 and
M7), repeaters 200 um apart, and moved the tile's clock pin to 0.435 of its
width, near the tap. The tile stopped at global route with one gcell over
capacity by one track::

   violation type: Vertical congestion  capacity:21 usage:22  bbox = (40.4700, 147.0600) - (41.0400, 147.6300)
   srcs: net:clknet_leaf_151_clk net:g_engine\[11\].u_engine/_00051_ ...

The pin's trunk ran down on M5 beside the window pins' escapes. The third
pass put the pin at 0.70, in the gap between the survivor and traceback
pins, and both levels routed.

Results
-------

==========================  ==================  ==================
Figure                      Tile                Top
==========================  ==================  ==================
Placed, ideal clocks        +25.3 ps, 67%       +55.5 ps, 75%
After the tree              +1.3 / +15.0 ps     +43.1 / +15.0 ps
Global route, repaired      +10.3 / +15.0 ps    +27.1 / +15.0 ps
Final (setup / hold)        +10.6 / +12.8 ps    +36.7 / +12.8 ps
Overflow after repair       0                   0
Router markers              0                   0
Placed cells                82,657              47,017
Routed utilization          69%                 75%
SLVT cells                  16.1%               5.6%
Hold buffers, cell area     2.46%               6.39%
==========================  ==================  ==================

Slacks are the flow's own at SS (setup) and at the worse of SS and FF
(hold). The lane places 8 x 82,657 + 47,017 = 708,273 cells.

Flat timing of the routed levels on the flow's own extraction
(``make npml12-flat-SS-func FLAT_INPUTS=layout``) passes, with 567.1 ps of
insertion at the latest sink (``u_tile2/u_window_reader/g_engine[0].row[0]``),
37.7 ps of skew over 107,276 sinks, and 6.6 ps of local skew to a neighbour
and 20.2 ps to an own macro pin. The same script on release 1.1's layouts
reads 582.5 ps::

   Segment           Cells    Latest  Cells  Earliest    Midway
   Feed                  3     130.4      3     130.4     122.9
   Branches              4     188.4      4     181.5     171.9
   Tap to tile pin       2      52.7      2      50.8      47.8
   Tile tree             6     195.7      4     163.4     151.6
   Total                15     567.1     13     526.0     494.3

Both levels' own stage and floorplan checks, the router marker check, both
equivalence proofs and ``make npml12-checks`` pass on these layouts. Not run
here: flat timing at FF and in mode ``shift``, which the sign-off runs take.
