place-12e: first placement of both levels at 12 engines
=======================================================

Both levels were placed at 0.903 ns with scan flops swapped in and stitched,
clock gates in, 5% derates and 27 ps of setup uncertainty, under ideal clocks.
The tile was 112.752 x 170.64 um and the strip 1,048.5 x 211.7 um (4.95:1).

From ``build/tile/reports/legal_wns.txt`` and ``placed_wns.txt`` and the same
files of the lane::

   tile, legal placement    worst slack max -144.34   tns max -1371.18
   tile, after repair       worst slack max 27.21     tns max 0.00   worst slack min -20.83
   lane, legal placement    worst slack max -814.10   tns max -2143.30
   lane, after repair       worst slack max 46.17     tns max 0.00   worst slack min -5.91

=================  ==============  ==============
Level              Before repair   After repair
=================  ==============  ==============
Tile WNS (ps)      -144.3          +27.2
Tile utilization   n/a             64%
Lane WNS (ps)      -814.1          +46.2
Lane utilization   n/a             77%
=================  ==============  ==============

Cause and fix
-------------

The legal placement is timed before any setup repair. Repair on it closed both
levels with the RTL as it was, so no path needed another pipeline stage. Both levels passed
the floorplan and scan check, and the early sign-off run passed the
constraints, exceptions and taps of both.

Not checked
-----------

Hold was not repaired, since the clock tree was not built. The tile's Liberty
view came from the placed tile, so the top's paths into the tiles were timed
against a view without a clock tree.
