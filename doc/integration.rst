Integration notes
=================

``npml_lane`` is the noise-predictive maximum-likelihood detector of one 112G
PAM4 receive lane, delivered as a hardened block with one instance per lane.
It is a strip that lies between the two neighbouring lanes, with its die-edge
short edge towards the lane's FFE and its core short edge towards the lane's
PCS. Eight copies of the hardened tile ``npml_tile`` (90.72 x 136.08 um) sit
in one row inside it, under a band of 32 SRAM macros. The tile comes inside
the top's views, and the chip places only ``npml_lane``.

The block is not signed off until the release sign-off passes at both levels,
and the README gives its outcome. Measured figures name the run in ``runs/``
that they come from.

Configurations
--------------

The same RTL is built in two configurations, which differ only in the number
of engines a tile.

=============  =======  ===========  ============  ==================  =====================
Configuration  Engines  Latency      Tile          Strip               Sign-off levels
=============  =======  ===========  ============  ==================  =====================
released       8        248 cycles   90.72 x       872.208 x 179.28    ``npml_tile``,
                                     136.08 um     um                  ``npml_lane``
derivative     12       152 cycles   108.0 x       1,010.448 x 203.04  ``npml12_tile``,
                                     159.84 um     um                  ``npml12_lane``
=============  =======  ===========  ============  ==================  =====================

Only the derivative meets the PCS's latency budget of 196 cycles. A chip
takes one configuration, and that configuration's views are released as one
set, the top's and the tile's from the same commit and build. The two sets
share module names, ports and pin order but not outline, pin positions,
clock figures, timing models or bumps, so views of the two must never be
mixed. ``make views`` builds the released set under ``build/`` and ``make
npml12-views`` the derivative's under ``build/npml12/``. The sections below
give the released configuration, and the section 12-engine configuration
gives every figure of the derivative that differs.

Outline
-------

==============================  ==================================================
Item                            Value
==============================  ==================================================
Outline                         872.208 x 179.28 um, 156,370 um2 (4.87:1)
Orientation                     R0, die-edge end (west) towards the FFE, core end
                                (east) towards the PCS
Long edges (north, south)       no signal pins, abut the neighbouring lanes
Layers used                     M2 to M7 for signals, M1 to M9 for the supply grid
Blockage in the abstract        M1 to M9 over the whole outline
==============================  ==================================================

No chip wire may cross the block, since its abstract blocks all metals
(run ``signoff-7``).

Pins
----

All signal pins sit on M4 on the short edges, spread evenly over the 3,645
tracks of the edge.

=====  =====  ====  ==========  =========================================================
Edge   Layer  Pins  Pitch       Ports
=====  =====  ====  ==========  =========================================================
West   M4     396   9 tracks    ``clk`` (at y = 176.028 um), ``rst_n``, ``in_sample``,
                                ``in_valid``, ``scan_in``
East   M4     190   19 tracks   ``out_decision``, ``out_valid``, ``pclk``, ``presetn``,
                                the APB ports, ``scan_en``, ``scan_out``
=====  =====  ====  ==========  =========================================================

The ports and registers are specified in the interface document. Of the APB
inputs, ``paddr[1:0]`` and ``pwdata[31:10]`` drive nothing, because the
register map ignores them. The read data bits ``prdata[31]``, ``prdata[29]``,
``prdata[28]``, ``prdata[15:12]`` and ``prdata[10]`` are zero in every
register, so the timing model has no arc to them.

Clocks
------

=========  =========================  ====================================
Clock      Period                     Source
=========  =========================  ====================================
``clk``    903 ps (``func``),         lane CDR, 53.125 GBd / 48
           10 ns (``shift``)
``pclk``   10 ns                      control bus, asynchronous to ``clk``
=========  =========================  ====================================

The block was closed with a clock uncertainty of 27 ps for setup and 8 ps for
hold on both clocks, and with 5% on-chip variation on cell and net delays.
Every crossing between ``clk`` and ``pclk`` lies inside the block and goes
through its synchronizers.

