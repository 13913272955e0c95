place-8e: placement at 8 engines
================================

Both levels were placed at 0.903 ns on the new outline, with scan flops,
clock gates, 5% derates and 27 ps of setup uncertainty, under ideal clocks.
Three runs followed one another.

=================  ========  ========  =========  =========================================
Run                Tile WNS  Lane WNS  Lane hold  Change
=================  ========  ========  =========  =========================================
place-8e-first     +24.1 ps  +58.7 ps  -5.3 ps    new outline and strip
place-8e-spine     +24.1 ps  +32.8 ps  -5.5 ps    M7 spine corridor, ``clk`` pin in it
place-8e           +23.0 ps  +60.4 ps  -5.6 ps    stitch cleanup at both levels
=================  ========  ========  =========  =========================================

Worst paths
-----------

From ``build/tile/reports/placed_paths.txt`` and the lane's::

   Startpoint: g_engine[3].u_engine/u_acs.pick[0]$_DFF_P_
   Endpoint: g_engine[3].u_engine/u_acs.metric[8]$_DFF_P_
                                 22.9   slack (MET)
   Startpoint: u_adaptation.p1[2]$_DFFE_PP_
   Endpoint: u_adaptation.predict1[16]$_DFF_P_
                                 60.4   slack (MET)

The tile's worst paths are the engines' add-compare-select recursion (the
previous decision's pick into the new path metric) and the candidate path
from the stored branch-metric ranges into the same metric. Both are one cycle
by construction, and they meet with 23 to 30 ps. The top's worst paths all lie
in the adaptation at the east end. The spine run's worst path at the top ran
from ``u_control_core.alpha`` into the adaptation's alpha products, at
+32.8 ps; the runs before and after it put the adaptation's cells differently
and met those paths with more slack, so the spread of the top's figure is
placement noise inside the east end and not an effect of the corridor.

The placement at the top adds about 18,000 cells to its 34,693 synthesized
cells, nearly all of them buffers: on the long buses between the tiles, the
macros and the band, and behind the tie cells of the macros' write masks
(about 2,100).

Stitch cleanup
--------------

A trial of the sign-off structure and crossing checks on ``place-8e-spine``
failed at the top with 9 nets whose drivers could fight, ``scan_out[0]`` to
``scan_out[8]``, and with a crossing from ``u_tile7.scan_out`` into the
``pclk`` register ``u_control.read_low``. Writing the netlist had also renamed
the nets ``scan_out[k]`` at both levels.

The cause was the net that the RTL's tied or passed-through scan output had
left with the port's name. Stitching moved each port onto the last flop's net,
and the old net kept the name ``scan_out[k]`` and its old driver, so a reader
of the DEF took it for the port's net. Placement had also buffered that old
net towards the east edge before the chains existed, and those buffers were
left driving nothing. ``flow/scan_stitch.tcl`` now removes ties and buffers
that drive nothing and gives each port's net the port's name. After it the
structure and crossing checks pass at both levels (with the lane's
``[[crossing]]`` and ``[[allow]]`` entries), and the netlists are written
without renaming.

Checks
------

On ``place-8e`` at both levels: the stage check (constraints that match,
no unconstrained endpoint, every port delay, macros legal, both supplies
joined, setup slack) passes; the early sign-off run passes its constraint,
exception and tap checks; the floorplan check passes (tile utilization 67.5%,
strip 5.10:1); SLVT share is 15.7% in the tile and 3.5% at the top; the hold
buffers are 0.01% of the cell area; 449 of 449 feedthrough pairs are aligned;
and the placed netlists are proved equal to the RTL at the tile and, with the
tiles as boxes, at the top.

Not checked
-----------

No clock tree, routing or extraction, so hold, skew, insertion, overflow and
router DRC are not yet measured. The tile's views for the top come from the
placed tile without a tree. The spine's trunk is not drawn yet: only its
corridor is reserved. Static drop, power and the macros' power were not run.
