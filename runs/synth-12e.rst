synth-12e: first synthesis at 12 engines
========================================

The tile was synthesized at ``ENGINES`` = 12 against the slow corner with all
three threshold flavours, hierarchy kept by unit so that each unit could be
counted.

=========================  =====  ==========  ===============
Unit                       Count  Cells each  Area each (um2)
=========================  =====  ==========  ===============
``npml_engine``            12     6,315       835.0
``npml_window_reader``     1      2,634       299.9
``npml_window_writer``     1      2,298       321.2
``npml_survivor_writer``   1      1,376       198.6
``npml_stream_reg``        1      882         147.9
``npml_tile_schedule``     1      238         33.4
``npml_tile`` (glue)       1      35          5.0
Tile                       1      83,243      11,025.4
=========================  =====  ==========  ===============

The tile held 13,176 registers. By the synthesis's own estimate of the layout
the clock was met with 1 ps to spare, and the latest path ran from the held
tap set into the branch metric terms of an engine (``tools/logs.rst``).

Cause and decision
------------------

An engine came out at 6,315 cells, inside the 5,000 to 6,500 that the design
review had counted bottom up (R10) and far above the 2,500 that a lane of
310,000 cells allows at 12 engines. Eight tiles of 83,243 cells and a top of
about 35,000 give about 700,000 cells. ``ENGINES`` was set to 8, the supported
value nearest the planned size (run ``synth-8e``).

Not checked
-----------

The 12-engine lane was not synthesized flat, and no equivalence proof was run
on these netlists.