Each clock has a tree inside the block, rooted at its pin. ``clk`` runs east
on a spine along the top of the macro band, with one tap over the middle of
each tile, and each tap clocks that tile and the macros and band registers
above it. ``pclk`` has a separate tree at the east end, and the timing model
gives its insertion as clock tree path arcs. Inside both levels the
registers that keep their value between loads are clocked through register
clock gates, which stand among their flops as leaf drivers of the tree. Flat
timing of both levels on sign-off parasitics gives these figures for ``clk``
(run ``signoff-7``). Each sink counts at the mean of its early and late
arrival, and the largest insertion is a late arrival.

===============================  ==============  ==============  =====
Figure (ps)                      SS              FF              Limit
===============================  ==============  ==============  =====
Earliest sink                    521.1           376.4
Tile registers, mean per tile    535.9 to 545.5  388.9 to 395.8
Latest sink                      556.1           402.3
Largest insertion                592.0           429.8           650
Skew over 85,644 sinks           35.1            26.0            120
Local skew, tile to neighbour    6.7             4.6             30
Local skew, tile to its macros   16.1            15.3            30
===============================  ==============  ==============  =====

The chip's tree must deliver ``clk`` to the FFE's launching and the PCS's
capturing registers balanced with this insertion, because the port budgets
below count from the clock at the block's registers.

Port budgets
------------

The block is closed against these delays, which the SDC views give in full.
They count from the mean arrival of the clock at the block's registers, and
the SDC views name the register clock pin nearest that arrival as the
reference.

=================================  =====  ========  ========  =========================
Ports                              Clock  Max (ps)  Min (ps)  Meaning
=================================  =====  ========  ========  =========================
``in_sample``, ``in_valid``        clk    360       0         input delay from the FFE
``out_decision``, ``out_valid``    clk    405       0         output delay to the PCS
APB inputs                         pclk   5,000     0         input delay
APB outputs                        pclk   5,000     0         output delay
``scan_in[7:0]``, ``scan_en``      clk    362       0         input delay
``scan_out[7:0]``                  clk    362       0         output delay
``scan_in[8]``, ``scan_out[8]``    pclk   4,000     0         input and output delay
``rst_n``, ``presetn``             none   903                 to the reset synchronizers,
                                                              no hold check
=================================  =====  ========  ========  =========================

In mode ``shift`` every port has 3,000 ps either way at 10 ns.

Seen from the pins, the timing model gives these figures, with 20 ps input
slew, 5 fF load and the 5% derate of cell and net delays (run ``signoff-7``).
A setup time below zero allows data after the edge at the pin. Each figure is
the binding one of its group.

==================  ========================  ========  ========
Ports               Figure                    SS (ps)   FF (ps)
==================  ========================  ========  ========
``in_sample``       setup time                -205.8    -221.7
                    hold time                 369.9     311.4
``in_valid``        setup time                -229.2    -229.9
                    hold time                 361.4     304.3
``out_decision``    clock to output, late     865.1     545.5
                    clock to output, early    696.1     449.7
``out_valid``       clock to output, late     796.0     519.6
                    clock to output, early    694.0     455.7
APB inputs          setup time                548.4     202.9
                    hold time                 180.0     154.1
APB outputs         clock to output, late     707.8     411.8
                    clock to output, early    439.8     274.3
==================  ========================  ========  ========

Each of these, and the figure of every single port, agrees with flat timing
of the block within 0.9 ps at both corners.

Note that the model's setup and hold arcs already hold the block's 5%
derate, while its clock-to-output arcs are underated delays. Time the model
with the chip's derate on cell and net delays and none on checks
(``set_timing_derate`` without ``-cell_check``). Without it, the model's
clock-to-output came out about 5% short of flat timing on the late side
(42 ps at SS and 27 ps at FF in run ``views-readback``, on earlier layouts).

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through
a reset synchronizer inside the block. Every other register has a synchronous
reset, so the clock named below must run for the whole minimum length.

