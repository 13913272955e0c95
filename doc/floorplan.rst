SASSARI-NPML floorplan and clocking
===================================

The lane is a strip with its die-edge end on the west and its core end on the
east. Samples enter at the west end, pass the input stage and the feeder, and
hop east through the eight tiles ``u_tile0`` to ``u_tile7``, one register in
each. Each tile writes and reads four SRAM macros that stand in the north band
above it, and the traceback of that position reads the two survivor macros
beside them. Decisions travel east along the band with the stream and leave at
the east end, where the adaptation, the control block and the APB pins sit.
The floorplan follows that order, so every long bus runs straight in one
direction and no bus comes back west.

Measured figures below name the run in ``runs/`` that they come from. Figures
that rest on the typical-only Liberty of ``fakeregfile_128x64`` are marked as
estimates.

Sizes from synthesis
--------------------

At 8 engines a tile synthesizes to 58,532 cells and 7,756.6 um2, of which
9,473 cells are registers (run ``synth-8e``).

=========================  =====  ==========  ===============
Unit                       Count  Cells each  Area each (um2)
=========================  =====  ==========  ===============
``npml_engine``            8      6,128       801.9
``npml_window_writer``     1      4,998       728.2
``npml_window_reader``     1      2,148       263.0
``npml_survivor_writer``   1      1,216       166.0
``npml_stream_reg``        1      882         147.9
``npml_tile_schedule``     1      237         32.4
``npml_tile`` (glue)       1      27          3.6
=========================  =====  ==========  ===============

The engines are 84% of the tile. The window writer grew from 2,298 cells at
12 engines to 4,998, because each block now spans three payload words. The top
level synthesizes to 34,693 standard cells and 5,401.9 um2 besides the tiles
and macros.

Placed, a tile holds 60,182 logic cells and the top 52,797, so the lane holds
534,253 placed cells (run ``place-8e``). The top's count includes about 18,000
cells, nearly all buffers, that placement adds on the long buses of the band
and the channels.

Tile outline
------------

The tile's area is taken from the synthesized netlist at 68% utilization,
which leaves the rest for the clock tree, hold buffers and later repair.

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Synthesized cells                          7,756.6
Scan flops (0.0729 um2 more per register)  690.6
Repair and taps at placement (2.4%)        about 200
Expected placed area                       about 8,650
Core at 68%                                about 12,720
=========================================  ===========

The 2.4% growth is the one seen when the 12-engine tile was placed (run
``place-12e``). The width is a multiple of 0.432 um, the least common multiple
of the site width (0.054 um) and the M5 pitch (0.048 um), and the channel is
one too. Every tile position then sits on the same site and track grid, and
one layout serves all eight. The height is a multiple of 2.16 um (eight rows).

===================  ============================================
Item                 Value
===================  ============================================
Tile outline         94.608 x 136.08 um
Core (rows)          93.744 x 136.08 um = 12,756.7 um2
Row inset            0.432 um from the west and east edges
Utilization, placed  67.5% (run ``place-8e``)
===================  ============================================

Rows stop short of the west and east edges so that no rail ends on a
feedthrough edge. The height was chosen with the strip below. A taller tile
gives a strip shorter than 5:1, and a shorter one crowds the west and east
edges, which carry 449 pins each.

Strip
-----

The strip is 903.312 x 177.12 um, 5.10:1 (run ``place-8e``).

==============  =================  ==================================================
Region          Size (um)          Content
==============  =================  ==================================================
West end        25.92 x 177.12     input stage, feeder, core reset synchronizer;
                                   ``clk``, ``rst_n``, samples and scan inputs
Tile row        8 x 94.608 wide,   ``u_tile0`` (west) to ``u_tile7``, all R0,
                136.08 high        from y = 0
Channels        7 x 9.504          stream, scan and supply only
North band      41.04 deep, from   four macros per position, the traceback, the
                y = 136.08         decision bus and tap return stages, the spine
East end        54.0 x 177.12      output stage, adaptation, control and the
                                   ``pclk`` domain; decisions, APB and scan outputs
==============  =================  ==================================================

Tile x is 25.92 + 104.112 k um for position k. The channels carry only the
straight wires between facing ``sout_`` and ``sin_`` pins, since the pins line
up track for track, so a placement keep-out covers each channel and the strip
below and between the tiles and the band. The placed top logic is 425 um2 in
the west end, 6,306 um2 in the band and 1,037 um2 in the east end (run
``place-8e``), well inside each region.

North band
----------

The band is 41.04 um deep: the macros stand 33.6 um tall on the tile's north
edge, then 7.44 um of rows that hold the clock spine, its taps and the band's
horizontal wiring. The macros stand so that their M4 supply pins cross the band's
M5 straps, and M6 straps carry the supply up to M7.

Each position holds two pairs of macros. The macro's pins all lie on one long
edge, so each pair is placed MY and R0 with the pin edges facing across a
12 um alley, and the tile's north pins for that macro lie under its side of
the alley.

==============  ======  ==============================  =======================
Macro           Orient  x from the tile's west edge     Tile pins below
==============  ======  ==============================  =======================
``swin0``       MY      4.536 to 12.896                 ``swin0_*``
``swin1``       R0      24.948 to 33.308                ``swin1_*``
``surv0``       MY      37.692 to 46.052                ``surv0_*``
``surv1``       R0      58.050 to 66.410                ``surv1_*``
==============  ======  ==============================  =======================

The window alley is centred at 0.20 and the survivor alley at 0.55 of the tile
width. The tile's ``tb_`` pins lie east of the survivor pair at 0.80 of the
width, so that the position's traceback has the survivor read ports on one
side and the block-done notice on the other. The clock, ``scan_en`` and
``tile_id`` pins lie at 0.92. Each macro has a 1.08 um halo.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the north edge, one
per track at a fixed step. Every ``sout_`` and ``scan_out`` pin lies on the
same track as its ``sin_`` or ``scan_in`` partner (449 of 449 pairs, run
``place-8e``).

