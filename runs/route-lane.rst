route-lane: first full pass of the top
======================================

The top of ``place-8e`` was placed again against the routed tile's views and
taken through its clock spine and trees, repair at SS and FF, global and
detailed routing on M2 to M7, fill, extraction, GDS merge and views. All runs
used 8 threads. Three layout faults had to be cleared before the router came
close.

Tile blockage over the north pins
---------------------------------

The first detailed route left 19,514 markers, 12,288 of them on M6 along the
tiles' north edges (y = 136.0 um)::

   Short | srcs: net:_16529_ inst:u_tile0 | bbox = (29.6210, 136.0000) - (29.6990, 136.0320) on Layer M6
   [WARNING DRT-9910] 19514 violations are left after 7 rounds; this call does not close the route.

The tile's abstract blocks every layer over the whole outline and 0.023 um
past it, so the M5 pins on the north edge lay under a blockage that no wire
could reach from outside. The view script now ends the blockages of M3 to M6
at the outline, as the tile holds no metal past it on those layers.

Electrical repair on the global routes
--------------------------------------

The same run's repair on the global routes inserted 11,785 buffers in 7,519
nets, although the electrical report before it listed no violation. The
layout tool buffers long wires over blocks against coupling unasked. The band
then overflowed in 503 gcells (from 35). Electrical repair now runs only where
a limit is broken, and the overflow fell to 30 gcells.

The rest lay one track over in single columns over window macros. Lowering
the layer adjustment from 0.25 to 0.15 on M2 to M4 and to 0.05 on M5 to M7
left 5 gcells, and 0.10 on M2 to M4 left 7. The flow keeps 0.15 and 0.05 and
lets the detailed router take up to 10 overflowing gcells.

Macro pins against the macro's own rails
----------------------------------------

The next route left 4,786 markers, 4,699 of them at the macros' pin edges on
M4 against the macros' supply rails, and extraction refused the layout::

   Metal Spacing | srcs: net:_17005_ net:VDD | bbox = (50.9160, 141.0480) - (50.9520, 141.0720) on Layer M4
   [ERROR RCX-0577] 174 faults of the layout; no parasitics are kept.

The kit's abstract of ``fakeregfile_128x64`` starts its M4 rails 0.024 um
inside its 0.024 um signal pins, so no wire lands on a pin within the
end-of-line rules. The model has no layout, so the rails exist only in the
abstract. The top now takes a run-time copy of the abstract, written by
``scripts/macro_view.tcl``, in which the rails and the M4 blockage start
0.3 um inside the pin edge. Sign-off is given the same copy.

Result
------

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Router markers                 19,514       64
Overflowing gcells at repair   2,898        3
Setup WNS, SS (ps)             -3.1 (GRT)   +90.9
Hold WNS, both corners (ps)    +15.0 (GRT)  +11.6
=============================  ===========  ===========

The 64 markers left are one M4 spacing marker at the lowest pin of each
macro, which stands directly on the tile's north edge, and 32 cut-spacing
markers of one M6 to M7 supply via array at x = 394.8 um. They are listed in
``signoff/pending``. Raising the macros one row off the tile edge is the next
fix for the first kind.

The top holds 54,027 placed cells (120,176 um2 of core area used, 75%, tiles
and macros included), 4.3% SLVT, and 3,039 hold buffers (3.2% of cell area).
The spine's taps arrive within 1.5 ps of each other, and the trees below them
delay the band's registers and macro clocks by the tile's own insertion, so
the mean arrival per position lies between 585 and 608 ps at SS on estimated
wires.

Flat timing
-----------

Flat timing (``make flat-timing FLAT_INPUTS=layout``) read both routed
netlists with the flow's SPEF on every tile copy:

=================  ============  ============  ============  ============
Class (ps)         Setup SS      Hold SS       Setup FF      Hold FF
=================  ============  ============  ============  ============
tile to tile       +360.7        +149.9        +590.8        +59.9
tile to macro      +274.8        +73.6         +539.0        +24.6
macro to tile      +499.7        +161.3        +581.5        +139.6
tile to top        +322.8        +68.8         +579.3        +40.3
top to tile        +143.6        +125.8        +428.9        +39.2
rest               +19.3         +31.3         +284.4        +11.6
=================  ============  ============  ============  ============

Skew over the 85,644 clock sinks of the core domain is 36.7 ps at SS and
35.9 ps at FF, and the largest insertion 587.7 ps at SS. Every path class
meets setup and hold in both modes. The local budget fails once: at FF the
macro clocks of position 0 lie 32.0 ps from ``u_tile0``'s mean, against
30 ps, because that tap also clocks the west end's 1,344 registers. This is
listed in ``signoff/pending``.

The scan shift simulation passed on the routed netlists: nine chains, eight
of 10,692 to 10,707 flops through all tiles and one of 42 on ``pclk``.
