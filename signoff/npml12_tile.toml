include = "signoff/npml12_tile.limits.toml"
design = "designs/npml12_tile.json"

[files]
synth = "build/npml12/synth/npml_tile/npml_tile.v"
def = "build/npml12/tile_route/6_final.def"
gds = "build/npml12/tile_route/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/npml_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/npml_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets of the tile, from the 30 ps local skew and the registered stream hop
[[timing.port]]
name = ["sin_*", "scan_in*", "tile_id*"]
modes = ["func"]
input_ns = [-0.010, 0.653]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sout_*", "scan_out*", "tb_*"]
modes = ["func"]
output_ns = [-0.010, 0.653]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sin_*", "scan_in*", "tile_id*"]
modes = ["shift"]
input_ns = [-0.010, 9.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sout_*", "scan_out*", "tb_*"]
modes = ["shift"]
output_ns = [-0.010, 9.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# macro ports, with 50 ps setup and hold at the macro pins
[[timing.port]]
name = ["swin*_rdata*"]
input_ns = [0.166, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["swin*_waddr*", "swin*_wen", "swin*_wdata*", "swin*_raddr*", "swin*_ren", "surv*"]
output_ns = [-0.032, 0.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_en", "clk"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
