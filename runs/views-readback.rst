views-2: hand-off views read back on the current layouts
========================================================

Each hand-off view of both levels was read once by the tool that takes it,
and the top's timing model was compared at its ports with flat timing of both
levels at SS and FF. The run read ``build/`` directly, with the layouts of runs
``route-tile-2`` and ``route-lane-3`` and the view scripts of commit 8d3c8c9,
but for the truncated-GDS case (see Checks that must fail).
The first read-back, run ``views-readback``, had judged a copy of the layouts
of commit 47f9e3e, when the strip was 177.12 um high and the top had no M8 or
M9 over the band. Its figures are the "before" column below.

::

   make views-check

The layouts in ``build/`` were rebuilt after this run, with the same final
slacks, and the logs under ``build/handoff/logs`` describe the files as they
were read.

Constraint views
----------------

``flow/view_sdc.tcl`` wrote the four SDC views from each level's routed
database and SPEF, in the same form as in ``views-readback``:

=========================  =====  ============  ===========
File                       Lines  Input delays  Clocks
=========================  =====  ============  ===========
``npml_tile_func.sdc``     3,501  1,162         clk
``npml_tile_shift.sdc``    3,501  1,162         clk
``npml_lane_func.sdc``     1,356  884           clk, pclk
``npml_lane_shift.sdc``    1,356  884           clk, pclk
=========================  =====  ============  ===========

Each file begins with comments that name its source, give the reference pin
of the port delays, say that the inputs have no driving cell, and mark the
macro budgets and derates as estimates.

Read-back
---------

``scripts/read_views.tcl`` ran in the layout tool, one level a run, and
``scripts/read_gds.py`` in KLayout. Both levels passed:

::

   LEF build/tile_route/views/npml_tile.lef
     class BLOCK, 94.608 x 136.08 um, as the DEF's die
     1353 signal pins, 2 supply pins (VDD, VSS)
     signal pins by edge: west 449, east 449, north 455, south 0, inside 0
   LEF build/lane_route/views/npml_lane.lef
     class BLOCK, 903.312 x 179.28 um, as the DEF's die
     586 signal pins, 2 supply pins (VDD, VSS)
     signal pins by edge: west 396, east 190, north 0, south 0, inside 0
     blockages on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   Verilog build/lane_route/6_final.v: 586 ports, 177513 instances, as the abstract
   Mode func: build/lane_route/views/npml_lane_func.sdc
     SPEF build/lane_route/6_final.spef, 516 of 63752 drivers unannotated
     no warning on reading, no unconstrained endpoint
     24 inputs drive nothing: paddr[0] paddr[1] pwdata[10] ... pwdata[31]
     SS: worst setup slack 101.42 ps, worst hold slack 31.03 ps
     FF: worst setup slack 290.17 ps, worst hold slack 8.55 ps
   read-back of npml_lane: PASS
   GDS build/lane_route/6_final.gds
     top cell npml_lane, 481 cells, 0.00025 um per unit
     npml_tile placed 8 times, with its own layout
     cells without layout: fakeregfile_128x64
     metals M1 to M9 drawn, none above
   GDS read-back of npml_lane: PASS

=================================  ======================  ======================
Check                              Tile                    Top
=================================  ======================  ======================
LEF size against the DEF's die     equal                   equal
LEF pins against the netlist       1,353 equal             586 equal
Blockages                          M1 to M6                M1 to M9
Liberty SS, FF, TT                 1,353 pins, 581 setup,  586 pins, 420 setup,
                                   581 hold, 1,542 clock   419 hold, 264 clock
                                   to output arcs          to output arcs
Pins without an arc                none                    32
SDC with netlist and SPEF          no warning, no          no warning, no
                                   unconstrained endpoint  unconstrained endpoint
                                   in either mode          in either mode
Netlist instances                  113,486                 177,513
Drivers without parasitics         49 of 67,420            516 of 63,752
GDS                                ``npml_tile``, 220      ``npml_lane``, 481
                                   cells, M1 to M6         cells, 8 tiles, M1 to
                                                           M9
=================================  ======================  ======================

The 32 pins of the top without an arc are the 24 unused APB inputs and the
eight read data bits that are zero in every register, as before. The slacks
below are on the layout's SPEF with each corner's Liberty, so they differ from
sign-off's, which extracts its parasitics anew. The tile's worst hold at FF,
+1.2 ps at ``u_schedule/tile_slot[2]``, is +6.9 ps in sign-off (run
``signoff-tile-2``).

==================================  =====================  =====================
Figure                              views-readback         views-2
==================================  =====================  =====================
Top LEF and die                     903.312 x 177.12 um    903.312 x 179.28 um
Top netlist instances               171,311                177,513
Top drivers without parasitics      527 of 63,117          516 of 63,752
Top GDS cells                       497                    481
Tile worst setup, SS, ``func``      +19.3 ps               +14.7 ps
Tile worst hold, FF                 +3.8 ps                +1.2 ps
Top worst setup, SS, ``func``       +90.9 ps               +101.4 ps
Top worst hold, FF                  +11.6 ps               +8.6 ps (pclk),
                                                           +12.2 ps (clk)