=============  ===============================  =======================================
Reset          Minimum length                   Clears
=============  ===============================  =======================================
``rst_n``      64 cycles of ``clk`` and 40 ns   input stage, feeder, tiles, tracebacks,
                                                decision bus, tap return, adaptation
``presetn``    4 cycles of ``pclk``             control block, whose configuration is
                                                then sent to the core again
=============  ===============================  =======================================

No order is required between the two. When both are asserted together, each
does what it does alone. After ``rst_n`` ends, the word sampled at the sixth
rising edge of ``clk`` after ``rst_n`` is first seen high is slot 0, and
``out_valid`` stays low until that slot's decisions leave 248 cycles later.
Words are erased until the configuration has crossed from ``pclk``, which
takes at most 64 cycles of ``clk`` and 6 cycles of ``pclk`` from slot 0, plus
2 cycles to the next block boundary. While the core is in reset, an APB access
to a core-backed register ends with ``pslverr``. The specification, section
Resets, gives the full behaviour.

Supply
------

The block has one supply, VDD and VSS, at 0.63 V at the slow corner. The
static drop of 3% a rail is shared as 0.5% inside the tile and 2.5% at the
top, since the drops of the two levels add.

============================  ==========  ==============  =====  ================================
Level                         Power (mW)  Current a rail  Share  Static drop
                                          at 0.63 V (mA)
============================  ==========  ==============  =====  ================================
Tile (each of 8)              37.2        59              0.5%   0.297% VDD, 0.265% VSS
Top, with the eight tiles     412.0       654             2.5%   1.043% VDD, 1.032% VSS
and the 32 macros
============================  ==========  ==============  =====  ================================

Power and drop come from sign-off's workload at 0.903 ns (run
``signoff-7``). The eight tiles draw 297.4 mW of the 412.0 mW, and the top's
cells and macros the rest. Each macro counts with at least 2.551 mW. The macro figures rest on the
macro's typical-only Liberty and are estimates. Sign-off solves the drop at
the 0.7 V of the typical corner and states it as a share of 0.7 V.

The top's grid has M7 pairs of 0.544 um at a 10.8 um pitch, M8 straps of
2.0 um at an 8.64 um pitch over the tiles' M6 supply pins (17 a rail in each
tile), and M9 straps of 1.784 um at a 5.568 um pitch, with a VDD strap over
the middle of each tile. The chip's bumps land on the M9 straps. The top's
sign-off feeds the grid from the bump pattern below, which ``make checks``
matched against the final DEF of run ``signoff-7``, so a chip that feeds the block in another pattern must
repeat the top's drop analysis.

==========================  =================================================
Item                        Value
==========================  =================================================
Rows                        8, one every 22.41 um (an eighth of the die
                            height), VDD and VSS alternating, the lowest VDD
                            row at y = 11.205 um
Bumps in a row              one every 33.408 um (six M9 pitches), VDD bumps
                            over the tiles' middles, VSS bumps half a bump
                            pitch off
Count                       100 VDD, 104 VSS
Pad                         16 um, covering three M9 straps of its rail
==========================  =================================================

The list of bumps is ``[power]`` in ``signoff/npml_lane.toml``, where each pad
is given as nine points. ``scripts/bumps.py`` writes it from the top's final
DEF, and ``make checks`` fails when the list and the DEF differ. The
abstract's VDD and VSS pins hold the rails and straps on M1, M2 and M6 to M9,
the M9 straps included (run ``signoff-7``).

Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_en``
must be low in functional operation. Chains stay within one clock, so none
needs a lockup latch. Chains 0 to 7 enter at the west end and pass all eight
tiles from west to east. ASAP7's scan flip-flop has only an inverted output,
so a chain inverts at each flip-flop, and the last column gives whether the
whole chain inverts.

=======  =======  =========  ==============  =======  ========
Chain    Clock    Flops      Of which in     Length   Inverts
                  at top     tiles
