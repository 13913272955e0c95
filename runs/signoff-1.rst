signoff-1: first whole sign-off of both levels
==============================================

The sign-off command ran every check once on the routed tile of
``route-tile`` and the routed top of ``route-lane`` (commits 4fc8fb4 for the
tile, a5f60f4 for the top's layout), tile first. Both runs were recorded with
``--record`` into ``runs/signoff.csv``.

Tile
----

::

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.52186 % (at most 0.5), 3.65 mV at clkbuf_4_0__f_clk (63.234, 14.85)
           fail drop/VSS: 0.88714 % (at most 0.5), 6.21 mV at u_window_writer/swin0_waddr[2]$_DFFE_PP_ (18.387, 136.08)
   SIGNOFF OPEN npml_tile (not signed off): 25 passed; open: ir

Every check but the static drop passes, among them DRC, LVS, gate-level
simulation, mutants and both modes' slack at every corner. The drop is
computed over the tile's 16 M6 pin shapes on each rail as ideal supplies. The
hot spots lie at the outline, the VSS one on the north edge row whose nearest
M6 strap ends 3.8 um below the edge. Denser M5 straps and an M6 strap at the
edge are the next attempt. The tile's power is 41.1 mW.

Top
---

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   FAIL  equiv        5 of 6 items passed
           fail macros: 64 of 9328 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 33 in .../routing/violations.txt: _11385_ and inst:u_tile7 at 767.618 136.104 um, ...
   FAIL  drc          3 of 5 items passed
           fail rule/M4.AUX.3: 14 of 'M4 may not bend' at (92.18, 136.08) in npml_lane, ...
           fail rule/V6.S.1-2-3: 24 of 'Min. spacing between V6 : 45nm' at (394.77, 140.90) in npml_lane, ...
   FAIL  ir           0 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL npml_lane (not signed off): 23 passed; failed: equiv, rtl, routing, ir, drc; open: levels

The top's timing passes at every corner in both modes (setup +100.7 ps, hold
+11.5 ps), as do its clocks, electrical limits, crossings, LVS, gate-level
simulation, bench, coverage and mutants. The failures group into four causes,
each listed in ``signoff/pending``:

- The scan stitch threads the top's chains through the top's flops between
  tiles, so the 64 tile inputs ``u_tile*/scan_in`` differ from synthesis and
  RTL. ``[[inserted]]`` takes ports of the top alone (``u_tile*/scan_in*``
  was refused: "matches no port of the final netlist"), so this is a fault of
  the command for this design. The rtl check then leaves 116 registers of the
  adaptation undecided. ``make eq-lane`` proves the routed top equal to the
  RTL with the chains rewired.
- Each macro stands directly on the tile's north edge, so the wire to its
  lowest pin runs at the tile's blockage: 33 spacing markers and 14 bent M4
  wires, one or two at each macro.
- One supply via array at x = 394.8 um, where the band's macro grid ends across
  an M7 strap of the top's grid, holds two arrays side by side (24 markers).
- Static drop. With the first bump list, which put every bump in the band at
  y = 156.6 um, the VDD points lay on no strap, because the M9 straps end at
  the last M8 strap (y = 137.3 um), and VSS dropped 36%. The bumps now form a
  regular pattern of 50 um in three rows over the tile row, each as three
  points along its strap. The band above y = 138 um still has no M8 or M9,
  and its macros draw over M7 alone, so the drop is 15.5% on VDD and 25.6% on
  VSS at survivor macros in the band (``--only ir`` on the same layout).

Each macro counts with 2.544 mW or more in the top's power (least of 32,
``make macro-power``), against the 2 mW that the drop must assume.

A try, ``route-lane-gap``, raised the macros one row off the tile edge and
halved the M8 pitch so that a strap pair crosses the band. Global routing then
overflowed in 39 gcells over the band and the flow stopped before detailed
routing, so the committed flow keeps the earlier layout. The next try takes
the M8 pitch alone, and a gap that keeps the band's rows.

Flat timing on sign-off's parasitics
------------------------------------

``make flat-timing`` read sign-off's final netlists and its extracted SPEF of
each corner, every tile copy by ``read_spef -path``:

=================  ============  ============  ============  ============
Class (ps)         Setup SS      Hold SS       Setup FF      Hold FF
=================  ============  ============  ============  ============
tile to tile       +349.7        +136.0        +575.4        +48.3
tile to macro      +286.8        +70.3         +537.8        +23.9
macro to tile      +499.3        +148.4        +581.1        +127.1
tile to top        +328.6        +67.9         +580.7        +40.2
top to tile        +140.4        +125.4        +412.1        +38.2
rest               +26.7         +30.6         +280.9        +11.5
=================  ============  ============  ============  ============

Every tile-to-tile and tile-to-macro path meets setup and hold at both
corners in both modes. Skew over the 85,644 sinks of the core domain is
44.2 ps at SS and 43.4 ps at FF, and the largest insertion 635.3 ps at SS,
against 120 ps and 650 ps. Between neighbouring tiles the local skew is
13.4 ps at worst. Between a tile and its own macros it reaches 32.4 ps at
``u_tile0`` and 30.8 ps at ``u_tile4`` at FF, against 30 ps. The hold of
those paths still holds 23.9 ps.

Not run here: the own checks beyond those named above were run through their
make targets on the same layouts (scan shift, four-state, floorplan, SLVT
share, hold-buffer area, pin alignment), not through ``make signoff``, which
would rebuild both levels first.