=====  =====  ====  =====  ===============  =====================================
Level  Edge   Pins  Layer  Tracks on edge   Placement
=====  =====  ====  =====  ===============  =====================================
Tile   west   449   M4     2,745            every 6th track, scan pins spread
                                            among the stream pins
Tile   east   449   M4     2,745            on the partner's track
Tile   north  455   M5     1,971            every 2nd track, tracks under the
                                            M5 straps skipped
Lane   west   396   M4     3,600            every 9th track, ``clk`` at the
                                            spine's height
Lane   east   190   M4     3,600            every 18th track
=====  =====  ====  =====  ===============  =====================================

The long edges of the strip carry no signal pins.

Clocking
--------

``clk`` enters the west edge at y = 173.868 um and runs east on a spine
along the top of the band, in the rows above the macros. The spine is a
buffered binary tree with one tap at each tile position, right above the
tile's ``clk`` pin at 0.92 of the tile width. A feed of three repeaters takes
the clock from the pin to the middle of the strip, and three levels of
BUFx24 buffers split it to the eight taps, each at the same wire length from
the middle, so neighbouring positions share all but the last two levels. The
spine's nets carry a rule of double width and spacing on M6 and M7. M6 takes
the runs along the strip, since M7 is the vertical layer of the kit and the
router lays no wire against a layer's direction. M6 has the resistance of M7
(11.9 against 12.5 ohm/um at least width).

Each tap drives the tile's ``clk`` pin and a tree over the band's registers
and the clock gates of its four macros, and the taps at the ends also take the
west and east ends' registers. The tree builder reads the tile's insertion
from its timing view and delays the band's registers and macro clocks by that
much, so the registers of every level meet within the local budget.

=========================  ==========
Budget                     Value (ps)
=========================  ==========
Insertion, top             320
Insertion, tile            280
Margin                     50
Insertion, whole domain    650
Skew, whole domain         120
Skew, local                30
=========================  ==========

The local skew applies between neighbouring tiles and between a tile and its
own macros. ``pclk`` has its own tree at the east end. Flat timing of the
first routed top gives 36.7 ps of skew over the whole domain and 587.7 ps of
insertion at SS, and 32.0 ps at worst between a tile and its own macros
(``u_tile0`` at FF, run ``route-lane``).

Layout views
------------

The tile's abstract blocks every layer over its outline. Its blockages on M3
to M6 end at the outline, so that the top's wires reach the pins on the edges.
The top takes a run-time copy of the macro's abstract in which the M4 supply
rails and blockage start 0.3 um inside the pin edge, because the kit's
abstract starts them 0.024 um from its pins and no wire can then land on a pin
within the spacing rules. The macro model has no layout.

Tile port budgets
-----------------

The tile's port delays count from the mean clock arrival at its registers.
They follow from the local skew and from registering every crossing of the
tile edge.

=========================  ===  ========  ========  ===========================================
Ports                      Dir  Max (ps)  Min (ps)  Derivation
=========================  ===  ========  ========  ===========================================
``sin_*``, ``scan_in``,    in   653       -10       903 less the 250 ps that each side of a
``tile_id``                                         hop may spend; a 20 ps hold share less the
                                                    30 ps local skew
``sout_*``, ``scan_out``,  out  653       -10       as above
``tb_*``
``swin*_rdata``            in   310       166       240 ps clock to output, 30 ps skew, 40 ps
                                                    wire; 218 ps less 10% derate, less 30 ps
                                                    skew (estimate)
macro requests             out  125       -32       55 ps setup, 30 ps skew, 40 ps wire; the
                                                    tile delivers 40 ps after the edge and the
                                                    top pads the rest of the hold (estimate)
``scan_en``, ``clk``       in   300       0         quasi-static
=========================  ===  ========  ========  ===========================================

In shift mode the stream and scan ports get 9,750 ps and -10 ps. The macro
figures rest on the typical-only macro model with a 10% derate for the slow
and fast corners, so they are estimates.

Supply
------

The static drop of 3% is shared as 0.5% inside the tile and 2.5% at the top,
since the two add.

=====  ====================================  ==============================================
Layer  Tile                                  Top
=====  ====================================  ==============================================
M1-M2  rails, 0.018 um                       rails, 0.018 um
M5     0.12 um pairs, 5.4 um pitch           the same, and 2.7 um pitch over the macros
M6     0.288 um pairs, 8.64 um pitch, pins   0.288 um pairs, 8.64 um pitch
M7                                           0.544 um pairs, 21.6 um pitch
M8                                           1.6 um pairs, 43.2 um pitch
M9                                           1.6 um pairs, 50 um pitch
=====  ====================================  ==============================================

The top reaches each tile's M6 pins from M7. Bumps on M9 form a regular
pattern of 50 um on each rail, VSS at x = 10.0 + 50 k um and VDD at
x = 12.6 + 50 k um for k = 0 to 17, in rows at y = 31.6, 81.6 and 129.6 um.
Sign-off takes each bump as three points along its strap, for a 16 um pad.
The M9 straps end at the last M8 strap, at y = 137.3 um, so the band above it
has neither M8 nor M9, and its macros draw over M7. The first sign-off read a
drop of 15.5% on VDD and 25.6% on VSS there (run ``signoff-1``), far over the
2.5% share, so the band needs its own M8 straps and a row of bumps.

Sign-off takes each macro's power from its Liberty and the workload. The least
of the 32 macros counts with 2.544 mW (run ``signoff-1``), above the 2 mW that
the grid must carry.