=======  =======  =========  ==============  =======  ========
0        clk      1,220      9,472           10,692   no
1        clk      1,224      9,472           10,696   no
2        clk      1,221      9,472           10,693   yes
3        clk      1,228      9,472           10,700   no
4        clk      1,222      9,472           10,694   no
5        clk      1,223      9,472           10,695   yes
6        clk      1,222      9,472           10,694   no
7        clk      1,228      9,480           10,708   no
8        pclk     42         0               42       no
=======  =======  =========  ==============  =======  ========

The figures are those that ``scripts/scan_chains.py`` traces in the routed
netlists of run ``signoff-7``, where ``make scan-shift`` passed through all
nine chains, every gated flop shifting through its gate's test enable.

Views
-----

The views in the table come from ``make views`` at commit a77053f, on the
layouts of run ``signoff-7``, and a release run builds them again from its
release commit. ``make views-check`` reads each view back once in the tool
that takes it and compares the top's timing model with flat timing. It last
ran on the layouts of run ``signoff-7``.

=========  =========================================  ======================================
View       File under ``build/``                      Content
=========  =========================================  ======================================
GDS        ``lane_route/6_final.gds``                 the block, with the tile's layout
                                                      merged; the macros have no layout in
                                                      the kit and stand as empty cells
Netlist    ``lane_route/6_final.v``                   routed Verilog of the top, the tile
                                                      as a cell
           ``tile_route/6_final.v``                   routed Verilog of the tile
LEF        ``lane_route/views/npml_lane.lef``         abstract of the block
Liberty    ``lane_route/views/npml_lane_ss.lib``,     timing model of the block at each
           ``_ff.lib``, ``_tt.lib``                   corner (estimate)
SPEF       ``lane_route/6_final.spef``,               parasitics of each level from the
           ``tile_route/6_final.spef``                layout's extraction
SDC        ``lane_route/views/npml_lane_func.sdc``,   constraints of modes ``func`` and
           ``npml_lane_shift.sdc``                    ``shift``, resolved and standing alone
=========  =========================================  ======================================

The tile's views (``tile_route/views/npml_tile.lef``, its Liberty at each
corner, ``npml_tile_func.sdc`` and ``npml_tile_shift.sdc``) serve the top's
layout and flat timing. The SDC views have no driving cell on the inputs, so
set the chip's drivers before timing with them. In mode ``shift`` the SDC
views hold ``scan_en`` at the scan flops' SE pins and leave it free at the
clock gates, so every gated flop and the macros' read data are clocked and
timed in that mode too. Flat timing
of the whole block reads the top's netlist and SPEF with the tile's netlist
and SPEF on each tile instance.

12-engine configuration
-----------------------

The derivative's views have the same ports, pin order, clocks, modes, resets
and register map as the released set. The figures below are those that
differ. ``prdata[10]`` is no longer constant at 12 engines, because the
identification value carries the engine count, so the read data bits that are
zero in every register are ``prdata[31]``, ``prdata[29]``, ``prdata[28]`` and
``prdata[15:12]``. The first slot's decisions leave 152 cycles after it.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Outline                         1,010.448 x 203.04 um, 205,161 um2 (4.98:1)
Tile                            108.0 x 159.84 um, eight copies in R0
West pins                       396 on M4 at 10 tracks, ``clk`` at y = 199.788 um
East pins                       190 on M4 at 21 tracks
==============================  ==================================================

Flat timing of both levels on sign-off parasitics gives these figures for
``clk`` (run ``signoff-7``). Each sink counts at the mean of its early and
late arrival, and the largest insertion is a late arrival. Every path between
tiles and between a tile and its macros meets setup and hold at both
corners.

===============================  ==============  ==============  =====
Figure (ps)                      SS              FF              Limit
===============================  ==============  ==============  =====
Earliest sink                    536.5           396.3
Tile registers, mean per tile    555.2 to 564.6  409.4 to 417.7
Latest sink                      580.7           424.5
Largest insertion                619.0           453.0           650
Skew over 107,276 sinks          44.1            28.2            120
Local skew, tile to neighbour    6.4             5.0             30
Local skew, tile to its macros   18.0            11.9            30
===============================  ==============  ==============  =====

