route-lane-4: the gated top in the narrower strip
=================================================

The top was built again with its load-enable registers behind 141 clock
gates, against the routed views of the gated tile, in the strip of
872.208 x 179.28 um that the narrower tile gives. Before the tree the 141
gates were copied to 380, none with more than 24 flops.

The first routed top (at 92dc6ea with the tile of baefda9) met every path,
but flat timing on its own extraction failed on local skew: the tree builder
left the macro gates of positions 4 and 7 up to 42.4 ps ahead of their tile at
SS (30.7 ps at position 4), against 30 ps. The taps of those positions also
feed the east end's register gates and their copies, and the tree builder
reported their trees at 39.8 and 53.8 ps of skew while passing its limit.

::

   u_tile4      521.7      -4.0       2.8       7.7      30.7
   u_tile7      518.9       1.4         -      40.0      42.4
   flat timing SS func: FAIL (local skew to own macros at u_tile4 u_tile7 (worst 42.4 ps))

The layout tool's tree repair, called in the session that built the trees,
changed nothing. Run in a stage of its own on the repaired timing
(``flow/lane_tree_even.tcl``), it brought the top's skew from 82.9 to 47.4 ps
(estimate) and the macro gates back to their tiles.

=========================  ===================  ===================
Figure                     First route          This run
=========================  ===================  ===================
Local skew to own macros   42.4 ps SS, 34.8 FF  21.7 ps SS, 25.3 FF
Skew, whole domain (FF)    46.3 ps              36.4 ps
Largest insertion (SS)     575.7 ps             566.9 ps
Setup, flow's timer        +31.1 ps             +106.6 ps
Hold, flow's timer         +12.2 ps             +13.4 ps
Router violations          0                    0
=========================  ===================  ===================

The figures are flat timing on the flow's own extraction. Rebuilt once more
against the tile of 921bdb0, the top met the same way and passed sign-off in
run ``signoff-4``. Hold buffers take 6.08% of the top's cell area against the
limit of 7%, up from 3.07% in release 1.0, since the evened trees are repaired
for hold again.
