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

At 8 engines a tile synthesizes to 53,228 cells and 7,339.7 um2, of which
9,473 cells are registers and 73 are register clock gates (run
``route-tile-3``). Release 1.0, whose registers held their values through
hold muxes, gave 58,532 cells and 7,756.6 um2 (run ``synth-8e``).

=========================  =====  ==========  ===============
Unit                       Count  Cells each  Area each (um2)
=========================  =====  ==========  ===============
``npml_engine``            8      5,790       776.7
``npml_window_writer``     1      2,608       531.5
``npml_window_reader``     1      1,969       247.5
``npml_survivor_writer``   1      1,185       163.4
``npml_stream_reg``        1      882         147.9
``npml_tile_schedule``     1      237         32.4
``npml_tile`` (glue)       1      27          3.6
=========================  =====  ==========  ===============

The engines are 85% of the tile. The window writer lost half its cells with
its hold muxes, since its 1,152 staged bits load once in 24 cycles. The top
level synthesizes to 26,634 standard cells and 4,540.2 um2 besides the tiles
and macros (34,607 and 5,398.4 in release 1.0).

Tile outline
------------

The tile's area is taken from the placed netlist at 68% utilization, which
leaves the rest for the clock tree, hold buffers and later repair. The placed
area counts the scan flops and the repair of placement (run ``route-tile-3``).
Release 1.1 derived the outline again, because without hold muxes the tile filled only
64.9% of the release 1.0 core, more than a point below the plan.

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Placed cells in the release 1.0 outline     8,326
Core at 68%                                about 12,245
Core height (rows)                         136.08 um
Core width                                 about 89.98 um
=========================================  ===========

The width is a multiple of 0.432 um, the least common multiple of the site
width (0.054 um) and the M5 pitch (0.048 um), and the channel is one too.
Every tile position then sits on the same site and track grid, and one layout
serves all eight. The height is a multiple of 2.16 um (eight rows). The core
is rounded to 89.856 um, the nearest step, and the rows stand 0.432 um in from
each edge.

===================  ============================================
Item                 Value
===================  ============================================
Tile outline         90.72 x 136.08 um
Core (rows)          89.856 x 136.08 um = 12,227.6 um2
Row inset            0.432 um from the west and east edges
Utilization, placed  67.7% (run ``route-tile-3``)
===================  ============================================

Rows stop short of the west and east edges so that no rail ends on a
feedthrough edge. The height was kept from release 1.0 and chosen with the
strip below. A taller tile gives a strip shorter than 5:1, and a shorter one
crowds the west and east edges, which carry 449 pins each.

The outline is 12,345.2 um2, inside the specification's goal for the tile's
die area (at most 12,900 um2, set on the release 1.0 outline). The window
writer's staged rows pack into the narrower tile's middle, where the global
route came out one vertical track short in one to three gcells. A site of
padding beside each window writer cell clears them (run ``route-tile-3``).

Strip
-----

The strip is 872.208 x 179.28 um = 156,369.5 um2, 4.87:1 (run
``route-lane-4``). Its width is the west end, eight tiles, seven channels and
the east end, 25.92 + 8 x 90.72 + 7 x 9.504 + 54.0 = 872.208 um. Its height
is the tile, the gap and the band, 136.08 + 0.096 + 42.48 = 178.656 um,
rounded up to the 2.16 um grid of the rows.

==============  =================  ==================================================
Region          Size (um)          Content
==============  =================  ==================================================
West end        25.92 x 179.28     input stage, feeder, core reset synchronizer;
                                   ``clk``, ``rst_n``, samples and scan inputs
Tile row        8 x 90.72 wide,    ``u_tile0`` (west) to ``u_tile7``, all R0,
                136.08 high        from y = 0
Channels        7 x 9.504          stream, scan and supply only
North band      43.2 deep, from    four macros per position, the traceback, the
                y = 136.08, gap    decision bus and tap return stages, the spine
                included
