chain-order: core chains through the tiles from west to east
============================================================

The first chain order ran each core chain through the top's west registers,
then through ``u_tile0`` to ``u_tile7``, and then through all of the top's
other core registers. Most of those lie in the band above the tiles, so each
chain came back west from the east end of the row. The specification now
puts each top-level core register on its chain just before the nearest tile
east of it, and lets the registers east of ``u_tile7`` end the chains, and
``flow/scan_stitch.tcl`` stitches that way: the top's flops are grouped by the
tile centre east of them, and each group is split into one band per chain by
height and ordered from west to east.

The placed lane of ``place-8e`` was measured both ways, with each chain's
length taken as the Manhattan distance from element to element and across
each tile from its west edge to its east edge:

=====  =====================  ======================  =================  ==================
Chain  Length, first order    Longest hop             Length, now        Longest hop
=====  =====================  ======================  =================  ==================
0      5,187 um               881 um                  4,126 um           161 um
3      4,286 um               818 um                  3,271 um           93 um
7      3,640 um               775 um                  3,162 um           48 um
=====  =====================  ======================  =================  ==================

The longest hop of the first order is the wire from ``u_tile7`` back to the
band above ``u_tile0``, which crosses the whole row. The floorplan check
(``scripts/check_floorplan.tcl``) holds every core chain to passing all eight
tiles from west to east, and it passes on ``place-8e``. Chains 0 to 7 hold
1,219 to 1,228 top-level flops each besides the tiles, and chain 8 holds the
42 ``pclk`` flops.

Not checked
-----------

The first order was not placed again: its lengths above are measured on the
placement made for the present order, so they show the wire that the order
costs and not a placement tuned to it. The scan shift simulation has not been
run.