==================================  =====================  =====================

The abstract of the top now holds VDD and VSS shapes on M1, M2 and M6 to M9,
the M9 straps included, where the earlier abstract had none on M9. This was
read from the LEF and is not judged by the read-back, which counts the supply
pins only.

Checks that must fail
---------------------

The LEF cut after 43 lines (``tests/cases/read_views_truncated.lef``) failed
as it must, with ``read-back of npml_tile: FAIL (read_lef
build/handoff/bad_lef/tile_route/views/npml_tile.lef: ...)``.

The truncated GDS also failed, but not the one that ``flow/views.mk`` of
8d3c8c9 makes. The log shows that the run read a 300-byte file
``tests/cases/read_gds_truncated.gds``, which is not in the repository::

   GDS read-back of npml_tile: FAIL (cannot read tests/cases/read_gds_truncated.gds:
   Unexpected end-of-file (position=300, record number=21, cell=npml_tile), in file: ...)

The committed rule cuts the first 300 bytes of the tile's GDS into
``build/handoff/truncated.gds``, and that file does not exist, so the
committed case has not run yet. The case of a folder without
``npml_tile_shift.sdc``, which ``views-readback`` tried by hand, is not part
of ``make views-read`` and was not repeated.

Model against flat timing
-------------------------

``scripts/model_vs_flat.tcl`` timed the same port surroundings on the top's
Liberty model and on both levels' netlists with their SPEF, with 20 ps input
slew, 5 fF loads, port delays of zero and the 5% derate of cell and net
delays on both sides. At SS::

   Group         Check                    Ports     Model      Flat Difference  Largest at one port
   in_sample     setup time                 384    -193.6    -193.6       -0.0  -0.0 (in_sample[349])
   out_decision  clock to output, late       96     875.0     874.6        0.4  0.6 (out_decision[42])
   out_decision  clock to output, early      96     675.7     676.2       -0.5  -0.8 (out_decision[91])
   APB inputs    setup time                  23     679.4     679.4       -0.0  3.8 (penable)
   APB inputs    hold time                   23     222.1     222.1        0.0  9.2 (penable)
   APB outputs   clock to output, early      26     520.1     520.7       -0.5  -0.5 (pslverr)
   largest difference at one port: 9.2 ps

================================  ===========  ===========  ===========  ===========
Ports, figure (model less flat,   SS, group    SS, one      FF, group    FF, one
ps)                                            port                      port
================================  ===========  ===========  ===========  ===========
``in_sample`` setup               -0.0         -0.0         -0.0         -0.0
``in_sample`` hold                -0.0         0.0          0.0          0.0
``in_valid`` setup                -0.0         -0.0         -0.0         -0.0
``in_valid`` hold                 -0.0         -0.0         -0.0         -0.0
``out_decision`` late             +0.4         +0.6         +0.2         +0.3
``out_decision`` early            -0.5         -0.8         -0.5         -0.9
``out_valid`` late                +0.4         +0.4         +0.3         +0.3
``out_valid`` early               -0.4         -0.4         -0.5         -0.5
APB inputs setup                  -0.0         +3.8         -0.0         -1.7
APB inputs hold                   0.0          +9.2         0.0          +5.0
APB outputs late                  0.0          +0.4         0.0          +0.4
APB outputs early                 -0.5         -0.5         -0.2         -0.2
================================  ===========  ===========  ===========  ===========

Each group's binding figure now agrees with flat timing within 0.5 ps. In
``views-readback`` the APB setup time was 4.6 ps above flat timing at SS and
2.1 ps at FF. At single ports the model is pessimistic at ``penable`` (hold
+9.2 ps at SS, +5.0 ps at FF, setup +3.8 ps at SS), as it was before (9.4 and
5.1 ps). The setup time of ``paddr[2]`` at FF is 1.7 ps optimistic. The cause
of these was not traced.

Not checked
-----------

- The views that the release run builds at commit 0300074. ``make signoff``
  runs ``make views-check`` on them.
- The committed truncated-GDS case, as above.
- The comparison without the derate was not repeated. In ``views-readback``
  it put the model's clock-to-output 42 ps short of flat timing at SS and
  27 ps at FF on the late side.
- The comparison ran in mode ``func`` at SS and FF only, with one input slew
  and one load, and compared the top only, not the tile's model.
- OpenSTA alone did not read the SDC views in this run. In
  ``views-readback`` it left the tiles' 1,024 macro read-data inputs
  unconstrained in ``npml_lane_shift.sdc``, because it passes no clock edge
  through a clock gate whose test enable is held at 1.
- The SPEF view is the layout's one extraction. Sign-off's parasitics of each
  corner are not a hand-off view and were not read.
- Yosys did not read the Liberty views, and no tool compared the LEF pins
  with the GDS beyond the outline.
- The top's Liberty views begin with a comment that marks them as estimates,
  written by the view step of 8d3c8c9. The read-back does not look for it,
  and the tile's Liberty views carry no such comment.