East end        54.0 x 179.28      output stage, adaptation, control and the
                                   ``pclk`` domain; decisions, APB and scan outputs
==============  =================  ==================================================

Tile x is 25.92 + 100.224 k um for position k. The channels carry only the
straight wires between facing ``sout_`` and ``sin_`` pins, since the pins line
up track for track, so a placement keep-out covers each channel and the strip
below and between the tiles and the band. The placed top logic is 425 um2 in
the west end, 6,306 um2 in the band and 1,037 um2 in the east end (run
``place-8e``), well inside each region.

The specification's goal for the strip's die area, at most 163,000 um2, was
set at RTL freeze on the strip of that time, 903.312 x 177.12 um =
159,995 um2, with about 2% left for the depth of the band. At this width the
goal allowed a height of at most 180.45 um. The strip of release 1.1 is
31.1 um shorter with the narrower tiles, and its area lies 4% inside the
goal.

North band
----------

The band is 43.2 um deep, from the tile's north edge at y = 136.08 um to the
die edge. The macros stand 0.096 um above the tile and are 33.6 um tall, and
the 9.504 um of rows above them hold the clock spine, its taps and the band's
east-west wiring. The flow sets the band to 42.48 um above the gap and rounds
the die height up to the 2.16 um grid.

The depth is set by the top's global route. Over a macro M6 is the only
horizontal layer, so the band's east-west wiring crowds into M6 over the
macros and into the rows above them. With a band of 40.32 um (die height
177.12 um) the global route overflowed over the last macro of position 7 and
over the window macros, in 18 gcells one track over after repair and in 20 to
947 gcells in the earlier tries. Two more rows (2.16 um), and M6 at its full
capacity in the global router, gave 0 overflowing gcells and 0 router
violations (run ``route-lane-3``).

The gap of 0.096 um is two M4 tracks. It keeps the M4 wire to each macro's
lowest pin clear of the tile's blockage. With the macros standing on the
tile's edge, those pins gave 33 M4 spacing markers and 14 bent M4 wires (run
``signoff-1``). The gap holds one M6 track, and a wire on it reaches into the
tile's blockage, so a routing obstruction keeps M6 out of the gap. The tile's
north pins rise through it on M5.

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
Tile   north  455   M5     1,971            every 2nd track, 2.5 tracks clear
                                            of every M5 supply pair
Lane   west   396   M4     3,645            every 9th track, ``clk`` at the
                                            spine's height
Lane   east   190   M4     3,645            every 19th track
=====  =====  ====  =====  ===============  =====================================

The long edges of the strip carry no signal pins.

Clocking
--------

``clk`` enters the west edge at y = 176.028 um and runs east on a spine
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

The static drop of 3% a rail is shared as 0.5% inside the tile and 2.5% at
the top, since the two add. At 0.63 V the shares are 3.15 mV and 15.75 mV.
Each grid is sized from the current that it carries, taken at 0.63 V. Sign-off
solves the grids at the 0.7 V of the typical corner and states the drop as a
share of 0.7 V, so it sees about a tenth less current than is assumed here.

=====  ===========================================  ===========================================
Layer  Tile                                         Top
=====  ===========================================  ===========================================
M1-M2  rails, 0.018 um                              rails, 0.018 um
M5     0.12 um pairs, 2.7 um pitch                  0.12 um pairs, 5.4 um pitch in the rows,
                                                    2.7 um pitch over each macro in line
                                                    with the tile's pairs
M6     0.288 um pairs, 8.64 um pitch, and one       0.288 um pairs, 8.64 um pitch in the rows
       more pair on the north edge row (pins,       and over each macro
       17 a rail)
M7                                                  0.544 um pairs, 10.8 um pitch with one
                                                    pair over each tile's middle, 4.18 um
                                                    pitch over each macro
M8                                                  2.0 um straps, 1.0 um apart, 8.64 um pitch
                                                    over the tile's M6 pin pairs, the first
                                                    pair narrower
