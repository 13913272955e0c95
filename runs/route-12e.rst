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

Gate span at the top
--------------------

The first sign-off of this top (``signoff-12e``) failed the clock check at
TT on one register gate of the tracebacks' held words::

   FAIL  clocks       14 of 16 items passed, 1585 s
           fail slew/func/TT: 73.339 ps (at most 60), g_position[0].u_traceback.held_word[81]$_DFF_P_/CLK; 7 of 9538 pins over

The gate drove 16 flops over 106 um of the band, because at 12 engines the
tracebacks hold three blocks' words and the placer spreads them east along
the decision bus. The copies of the top's register gates are now split also
until each copy's flops lie within 60 um. At 8 engines the widest copy spans
57.1 um, so the rule splits nothing there (239 copies with and without it);
at 12 engines it gives 307 copies instead of 219. The top was built again
from its placement (run ``route-12e-span``), and ``signoff run --only
clocks,slack,electrical`` passed on it before its whole sign-off::

   PASS  clocks       16 of 16 items passed, 828 s

==========================  ==================  ==================
Figure, top                 route-12e           route-12e-span
==========================  ==================  ==================
Register gates, copies      376                 464
Final (setup / hold)        +36.7 / +12.8 ps    +24.5 / +13.4 ps
Placed cells                47,017              46,315
Hold buffers, cell area     6.39%               5.60%
SLVT cells                  5.6%                6.1%
Insertion at SS (flow)      567.1 ps            573.7 ps
Skew at SS (flow)           37.7 ps             42.5 ps
==========================  ==================  ==================

Results
-------

==========================  ==================  ==================
Figure                      Tile                Top (route-12e-span)
==========================  ==================  ==================
Placed, ideal clocks        +25.3 ps, 67%       +55.5 ps, 75%
After the tree              +1.3 / +15.0 ps     +34.7 / +15.0 ps
Global route, repaired      +10.3 / +15.0 ps    +15.3 / +15.0 ps
Final (setup / hold)        +10.6 / +12.8 ps    +24.5 / +13.4 ps
Overflow after repair       0                   0
Router markers              0                   0
Placed cells                82,657              46,315
Routed utilization          69%                 75%
SLVT cells                  16.1%               6.1%
Hold buffers, cell area     2.46%               5.60%
==========================  ==================  ==================

Slacks are the flow's own at SS (setup) and at the worse of SS and FF
(hold). The lane places 8 x 82,657 + 46,315 = 707,571 cells.

Flat timing of the routed levels on the flow's own extraction
(``make npml12-flat-SS-func FLAT_INPUTS=layout``, and FF) passes. Before the
span rule it gave 567.1 ps of insertion at the latest sink
(``u_tile2/u_window_reader/g_engine[0].row[0]``), 37.7 ps of skew over
107,276 sinks, and 6.6 ps of local skew to a neighbour and 20.2 ps to an own
macro pin. The same script on release 1.1's layouts reads 582.5 ps::

   Segment           Cells    Latest  Cells  Earliest    Midway
   Feed                  3     130.4      3     130.4     122.9
   Branches              4     188.4      4     181.5     171.9
   Tap to tile pin       2      52.7      2      50.8      47.8
   Tile tree             6     195.7      4     163.4     151.6
   Total                15     567.1     13     526.0     494.3

On the top of ``route-12e-span`` the latest sink is a tap return register of
the band, at 573.7 ps (feed 132.8, branches 183.8, top tree 257.0), with
42.5 ps of skew, and 5.8 ps and 19.9 ps of local skew at SS. At FF the
insertion is 389.0 ps and the skew 28.2 ps.

Both levels' own stage and floorplan checks, the router marker check, both
equivalence proofs and ``make npml12-checks`` pass on these layouts, on the
tops of both ``route-12e`` and ``route-12e-span``.
