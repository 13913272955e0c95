include = "signoff/npml_lane.limits.toml"
design = "designs/npml_lane.json"

[files]
synth = "build/synth/npml_lane/npml_lane.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/fakeregfile_128x64.sv"]

[[macro]]
name = "npml_tile"
lef = "build/tile/views/npml_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/npml_tile_ss.lib", typical = "build/tile/views/npml_tile_tt.lib", fast = "build/tile/views/npml_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/npml_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/npml_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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

# bumps on M9 along the north band, one for each rail every 50 um
[power]
mode = "func"
sources.VDD = [["M9", 10.8, 190.8], ["M9", 60.8, 190.8], ["M9", 110.8, 190.8], ["M9", 160.8, 190.8], ["M9", 210.8, 190.8], ["M9", 260.8, 190.8], ["M9", 310.8, 190.8], ["M9", 360.8, 190.8], ["M9", 410.8, 190.8], ["M9", 460.8, 190.8], ["M9", 510.8, 190.8], ["M9", 560.8, 190.8], ["M9", 610.8, 190.8], ["M9", 660.8, 190.8], ["M9", 710.8, 190.8], ["M9", 760.8, 190.8], ["M9", 810.8, 190.8], ["M9", 860.8, 190.8], ["M9", 910.8, 190.8], ["M9", 960.8, 190.8], ["M9", 1010.8, 190.8]]
sources.VSS = [["M9", 13.4, 190.8], ["M9", 63.4, 190.8], ["M9", 113.4, 190.8], ["M9", 163.4, 190.8], ["M9", 213.4, 190.8], ["M9", 263.4, 190.8], ["M9", 313.4, 190.8], ["M9", 363.4, 190.8], ["M9", 413.4, 190.8], ["M9", 463.4, 190.8], ["M9", 513.4, 190.8], ["M9", 563.4, 190.8], ["M9", 613.4, 190.8], ["M9", 663.4, 190.8], ["M9", 713.4, 190.8], ["M9", 763.4, 190.8], ["M9", 813.4, 190.8], ["M9", 863.4, 190.8], ["M9", 913.4, 190.8], ["M9", 963.4, 190.8], ["M9", 1013.4, 190.8]]