M9                                                  1.784 um straps, 5.568 um pitch (18 a tile
                                                    pitch), VDD over each tile's middle
=====  ===========================================  ===========================================

Tile grid
~~~~~~~~~

The grid was sized for release 1.0, whose tile drew 41.1 mW (run
``signoff-1``), about 65 mA a rail, which enters
over the 17 M6 pin shapes of each rail, about 3.8 mA a pin. Each M5 strap
collects the current of a column 2.7 um wide between two M6 straps 8.64 um
apart, about 0.12 mA, so it carries 0.06 mA each way over 4.32 um of 0.12 um
wire (17 ohm). Evenly loaded, that is a drop of 0.06 mA x 17 ohm / 2 = 0.5 mV,
well inside the 3.15 mV share, and the 2.7 um pitch keeps every cell within
1.35 um of an M5 strap.

The first sign-off of the tile had M5 pairs at 5.4 um and read 0.52% on VDD
and 0.89% on VSS (run ``signoff-1``). Both hot spots were local, a clock
buffer near the south edge and a register on the north edge row, 3.8 um past
the last M6 strap of the pitch, where north pins cut M5 straps short of the
top rail. The extra M6 pair covers the north edge row, and the north pins keep
2.5 tracks clear of every M5 pair, so that every strap reaches the top rail.

Top grid
~~~~~~~~

The top's grid was sized for the 451 mW of release 1.0 (run ``signoff-1``),
about 716 mA a rail:

- the eight tiles, 8 x 65 mA = 522 mA,
- the 32 macros, about 4 mA each and 141 mA in all,
- the rest of the top's logic, about 52 mA.

Sign-off takes each macro's power from its Liberty and the workload. The
least of the 32 macros counts with 2.544 mW (run ``signoff-1``), above the
2 mW that the grid must carry.

Over the tile row the tile's M6 pin pairs set the grid. The M8 straps run over
them at the same pitch, with the gap between the two straps centred between
the VSS and the VDD pin, so that each pin reaches its M8 strap through a short
piece of an M7 strap. The first pair would reach below the die and is laid
narrower. The M7 pairs stand at 10.8 um with one pair over each tile's middle,
so every tile position sees the same M7 crossings, about nine on each pin. The
M9 pitch is the tile pitch (100.224 um) divided by 18, so every tile position
also sees the same M9 straps, and a VDD strap stands over each tile's middle.

The macros stand so that their M4 supply pins cross M5 straps. Each macro has
its own grid inside its halo, with M5 in line with the tile's M5 pairs, M6,
and M7 at 4.18 um (two pairs on the 8.36 um macro) up to M8. Its M5 straps
continue the tile's, which the tile's north pins keep clear of, so that no pin
rises into the end of a strap. Because each macro grid stays inside its
macro, no crossing with the rows' straps gets two via arrays. M8 and M9 cover
the band as well as the tile row.

The bumps form a checkerboard on M9. There are eight rows at an eighth of the
die height (22.41 um), VDD and VSS rows alternating, so each rail has a row
every 44.82 um. In a row there is one bump every six M9 pitches (33.408 um),
which is three bumps a tile pitch, with the VDD bumps over the tiles' middles
and the VSS bumps half a bump pitch off. Each 16 um pad covers three straps of
its own rail and is given to sign-off as nine points, on those three straps at
its centre row and 6 um above and below. ``scripts/bumps.py`` writes the
pattern into ``[power]`` of ``signoff/npml_lane.toml`` from the final DEF, and
``make checks`` runs it with ``--check`` to hold the configuration to the DEF.

The pattern and the M9 width follow from an estimate of the drop on M9, which
carries the current from the bump rows along the strip's height:

- VDD has 100 bumps and VSS 104, so a bump supplies about 7 mA.
- Between two rows of one rail an M9 strap runs at most 22.4 um from a bump.
  The longest run is at the south edge, where the lowest VSS row, at
  y = 33.6 um, feeds the tile's VSS pins down to y = 2.16 um over 31.5 um.
