synth-8e: synthesis at 8 engines and the new outline
====================================================

With ``ENGINES`` at 8 (W = 3, B = 192, LAT = 248) the tile was synthesized
again at the slow corner.

=========================  =====================  =====================
Unit                       12 engines (cells)     8 engines (cells)
=========================  =====================  =====================
``npml_engine``            12 x 6,315             8 x 6,128
``npml_window_writer``     2,298                  4,998
``npml_window_reader``     2,634                  2,148
``npml_survivor_writer``   1,376                  1,216
``npml_stream_reg``        882                    882
``npml_tile_schedule``     238                    237
``npml_tile`` (glue)       35                     27
Tile                       83,243                 58,532
Registers                  13,176                 9,473
Area (um2)                 11,025.4               7,756.6
=========================  =====================  =====================

The window writer more than doubled, because a block now takes its samples
from three payload words. By the synthesis's estimate of the layout the tile
meets the clock with 6 ps to spare, on a path inside the whitening of an
engine (``u_whiten.p1`` to ``u_whiten.prediction``).

The first synthesis of the top at 8 engines failed: the feeder's tap delay was
sized as TAP_DELAY - LATENCY - 20 stages, which is zero once TAP_DELAY became
LATENCY + 20, and an array of zero size does not elaborate
(``rtl/npml_feeder.sv``, lines 24 and 25). With the delay stages removed from
the feeder, the top synthesized to 34,693 standard cells and 5,401.9 um2
besides its 8 tiles and 32 macros, and meets the clock by the estimate with
3 ps to spare, on the adaptation's gradient.

Outline
-------

From these figures the tile outline became 94.608 x 136.08 um (68% of the
expected placed area, see ``doc/floorplan.rst``) and the strip
903.312 x 177.12 um, down from 112.752 x 170.64 um and 1,048.5 x 211.7 um.

Not checked
-----------

The figures of the synthesis are estimates before placement. The top was
synthesized from the work tree above 888f317, with changes to the feeder and
the control block not yet committed.
