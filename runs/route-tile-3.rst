route-tile-3: the tile with register clock gates
================================================

The tile was built again from the RTL with its load-enable registers behind
clock gates (commits 328407a and f749471), through synthesis, floorplan,
placement, the clock tree, routing, the ECO stage and views, at 4 threads.
The figures below are from that build. At 921bdb0 the staged rows and tap
sets became packed arrays, which renames their registers, and the tile was
built once more at 10 threads with the same scripts: 0 overflow, 0 router
violations, +8.1 ps setup and +3.5 ps hold in the flow's own timer, and
+14.0 ps setup at SS and +5.7 ps hold at FF in sign-off (run ``signoff-4``).

Outline
-------

Without hold muxes the tile synthesized to 53,228 cells and 7,339.7 um2
(58,532 and 7,756.6 in release 1.0). Placed in the release 1.0 outline
(94.608 x 136.08 um) it filled 64.9% of the core, more than a point below the
plan's 68%, so the outline was derived again. At 90.72 um wide the placed
tile fills 67.7%, against 67.5% in release 1.0.

The narrower core overflowed the global routes after repair. The hot gcells
lay in the tile's middle, one vertical track over, where 1,098 of the 1,148
cells in a 13 x 35 um window belong to the window writer's staged rows.

==============================  =======================  ===========================
Try                             Overflowing gcells       Global route after repair
==============================  =======================  ===========================
90.72 um (``route-tile-3a``)    3                        stopped
90.72 um, density 0.70          6                        stopped
(``route-tile-3b``)
91.152 um (``route-tile-3c``)   1                        stopped
either width, placement         as without (the placer   stopped
looking at routes               saw its estimate within
                                target)
90.72 um, a site of padding     0                        setup +0.9 ps, hold -2.0 ps
beside each window writer cell
==============================  =======================  ===========================

The padding was kept. The one hold miss left at global route was the port
path from ``tile_id[0]`` to ``u_schedule/tile_slot[2]``, where a second hold
buffer cost setup that repair could not win back. The route script now lets
hold misses of up to 5 ps go on to the ECO stage, which mended it on the
extracted wires.

==========  ================  ================  ================
Stage       Setup (ps)        Hold (ps)         Note
==========  ================  ================  ================
4_cts       +10.0             +2.4              estimate
5_1         +0.9              -2.0              global routes
5_3 before  +9.3              -1.7              extracted
5_3 after   +1.5              +10.9             ECO
6_final     +2.0              +10.8             flow's own timer
==========  ================  ================  ================

The router left no violation. The routed tile holds 59,152 cells (taps,
fillers and decaps aside) and 8,650 um2, 71% of the core.

Register gates
--------------

Before the tree, the 73 gates of the RTL were copied to 147, none with more
than 24 flops, each copy at the middle of its flops. The tree builder then
sized them. Loads and delays at SS and FF on the extracted wires:

==================  =====  ===========  ===========  ===========  ===========
Gate cell           Gates  Flops, mean  Load (fF)    Delay SS     Delay FF
                           (most)       SS           mean (most)  mean (most)
==================  =====  ===========  ===========  ===========  ===========
ICGx2 (SLVT)        9      3.2 (5)      1.96         20.0 (22.1)  11.7 (12.7)
ICGx3 (SLVT)        23     5.4 (7)      3.30         23.4 (25.2)  13.8 (14.8)
ICGx4 (SLVT)        1      6 (6)        5.17         26.9         16.1
ICGx5 (SLVT)        114    22.4 (24)    15.79        36.6 (40.8)  21.2 (23.0)
==================  =====  ===========  ===========  ===========  ===========

The tree balanced the gated flops against the free ones. Clock arrival at the
flops (ps, late, on the extracted wires):

======  ======  ======  =====  =====  =====
Corner  Flops   Kind    Least  Mean   Most
======  ======  ======  =====  =====  =====
SS      2,715   gated   170.8  183.2  191.2
SS      6,758   free    175.3  183.3  190.3
FF      2,715   gated   114.7  122.4  130.0
FF      6,758   free    119.0  124.6  130.8
======  ======  ======  =====  =====  =====

Worst setup paths at SS
-----------------------

By launching register, on the extracted wires of the flow's timer:

======  =========  ==================================================================
Launch  Slack      Path
======  =========  ==================================================================
port    +4.2       ``tile_id[0]`` to ``u_schedule/tile_slot[2]``
free    +16.7      ``g_engine[4].u_engine/u_acs.pick[13]`` to ``u_acs.metric[26]``
gated   +20.7      ``g_engine[5].u_engine/sample_erased`` to
                   ``u_whiten.prediction[17]``
======  =========  ==================================================================

The engine's one-cycle candidate path from the survivor terms and taps does
not come among the worst: the gated flops launch no later than the free ones.
