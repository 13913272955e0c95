route-lane-3: the top's grid, band and clock taps
==================================================

The top was placed and routed again on the tile of ``route-tile-2``, with the
grid designed from its current, the macros raised off the tile's edge and the
spine's taps moved, from the checkout of e2abf8c (layout scripts of d1a1be8,
34061de and e2abf8c). Six tries came first, each stopped at global route or
at the router's count, and each left a cause that the next one fixed.

Tries
-----

=====  ===========================================  ==================================  =========================================
Try    Change                                       Result                              Cause found
=====  ===========================================  ==================================  =========================================
1      new grid, shared ties, port buffers in       597 gcells over after repair        four macro clock gates at position 7,
       placement                                                                        placed 30 um from their macros, broke the
                                                                                        slew limit (368 ps against 320), and the
                                                                                        repair that this set off buffered 7,783
                                                                                        nets
2      gates beside their macros; every band cell   709 gcells over; tile pins          a tap near a tile's east edge drove a
       of a position on that tile's tap              427 to 563 ps; 3,927 hold buffers   tree rooted 80 um away
3      taps over each tile's middle, nearest tap    20 gcells over, 169 after repair    the band over the last macro of position
                                                                                        7 and the window macros is short of
                                                                                        horizontal tracks
4      the east-end units held in the east end      global route failed (GRT-0116),     their nets to the band all crossed tile
       by a region                                  20,945 tracks over at tile 7's      7's edge; taken back
                                                    east edge
5      band 2.16 um deeper                          0 over; 298 router violations       M6 wires on the one track of the 0.096 um
                                                                                        gap under the macros met the tile's
                                                                                        blockage, and tile pins rose into the
                                                                                        ends of the macro grids' M5 straps
6      no M6 in the gap; the macro grids' M5 in     18 gcells one track over on M6      the global router kept 5% of M6 back,
       line with the tile's M5 pairs                over the macros                     where M6 meets no pin and no cell
=====  ===========================================  ==================================  =========================================

The run kept M6 at full capacity in the global router and passed: no
overflowing gcell after repair and no router violation::

   Total  11473776  1085486  9.46%  0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   6_final: setup 101.4 ps (TNS 0.0), hold 12.2 ps (TNS 0.0)

Clock taps
----------

At ``signoff-1`` a tile and its own macros were 32.4 ps apart at FF at
position 0 and 30.8 ps at position 4. Each tap stood over its tile's clock
pin, near the tile's east edge, so the window macros of a position were
nearer the tap of the position west of it and hung on that tap's tree; at
position 4 that tap lies on the other half of the spine. The taps now stand
over the tiles' middles, where every band cell of a position is nearest its
own tile's tap. The tile pin's wire from the tap is then the same at every
position. At placement the tile pins arrive within 3.6 ps of each other and
each position's macros within 9 ps (``4_cts_spine.txt``).

Flat timing on the sign-off parasitics of ``signoff-tile-2`` and
``signoff-lane-2`` (run ``flat-2``) passes at SS and FF in both modes::

   Skew over 85644 sinks: 37.3 ps (at most 120.0)          FF
   Largest insertion: 592.0 ps at g_position[2].u_surv1.u_macro/wclk (at most 650.0)   SS
   Worst local skew: 7.3 ps to a neighbour, 28.1 ps to an own macro pin (at most 30.0)  FF
   Worst local skew: 8.0 ps to a neighbour, 11.7 ps to an own macro pin (at most 30.0)  SS

=============================  ==================  ==================
Figure                         signoff-1           flat-2
=============================  ==================  ==================
Local skew, tile to macros     32.4 ps (FF)        28.1 ps (FF)
Local skew, tile to tile       13.4 ps             8.0 ps (SS)
Whole-domain skew              44.2 ps             37.3 ps (FF)
Largest insertion              635.3 ps            592.0 ps (SS)
Worst hold, tile to macro      +23.9 ps (FF)       +19.7 ps (FF)
=============================  ==================  ==================

The macros at FF still arrive 20 to 28 ps before their tiles' registers, and
3 to 12 ps after them at SS, since the macro's model is typical only with a
10% derate; 28.1 ps leaves 1.9 ps to the limit.

Figures
-------

=========================  ===================  ===================
Figure                     route-lane           route-lane-3
=========================  ===================  ===================
Strip                      903.3 x 177.1 um     903.3 x 179.3 um
Overflow after repair      3 gcells             0
Router violations          64                   0
Setup, SS (flow)           +90.9 ps             +101.4 ps
Hold (flow)                +11.6 ps             +12.2 ps
Top cells (routed)         54,027               54,642
SLVT share                 4.3%                 4.8%
Hold buffers (area)        3.2%                 3.07%
Write-mask ties            2,048                256
=========================  ===================  ===================

Sign-off of this layout, in parts (run ``signoff-lane-2``, out folders
``lane_a`` and ``lane_drc``): slack and electrical pass, routing passes but
for the pending row on M4 spacing that no longer fails, and the static drop
reads 0.906% on VDD and 0.832% on VSS. That run counted the tiles with no
power, since no sign-off run of the tile with a power figure was at hand, so
the drop over the tile row is confirmed only by the whole sign-off.