The timing model gives these figures from the pins, with 20 ps input slew, 5
fF load and the 5% derate of cell and net delays (``make npml12-views-check``
on the layouts of run ``signoff-7``). Each agrees with flat timing of the
block within 0.9 ps at every port.

==================  ========================  ========  ========
Ports               Figure                    SS (ps)   FF (ps)
==================  ========================  ========  ========
``in_sample``       setup time                -179.2    -190.7
                    hold time                 350.0     286.3
``in_valid``        setup time                -214.5    -203.8
                    hold time                 339.3     276.0
``out_decision``    clock to output, late     860.4     533.5
                    clock to output, early    675.9     420.9
``out_valid``       clock to output, late     846.7     517.0
                    clock to output, early    737.6     455.4
APB inputs          setup time                690.5     281.8
                    hold time                 147.8     125.0
APB outputs         clock to output, late     614.9     354.7
                    clock to output, early    398.5     242.3
==================  ========================  ========  ========

A 12-engine tile draws 52.5 mW at the workload, 83 mA a rail at 0.63 V, with
a static drop of 0.265% inside it, and the lane draws 572.9 mW, 909 mA a
rail, with a drop of 1.12% on VDD and 1.32% on VSS against the top's share
of 2.5% (run ``signoff-7``). Each macro counts with at least 3.035 mW. These
are estimates for the same reason as above.

The top's grid has the released set's layers and widths, with M9 straps of
2.264 um at a 6.528 um pitch (18 over each tile pitch of 117.504 um). The
bump pattern has 8 rows, one every 25.38 um with the lowest VDD row at
y = 12.69 um, and a bump every 39.168 um in a row, 100 VDD and 104 VSS in all.
It is ``[power]`` in ``signoff/npml12_lane.toml``, written by ``make
npml12-bumps`` from the derivative's final DEF.

The scan chains keep their order and clocks. ``make npml12-scan-shift``
traced and shifted all nine in the routed netlists of run ``signoff-7``.

=======  =======  =========  ==============  =======  ========
Chain    Clock    Flops      Of which in     Length   Inverts
                  at top     tiles
=======  =======  =========  ==============  =======  ========
0        clk      1,181      12,216          13,397   yes
1        clk      1,186      12,216          13,402   no
2        clk      1,183      12,216          13,399   yes
3        clk      1,186      12,216          13,402   no
4        clk      1,182      12,216          13,398   no
5        clk      1,186      12,216          13,402   no
6        clk      1,183      12,216          13,399   yes
7        clk      1,189      12,216          13,405   yes
8        pclk     42         0               42       no
=======  =======  =========  ==============  =======  ========

The derivative's views are the files of the table in Views under
``build/npml12/`` instead of ``build/``, built by ``make npml12-views``.

Estimates and open items
------------------------

The SRAM macro ``fakeregfile_128x64`` has a typical Liberty only, and the
block times it with a 10% derate at SS and FF. A view whose timing passes
through a macro rests on it and is an estimate. The top's Liberty views say so
in their first line, and the SDC views of both levels in their header
comments for the macro budgets and derates. The macros' power is an estimate
for the same reason.

In run ``signoff-7`` (commit a77053f, in the working checkout) the sign-off
command gave SIGNOFF PASS at both tops, on the tiles that passed in run
``signoff-6``, and every check of the project passed at both
configurations, flat timing at SS and FF in both modes included. The
tightest margins are the 8-engine tile's own hold slack of 5.7 ps at FF, the
12-engine tile's setup slack of 4.3 ps at SS, and the 12-engine insertion of
619.0 ps at SS against 650 ps. At 8 engines the release run of commit 31c7895
rebuilt the same layouts from a clean clone and passed. The 12-engine release
run has not been made.

Releases 1.0 and 1.1, and release 1.2's first candidate b848793, lose a
configuration write that waits behind a pending transfer when a core reset
ends it. Their views carry the fault, and their top-level netlists and
layouts differ from those above.