- That run carries the four lowest VSS pins over a third of the tile's width,
  4 x 3.8 mA / 3 = 5.1 mA. At about 0.4 ohm a square, as sign-off takes M9,
  the three 1.888 um straps under the pad have 0.071 ohm/um together. Summed
  over the stretches between the pins, the drop at the farthest pin is 6.7 mV. The
figures are those of release 1.0's strip, whose M9 straps were 1.888 um wide
at a 5.784 um pitch. Release 1.1 draws less current through straps 5.5%
narrower.

That is 43% of the 15.75 mV share, on the three straps under the pad alone.
The M8 straps share the current among all six straps of a rail within the
bump pitch, and M8, M7 and the vias add little, because M8 lies directly over
the pins. This is an estimate made before sign-off, and sign-off is the
measure.

Measured drop
~~~~~~~~~~~~~

=====  ====  ==================  ===================  ====================
Level  Rail  signoff-1           Release 1.0          Release 1.1
                                 (signoff-tile-2,     (signoff-5)
                                 signoff-2)
=====  ====  ==================  ===================  ====================
Tile   VDD   0.52%, 3.65 mV      0.288%, 2.02 mV      0.297%, 2.08 mV
Tile   VSS   0.89%, 6.21 mV      0.283%, 1.98 mV      0.265%, 1.86 mV
Top    VDD   15.5%               0.91%, 6.40 mV       0.971%, 6.80 mV
Top    VSS   25.6%               1.14%, 8.00 mV       1.032%, 7.23 mV
=====  ====  ==================  ===================  ====================

In release 1.1 the tile's worst VDD point is a clock buffer at (67.5, 93.2)
um, and 2.08 mV is 0.33% of 0.63 V. In release 1.0 it was a clock buffer at
(86.6, 125.6) um. At ``signoff-1`` the top's grid had no M8 or M9 over the
band, so the band's macros drew their current over M7 alone. A trial of the
same grid style on the earlier layout, before the band grew, read 0.86% on
VDD and 0.75% on VSS.

The top's figures count each tile with the power of its own sign-off run,
37.2 mW in release 1.1 (411 mW in all) and 41.2 mW in release 1.0 (452 mW).
In release 1.1 the worst VDD point is a buffer in the band at (464.8, 170.9)
um, and the worst VSS point is the supply of ``u_tile3``, which sign-off
feeds at the tile's middle. In release 1.0 they were a clock tap buffer in
the band and the supply of ``u_tile5``. Both leave more than half of the
top's share. An earlier partial run (``signoff-lane-2``) found no tile's
current and read 0.906% and 0.832% over the band and the ends alone. The
current top (``signoff-7``) reads 1.043% (7.30 mV, at a clock buffer of the
band under tap 1) on VDD and 1.032% (7.23 mV, at ``u_tile3``) on VSS. The
drop maps ``runs/npml_lane_drop_VDD.png`` and
``runs/npml_lane_drop_VSS.png`` (``make drop-maps``) are those of
``signoff-7``. No map of ``signoff-1`` exists, since its voltage files were
not kept.

12-engine derivative
--------------------

The derivative builds the same RTL at 12 engines a tile (``npml12_tile`` and
``npml12_lane``). Its strip keeps the band, the ends, the channels, the pin
scheme and the macro positions of release 1.1, in shares of the tile width,
and only the outline and the clock below differ. Figures are those of run
``route-12e``, the flow's own routed layouts, unless a sign-off run is named.

Sizes
~~~~~

=========================  =====  ==========  ===============
Unit                       Count  Cells each  Area each (um2)
=========================  =====  ==========  ===============
``npml_engine``            12     5,781       776.5
``npml_window_reader``     1      2,447       286.7
``npml_window_writer``     1      1,651       256.0
``npml_survivor_writer``   1      1,342       197.0
``npml_stream_reg``        1      882         147.9
``npml_tile_schedule``     1      238         33.4
``npml_tile`` (glue)       1      35          5.0
=========================  =====  ==========  ===============

