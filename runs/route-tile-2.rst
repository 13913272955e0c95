route-tile-2: tile grid from its current, and the ECO stage
============================================================

The tile was routed again from the checkout of bc33f45 (layout scripts of
ccef1c6 and bc33f45 on the synthesis of 1b3cc78), and its sign-off ran the
slack, electrical and IR checks on it (run ``signoff-tile-2``, out folder
``tile_sir``).

Static drop
-----------

At ``signoff-1`` the tile read 0.52% on VDD and 0.89% on VSS against its 0.5%
share. Both hot spots lay at the outline: a clock buffer near the south edge,
and a register on the north edge row whose nearest M6 strap ended 3.8 um below
the edge. The M5 pairs stood 5.4 um apart, and the north pins were kept clear
of a window that the core margin had shifted, so that some pins sat on VSS
straps and pdngen cut those straps short of the top rail.

The M5 pitch is now 2.7 um, one more M6 pair lies on the north edge row, and
the pins keep 2.5 tracks clear of every M5 pair measured from the pair's true
edge. All 35 VSS M5 straps now reach y = 136.103 um. The derivation from the
tile's 41.1 mW is in the floorplan document (Supply)::

   PASS  ir           2 of 2 items passed, 1787 s
           pass drop/VDD: 0.288 % (at most 0.5), 2.02 mV at clkbuf_leaf_171_clk (86.616, 125.55)
           pass drop/VSS: 0.28314 % (at most 0.5), 1.98 mV at clkbuf_4_0__f_clk (38.34, 57.78)

ECO on the routed tile
----------------------

The route stage left setup +12.5 ps and hold -2.8 ps on the flow's extracted
wires. A scripted stage (``5_3_eco.odb``) now mends the last misses on the
routed database: threshold swaps for setup, which keep the wires, and delay
cells for hold, placed with every old cell locked, with only the new cells'
nets routed again. It added 7 cells and left no router marker::

   5_3_before: setup 12.5 ps (TNS 0.0), hold -2.8 ps (TNS -2.8)
   cells added: 7
   5_3_after: setup 8.1 ps (TNS 0.0), hold 3.4 ps (TNS 0.0)
   6_final: setup 8.5 ps (TNS 0.0), hold 3.5 ps (TNS 0.0)

The tile's route script now also stops on overflow of its own, judged after
repair alone, since the first route's markers are dropped before the repaired
route is counted.

Figures
-------

==========================  ==============  ===================
Figure                      signoff-1       signoff-tile-2
==========================  ==============  ===================
Drop VDD                    0.52%           0.288%
Drop VSS                    0.89%           0.283%
Setup, SS                   +15.0 ps        +9.8 ps
Hold, FF                    +10.4 ps        +6.9 ps
Cells (routed)              64,160          64,032
SLVT share                  16.5%           15.8%
Hold buffers (area)         2.4%            2.41%
Router markers              0               0
==========================  ==============  ===================

Hold at FF came down from +10.4 to +6.9 ps. Flat timing of the top reads hold
inside a block 4 to 6 ps worse than the block alone, and was run on this tile
(run ``flat-2``): its worst tile-to-tile hold is +69.3 ps and its worst hold
into the tile's macros +19.7 ps at FF, so the margin holds at the top. The
tile's other checks were not part of this run and come with the whole
sign-off.
