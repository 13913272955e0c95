read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "npml_lane"} {
  read_lef $::env(BUILD)/lane/fakeregfile_128x64.lef
  read_lef $::env(BUILD)/tile_route/views/npml_tile.lef
}