A tile synthesizes to 75,967 cells and 10,243.4 um2, 12,216 of them
registers. The engine is the same as at 8 engines. The window writer
stages one word a block instead of three and shrinks, while the window
reader and survivor writer grow with their per-engine ports. The top
synthesizes to 26,235 cells and 4,519.3 um2 of its own.

Tile outline
~~~~~~~~~~~~

The outline is scaled from the 8-engine tile's ratio of outline to
synthesized area, 12,345 against 7,339.7 um2 (1.682), which puts the 8-engine
tile at 67.7% when placed. At 12 engines that gives 17,228 um2. The height is
then chosen so that the strip stays near 5:1 with the same band (42.48 um and
its gap), ends (25.92 and 54.0 um) and channels (9.504 um). A strip width of
146.448 + 8w um over a height of h + 42.576 um at 5:1, with w h = 17,228 um2,
gives h = 159.5 um and w = 108.0 um. Both are rounded to the 2.16 um grid step
of the rows and straps.

=========================  ======================  ======================
Item                       8 engines               12 engines
=========================  ======================  ======================
Tile                       90.72 x 136.08 um       108.0 x 159.84 um
Tile area                  12,345 um2              17,263 um2 (goal 18,100)
Placed utilization         67.7%                   67%
Routed utilization         71%                     69%
Strip                      872.2 x 179.3 um        1,010.4 x 203.0 um
Strip area                 156,369 um2             205,161 um2 (goal 214,000)
Aspect                     4.87:1                  4.98:1
=========================  ======================  ======================

The west and east edges carry the 449 feedthrough pins at a pitch of 7
tracks instead of 6, each on its partner's track. The north edge keeps the
shares of release 1.1 for the window, survivor and traceback pins. The top
M6 strap pair of the tile's grid moves to 159.072 um.

Engines
~~~~~~~

The twelve engines are placed by the timing-driven global placement, not in
fences. Each engine talks to the window reader and the survivor writer only
through registers at both ends, one row of 64 bits every 8 cycles each way,
and its one-cycle paths (the recursion and the candidate select) lie inside
it. The window reader and survivor writer sit under their macros along the
north edge, at about (51, 119) and (64, 144) um, and the placer arranges the
engines in three columns below and beside them (centres near x = 18, 50 and
87 um), the farthest about 120 um from the reader. Eight in ten of an
engine's cells lie within 30 to 35 um in x. The rows to and from the far
engines have a whole cycle from register to register, so fences would buy no
slack there and would take area from the repair and the clock tree. The
placed tile meets the clock with 15.1 ps to spare under ideal clocks, and its
worst paths lie inside engines (branch metrics into the recursion of
``g_engine[11]``).

Clock
~~~~~

The strip is 138 um longer than at 8 engines, so the feed and the branches
of the spine grow, and the tile's tree reaches further. A first pass with
release 1.1's spine, its double-width wires and 160 um feed pitch, and the
tile's clock pin at 0.92 of its width, put the tile's pins 41 ps later at
global route than at 8 engines, and its latest register at 667 ps against
593 ps. The means were then taken in the plan's order:

* The spine's wires are 0.16 um wide on M6 and M7, the first wide width of
  the width table, in place of double width. The feed's repeaters stand
  200 um apart, three of them instead of four.
* The tile's clock pin moves to 0.70 of the tile width, between the
  survivor and traceback pins and 21.6 um from the tap over the tile's
  middle. At 0.435, west of the survivor pins, its trunk overflowed one gcell
  of the window pins' M5 escapes at global route.

