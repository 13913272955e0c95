include = "signoff/npml_lane.limits.toml"
design = "designs/npml_lane.json"

[files]
synth = "build/synth/npml_lane/npml_lane.v"
def = "build/lane_route/6_final.def"
gds = "build/lane_route/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/fakeregfile_128x64.sv"]
lef = "build/lane/fakeregfile_128x64.lef"

[[macro]]
name = "npml_tile"
lef = "build/tile_route/views/npml_tile.lef"
gds = "build/tile_route/6_final.gds"
lib = { slow = "build/tile_route/views/npml_tile_ss.lib", typical = "build/tile_route/views/npml_tile_tt.lib", fast = "build/tile_route/views/npml_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/npml_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/npml_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the stitch threads the top's chains through the tiles' scan inputs, which a tile reads only with scan_en high, as the tile's own equivalence shows"

# both resets enter reset synchronizers on each clock that they clear
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into reset_sync wrappers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan shift holds both resets inactive, and the synchronizers are left out of the chains"

# request and acknowledge toggles of the configuration and the tap snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_control.cfg_req", "u_control.snap_req", "u_control_core.cfg_ack", "u_control_core.snap_ack"]
modes = ["func"]
reason = "each toggle enters a sync_2ff wrapper on the other clock and is compared as a level"

# configuration held in the pclk domain while its request is pending
[[crossing]]
scheme = "qualified"
from = ["u_control.cfg_alpha", "u_control.cfg_step", "u_control.cfg_freeze"]
to = ["u_control_core.alpha", "u_control_core.step", "u_control_core.freeze"]
modes = ["func"]
reason = "the core loads the held values only while the synchronized cfg_req differs from cfg_ack"

# tap snapshot held in the core until the control side has read it
[[crossing]]
scheme = "qualified"
from = ["u_control_core.snap_p1", "u_control_core.snap_p2"]
to = ["u_control.read_low", "u_control.read_high"]
modes = ["func"]
reason = "the control side takes the snapshot only once the synchronized snap_ack equals snap_req"

# APB fields that the register map leaves undefined
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "paddr[1:0] is ignored and no register defines pwdata above bit 9, as the interface's Registers section says"

[[allow]]
what = "constant_output"
names = ["prdata[10]", "prdata[12]", "prdata[13]", "prdata[14]", "prdata[15]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "no register defines these read bits at 8 engines, and undefined bits read as zero"

# bumps on M9 in a regular pattern of 50 um on each rail, in three rows over the tile row up to
# the band's edge, where the M9 straps end, each bump a 16 um pad taken as three points along its strap
[power]
mode = "func"
sources.VDD = [["M9", 12.6, 24.6], ["M9", 62.6, 24.6], ["M9", 112.6, 24.6], ["M9", 162.6, 24.6], ["M9", 212.6, 24.6], ["M9", 262.6, 24.6], ["M9", 312.6, 24.6], ["M9", 362.6, 24.6], ["M9", 412.6, 24.6], ["M9", 462.6, 24.6], ["M9", 512.6, 24.6], ["M9", 562.6, 24.6], ["M9", 612.6, 24.6], ["M9", 662.6, 24.6], ["M9", 712.6, 24.6], ["M9", 762.6, 24.6], ["M9", 812.6, 24.6], ["M9", 862.6, 24.6], ["M9", 12.6, 31.6], ["M9", 62.6, 31.6], ["M9", 112.6, 31.6], ["M9", 162.6, 31.6], ["M9", 212.6, 31.6], ["M9", 262.6, 31.6], ["M9", 312.6, 31.6], ["M9", 362.6, 31.6], ["M9", 412.6, 31.6], ["M9", 462.6, 31.6], ["M9", 512.6, 31.6], ["M9", 562.6, 31.6], ["M9", 612.6, 31.6], ["M9", 662.6, 31.6], ["M9", 712.6, 31.6], ["M9", 762.6, 31.6], ["M9", 812.6, 31.6], ["M9", 862.6, 31.6], ["M9", 12.6, 38.6], ["M9", 62.6, 38.6], ["M9", 112.6, 38.6], ["M9", 162.6, 38.6], ["M9", 212.6, 38.6], ["M9", 262.6, 38.6], ["M9", 312.6, 38.6], ["M9", 362.6, 38.6], ["M9", 412.6, 38.6], ["M9", 462.6, 38.6], ["M9", 512.6, 38.6], ["M9", 562.6, 38.6], ["M9", 612.6, 38.6], ["M9", 662.6, 38.6], ["M9", 712.6, 38.6], ["M9", 762.6, 38.6], ["M9", 812.6, 38.6], ["M9", 862.6, 38.6], ["M9", 12.6, 74.6], ["M9", 62.6, 74.6], ["M9", 112.6, 74.6], ["M9", 162.6, 74.6], ["M9", 212.6, 74.6], ["M9", 262.6, 74.6], ["M9", 312.6, 74.6], ["M9", 362.6, 74.6], ["M9", 412.6, 74.6], ["M9", 462.6, 74.6], ["M9", 512.6, 74.6], ["M9", 562.6, 74.6], ["M9", 612.6, 74.6], ["M9", 662.6, 74.6], ["M9", 712.6, 74.6], ["M9", 762.6, 74.6], ["M9", 812.6, 74.6], ["M9", 862.6, 74.6], ["M9", 12.6, 81.6], ["M9", 62.6, 81.6], ["M9", 112.6, 81.6], ["M9", 162.6, 81.6], ["M9", 212.6, 81.6], ["M9", 262.6, 81.6], ["M9", 312.6, 81.6], ["M9", 362.6, 81.6], ["M9", 412.6, 81.6], ["M9", 462.6, 81.6], ["M9", 512.6, 81.6], ["M9", 562.6, 81.6], ["M9", 612.6, 81.6], ["M9", 662.6, 81.6], ["M9", 712.6, 81.6], ["M9", 762.6, 81.6], ["M9", 812.6, 81.6], ["M9", 862.6, 81.6], ["M9", 12.6, 88.6], ["M9", 62.6, 88.6], ["M9", 112.6, 88.6], ["M9", 162.6, 88.6], ["M9", 212.6, 88.6], ["M9", 262.6, 88.6], ["M9", 312.6, 88.6], ["M9", 362.6, 88.6], ["M9", 412.6, 88.6], ["M9", 462.6, 88.6], ["M9", 512.6, 88.6], ["M9", 562.6, 88.6], ["M9", 612.6, 88.6], ["M9", 662.6, 88.6], ["M9", 712.6, 88.6], ["M9", 762.6, 88.6], ["M9", 812.6, 88.6], ["M9", 862.6, 88.6], ["M9", 12.6, 122.6], ["M9", 62.6, 122.6], ["M9", 112.6, 122.6], ["M9", 162.6, 122.6], ["M9", 212.6, 122.6], ["M9", 262.6, 122.6], ["M9", 312.6, 122.6], ["M9", 362.6, 122.6], ["M9", 412.6, 122.6], ["M9", 462.6, 122.6], ["M9", 512.6, 122.6], ["M9", 562.6, 122.6], ["M9", 612.6, 122.6], ["M9", 662.6, 122.6], ["M9", 712.6, 122.6], ["M9", 762.6, 122.6], ["M9", 812.6, 122.6], ["M9", 862.6, 122.6], ["M9", 12.6, 129.6], ["M9", 62.6, 129.6], ["M9", 112.6, 129.6], ["M9", 162.6, 129.6], ["M9", 212.6, 129.6], ["M9", 262.6, 129.6], ["M9", 312.6, 129.6], ["M9", 362.6, 129.6], ["M9", 412.6, 129.6], ["M9", 462.6, 129.6], ["M9", 512.6, 129.6], ["M9", 562.6, 129.6], ["M9", 612.6, 129.6], ["M9", 662.6, 129.6], ["M9", 712.6, 129.6], ["M9", 762.6, 129.6], ["M9", 812.6, 129.6], ["M9", 862.6, 129.6], ["M9", 12.6, 134.6], ["M9", 62.6, 134.6], ["M9", 112.6, 134.6], ["M9", 162.6, 134.6], ["M9", 212.6, 134.6], ["M9", 262.6, 134.6], ["M9", 312.6, 134.6], ["M9", 362.6, 134.6], ["M9", 412.6, 134.6], ["M9", 462.6, 134.6], ["M9", 512.6, 134.6], ["M9", 562.6, 134.6], ["M9", 612.6, 134.6], ["M9", 662.6, 134.6], ["M9", 712.6, 134.6], ["M9", 762.6, 134.6], ["M9", 812.6, 134.6], ["M9", 862.6, 134.6]]
sources.VSS = [["M9", 10.0, 24.6], ["M9", 60.0, 24.6], ["M9", 110.0, 24.6], ["M9", 160.0, 24.6], ["M9", 210.0, 24.6], ["M9", 260.0, 24.6], ["M9", 310.0, 24.6], ["M9", 360.0, 24.6], ["M9", 410.0, 24.6], ["M9", 460.0, 24.6], ["M9", 510.0, 24.6], ["M9", 560.0, 24.6], ["M9", 610.0, 24.6], ["M9", 660.0, 24.6], ["M9", 710.0, 24.6], ["M9", 760.0, 24.6], ["M9", 810.0, 24.6], ["M9", 860.0, 24.6], ["M9", 10.0, 31.6], ["M9", 60.0, 31.6], ["M9", 110.0, 31.6], ["M9", 160.0, 31.6], ["M9", 210.0, 31.6], ["M9", 260.0, 31.6], ["M9", 310.0, 31.6], ["M9", 360.0, 31.6], ["M9", 410.0, 31.6], ["M9", 460.0, 31.6], ["M9", 510.0, 31.6], ["M9", 560.0, 31.6], ["M9", 610.0, 31.6], ["M9", 660.0, 31.6], ["M9", 710.0, 31.6], ["M9", 760.0, 31.6], ["M9", 810.0, 31.6], ["M9", 860.0, 31.6], ["M9", 10.0, 38.6], ["M9", 60.0, 38.6], ["M9", 110.0, 38.6], ["M9", 160.0, 38.6], ["M9", 210.0, 38.6], ["M9", 260.0, 38.6], ["M9", 310.0, 38.6], ["M9", 360.0, 38.6], ["M9", 410.0, 38.6], ["M9", 460.0, 38.6], ["M9", 510.0, 38.6], ["M9", 560.0, 38.6], ["M9", 610.0, 38.6], ["M9", 660.0, 38.6], ["M9", 710.0, 38.6], ["M9", 760.0, 38.6], ["M9", 810.0, 38.6], ["M9", 860.0, 38.6], ["M9", 10.0, 74.6], ["M9", 60.0, 74.6], ["M9", 110.0, 74.6], ["M9", 160.0, 74.6], ["M9", 210.0, 74.6], ["M9", 260.0, 74.6], ["M9", 310.0, 74.6], ["M9", 360.0, 74.6], ["M9", 410.0, 74.6], ["M9", 460.0, 74.6], ["M9", 510.0, 74.6], ["M9", 560.0, 74.6], ["M9", 610.0, 74.6], ["M9", 660.0, 74.6], ["M9", 710.0, 74.6], ["M9", 760.0, 74.6], ["M9", 810.0, 74.6], ["M9", 860.0, 74.6], ["M9", 10.0, 81.6], ["M9", 60.0, 81.6], ["M9", 110.0, 81.6], ["M9", 160.0, 81.6], ["M9", 210.0, 81.6], ["M9", 260.0, 81.6], ["M9", 310.0, 81.6], ["M9", 360.0, 81.6], ["M9", 410.0, 81.6], ["M9", 460.0, 81.6], ["M9", 510.0, 81.6], ["M9", 560.0, 81.6], ["M9", 610.0, 81.6], ["M9", 660.0, 81.6], ["M9", 710.0, 81.6], ["M9", 760.0, 81.6], ["M9", 810.0, 81.6], ["M9", 860.0, 81.6], ["M9", 10.0, 88.6], ["M9", 60.0, 88.6], ["M9", 110.0, 88.6], ["M9", 160.0, 88.6], ["M9", 210.0, 88.6], ["M9", 260.0, 88.6], ["M9", 310.0, 88.6], ["M9", 360.0, 88.6], ["M9", 410.0, 88.6], ["M9", 460.0, 88.6], ["M9", 510.0, 88.6], ["M9", 560.0, 88.6], ["M9", 610.0, 88.6], ["M9", 660.0, 88.6], ["M9", 710.0, 88.6], ["M9", 760.0, 88.6], ["M9", 810.0, 88.6], ["M9", 860.0, 88.6], ["M9", 10.0, 122.6], ["M9", 60.0, 122.6], ["M9", 110.0, 122.6], ["M9", 160.0, 122.6], ["M9", 210.0, 122.6], ["M9", 260.0, 122.6], ["M9", 310.0, 122.6], ["M9", 360.0, 122.6], ["M9", 410.0, 122.6], ["M9", 460.0, 122.6], ["M9", 510.0, 122.6], ["M9", 560.0, 122.6], ["M9", 610.0, 122.6], ["M9", 660.0, 122.6], ["M9", 710.0, 122.6], ["M9", 760.0, 122.6], ["M9", 810.0, 122.6], ["M9", 860.0, 122.6], ["M9", 10.0, 129.6], ["M9", 60.0, 129.6], ["M9", 110.0, 129.6], ["M9", 160.0, 129.6], ["M9", 210.0, 129.6], ["M9", 260.0, 129.6], ["M9", 310.0, 129.6], ["M9", 360.0, 129.6], ["M9", 410.0, 129.6], ["M9", 460.0, 129.6], ["M9", 510.0, 129.6], ["M9", 560.0, 129.6], ["M9", 610.0, 129.6], ["M9", 660.0, 129.6], ["M9", 710.0, 129.6], ["M9", 760.0, 129.6], ["M9", 810.0, 129.6], ["M9", 860.0, 129.6], ["M9", 10.0, 134.6], ["M9", 60.0, 134.6], ["M9", 110.0, 134.6], ["M9", 160.0, 134.6], ["M9", 210.0, 134.6], ["M9", 260.0, 134.6], ["M9", 310.0, 134.6], ["M9", 360.0, 134.6], ["M9", 410.0, 134.6], ["M9", 460.0, 134.6], ["M9", 510.0, 134.6], ["M9", 560.0, 134.6], ["M9", 610.0, 134.6], ["M9", 660.0, 134.6], ["M9", 710.0, 134.6], ["M9", 760.0, 134.6], ["M9", 810.0, 134.6], ["M9", 860.0, 134.6]]
