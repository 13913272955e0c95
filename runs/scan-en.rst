scan-en: scan enable left free in the flow
==========================================

With ``scan_en`` held at 0 in the flow's constraints, the shift paths are
never timed, so their hold is never repaired, and the chain hop between tiles
fails at the fast corner in shift mode (design review R15). The fix is in
``flow/npml_tile.sdc`` and ``flow/npml_lane.sdc``: the flow runs them with no
mode, which leaves ``scan_en`` free and cuts only its setup paths, while the
sign-off modes hold it at 0 (``func``) or 1 (``shift``) by case analysis.

The placed databases of ``place-8e`` were timed both ways with ideal clocks
(``report_check_types -min_delay -violators``):

=====  =============  =========  ==========  ==============
Level  ``scan_en``    Hold WNS   Hold TNS    Hold violators
=====  =============  =========  ==========  ==============
Tile   free (flow)    -20.8 ps   -6,756 ps   399
Tile   held at 0      -20.8 ps   -6,756 ps   399
Lane   free (flow)    -5.6 ps    -907 ps     212
Lane   held at 0      -5.6 ps    -907 ps     212
=====  =============  =========  ==========  ==============

Under ideal clocks a flop's own clock-to-output covers the hold of the next
scan input, so the two settings agree, and every miss is on a data input port
(the stream registers of the tile, held to a minimum delay of -10 ps, and the
input stage of the top). The shift paths become hold-critical only once the
clock trees give neighbouring flops different arrivals, so the difference
shows at the clock-tree stage, where the flow repairs hold at both corners.
Placement gives ``scan_en`` a buffer tree of nine levels and more in the tile.

Not checked
-----------

No clock tree has been built at either level, so shift hold at the fast corner
and the hold-buffer share in shift mode are still to be measured. The scan
shift simulation through every chain has not been run on these netlists.