No aspect change was needed. The tile's tree then reaches its latest register
219 ps after its pin at SS in the flow's estimate, against 224 ps with the pin
at 0.92. Flat timing of the routed levels on the flow's own extraction, at SS
in mode ``func``, splits the insertion at the latest sink as follows. The
12-engine column is the top before the register gates' span rule below
(run ``route-12e``), whose latest sink is a tile register as at 8 engines.

=================  ==================  ==================
Segment            8 engines (ps)      12 engines (ps)
=================  ==================  ==================
Feed               142.5               130.4
Branches           184.3               188.4
Tap to tile pin    56.7                52.7
Tile tree          199.0               195.7
Insertion          582.5               567.1
Skew, whole domain 36.7                37.7
=================  ==================  ==================

The 8-engine figures are those of release 1.1's layouts rebuilt in this
session, byte-equal to the released ones. On the sign-off command's
extraction of the same layouts (run ``signoff-5``) the split reads 149.3 ps of
feed, 196.1 ps of branches, 56.3 ps from the tap to the tile pin and 199.2 ps
of tile tree, 600.9 ps in all and 18.4 ps more, almost all of it on the two
longest spine wires, into the middle buffer and from it to the second
level.

At the top, each register gate's copies are also held within 60 um, since
one gate of the tracebacks' held words spread its 16 flops over 106 um of the
band and broke the clock slew limit at TT. With that rule (run
``route-12e-span``) the latest sink is a tap return register of the band, at
573.7 ps on the flow's extraction (132.8 ps of feed, 183.8 ps of branches and
257.0 ps of the top's tree), with 42.5 ps of skew and local skews of 5.8 ps
to a neighbour and 19.9 ps to an own macro pin at SS. At FF the insertion is
389.0 ps and the skew 28.2 ps. The derivative is therefore expected near
590 ps in sign-off extraction, against the target of 620 ps and the limit of
650 ps.

Hold buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's hold buffers were counted by the path that each one pads
(``make checks``, ``scripts/hold_classes.tcl``). At 8 engines more than half
of them pad the sample inputs into the input stage, whose flops the top's
tree clocks later than the reference pin of the port budgets, and the rest
pad the scan paths, the tiles' macro ports and the top's own paths. None of
these classes follows the engine count, and the top keeps its cell area
(7,205 against 7,155 um2), so the share was expected to stay near 6.1% at
12 engines, not to rise with fewer top flops: the top loses only 312 flops,
because the traceback holds three blocks' words at 12 engines.

=====================  ==================  ==================  ==================
Class                  8 engines           12, route-12e       12, route-12e-span
=====================  ==================  ==================  ==================
Sample and other ports 2,986, 243.0 um2    3,346, 281.3 um2    2,552, 221.1 um2
Scan                   1,082, 86.3 um2     1,131, 89.0 um2     1,004, 76.7 um2
Tile to macro          667, 63.3 um2       630, 59.8 um2       769, 71.2 um2
Top internal           523, 43.7 um2       311, 24.8 um2       336, 28.4 um2
Top register and tile  19, 1.5 um2         45, 3.7 um2         36, 2.9 um2
All                    5,277, 6.08%        5,463, 6.39%        4,697, 5.60%
=====================  ==================  ==================  ==================

The top's trees are built and evened out as at 8 engines, and evening them
out added fewer hold buffers than there. Hold buffers of the top, counted in
each stage's database:

=============================  ==================  ==================
Stage                          8 engines           12, route-12e-span
=============================  ==================  ==================
After the trees (4_cts)        3,269, 261.6 um2    3,097, 258.0 um2
Trees evened out (4_even)      3,662, 295.9 um2    3,308, 277.7 um2
Repaired on global routes      5,277, 437.9 um2    4,697, 400.4 um2
=============================  ==================  ==================

Before the span rule the share rose to 6.39%, all of it on the sample inputs,
whose input stage sat 53 ps after the reference pin at FF against 46 ps at 8
engines. With the register gates held within 60 um the band's trees are
evened out with less spread, and the share fell to 5.60%, below release
1.1's 6.08%.
