route-tile: first full pass of the tile
=======================================

The 8-engine tile of ``place-8e`` was taken through the clock tree, repair at
SS and FF, global and detailed routing on M2 to M6, fill, GDS and its views
(commit 6f49a6a). The tree uses SLVT buffers with the clock wires priced on
M5 and a skew limit of 20 ps. The constraints are read again after the tree,
so the port budgets count from the mean register arrival.

The first sign-off of the routed tile failed ``electrical:port_buffers``: 133
ports (``swin*_rdata``, some ``scan_out``) met logic with no buffer. The clock
stage now starts with ``buffer_ports`` on RVT buffers, so that they spend no
SLVT share.

=========================  ==========  ==========  ==========
Figure                     SS          FF          TT
=========================  ==========  ==========  ==========
Setup WNS / TNS (ps)       +15.0 / 0   +109.6 / 0  +78.7 / 0
Hold WNS / TNS (ps)        +30.6 / 0   +10.4 / 0   +20.3 / 0
Mean clock insertion (ps)  176         121         139
=========================  ==========  ==========  ==========

Sign-off on the final DEF, ``--only slack,electrical,routing,antenna,placement,macros,grid``::

   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  routing      6 of 6 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 259 s
   PASS  slack        30 of 30 items passed, 260 s
   figures: cell_area_um2=8963.1 setup_slack_ns=0.014968 hold_slack_ns=0.010391

A separate ``--only clocks`` run passed 10 of 10 items: 8.5 ps of skew, port
registers within 3.5 ps of the mean, 28 ps clock slew at TT. Global routing
had no overflow. The router's checker found no violation. The tile holds
64,160 placed cells at 70.7% utilization, with 2,636 hold buffers (2.4% of
cell area) and 16.5% SLVT cells. All 449 feedthrough pin pairs line up in the
routed LEF.

Not run: DRC, LVS, power, IR drop and the whole sign-off. The hold margin at
FF is 10.4 ps, and flat timing of the top has yet to confirm it.
