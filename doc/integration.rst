Integration notes
=================

``npml_lane`` is delivered as a hardened block for chip integration, one
instance per receive lane. It lies in the strip between the two neighbouring
lanes, with its die-edge short edge towards the lane's FFE and its core short
edge towards the lane's PCS. The long edges carry no signal pins, so
neighbouring lanes can abut it.

Hand-off views
--------------

=========  =================================================  ====================================
View       Content                                            File under ``build/``
=========  =================================================  ====================================
GDS        top and tile layout, merged with the kit's cells   ``lane_route/6_final.gds``,
                                                              ``tile_route/6_final.gds``
Netlist    routed Verilog of the top and of the tile          ``lane_route/6_final.v``,
                                                              ``tile_route/6_final.v``
LEF        abstract of the top for the chip, and of the tile  ``lane_route/views/npml_lane.lef``,
                                                              ``tile_route/views/npml_tile.lef``
Liberty    timing models at SS, TT and FF of both levels      ``lane_route/views/npml_lane_*.lib``,
                                                              ``tile_route/views/npml_tile_*.lib``
SPEF       extracted parasitics of each level                 ``lane_route/6_final.spef``,
                                                              ``tile_route/6_final.spef``
SDC        constraints of each level, modes ``func`` and      ``flow/npml_lane.sdc``,
           ``shift`` by ``SIGNOFF_MODE``                      ``flow/npml_tile.sdc``
=========  =================================================  ====================================

``make views`` builds them from the committed files. Each Liberty view is
written in a session with its corner alone and without a driving cell on the
inputs. Views that rest on the SRAM macro's typical-only Liberty are estimates
at the slow and fast corners. The SRAM macro has no layout in the kit, so the
GDS holds none for its 32 instances, and the top's layout was made against a
copy of its abstract whose supply rails clear the pins (see the floorplan's
Layout views).

Connection
----------

- ``clk`` comes from the lane CDR. It enters beside the samples, and the
  block's tree starts at that pin. The insertion delay from the pin to the
  registers is budgeted at 600 ps, and the chip's tree must balance it
  against the FFE's launch and the PCS's capture.
- ``in_sample`` and ``in_valid`` come from the abutting FFE. The block
  expects them 360 ps after the clock at its pin at the latest.
- ``out_decision`` and ``out_valid`` go to the abutting PCS and are valid
  405 ps before the next edge at the latest.
- ``rst_n`` is the CDR's reset and ``presetn`` the control bus reset. Both are
  asynchronous and may be asserted with their clocks stopped. Their minimum
  lengths are given in the specification.
- The APB port runs on ``pclk`` at up to 100 MHz, with 5 ns of budget each
  way.
- ``scan_en`` is held low in functional operation. In scan shift both clocks
  run at 100 MHz. Chains 0 to 7 run on ``clk`` from the die-edge end to the
  core end, and chain 8 on ``pclk``.

Power
-----

The block's grid ends on M9, where the chip's bumps feed it along the north
band at most 50 um apart on each rail. The block uses 2.5% of the 3% static
drop budget of the lane and its tiles 0.5%.

Software
--------

After reset, software writes ALPHA for the lane's target and STEP for the
adaptation speed, and clears FREEZE. It can read the predictor taps at any
time from TAPS. A write completes once the core has taken it, and an access
to a core-backed register while the core is in reset ends with ``pslverr``.
