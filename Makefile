include tools/tools.mk

RTL ?= rtl/npml_pkg.sv \
       $(filter-out rtl/npml_pkg.sv,$(wildcard rtl/*.sv)) \
       $(filter-out rtl/lib/fakeregfile_128x64.sv,$(wildcard rtl/lib/*.sv))

TILE_UNITS ?= npml_stream_reg npml_tile_schedule npml_window_writer npml_window_reader npml_engine npml_survivor_writer

export FLOW_HOME

COMMON = flow/settings.tcl flow/libraries.tcl flow/lefs.tcl flow/queries.tcl
PLACE = flow/place.tcl flow/scan_stitch.tcl $(COMMON)

.PHONY: synth-tile place-tile views-tile synth-lane place-lane early-tile early-lane check-floorplan checks

# tile
synth-tile: build/synth/npml_tile/npml_tile.v

build/synth/npml_tile/npml_tile.v: $(RTL) flow/npml_tile.sdc tools/synth.tcl
	$(call synthesize,npml_tile,$(@D),flow/npml_tile.sdc,$(TILE_UNITS),,$(MACRO_LIB_SS))

place-tile: build/tile/3_placed.def

build/tile/1_floorplan.odb: build/synth/npml_tile/npml_tile.v flow/tile_floorplan.tcl flow/tile_pins.tcl flow/tile_grid.tcl flow/scan_swap.tcl $(COMMON)
	$(call layout,flow/tile_floorplan.tcl,build/tile/1_floorplan.log)

build/tile/3_placed.def: build/tile/1_floorplan.odb flow/tile_place.tcl $(PLACE)
	$(call layout,flow/tile_place.tcl,build/tile/3_placed.log)

views-tile: build/tile/views/npml_tile_ss.lib build/tile/views/npml_tile_tt.lib build/tile/views/npml_tile_ff.lib

build/tile/views/npml_tile_ss.lib: build/tile/3_placed.def flow/tile_views.tcl
	$(call layout,flow/tile_views.tcl,build/tile/views_ss.log,CORNER=SS)

build/tile/views/npml_tile_tt.lib: build/tile/3_placed.def flow/tile_views.tcl
	$(call layout,flow/tile_views.tcl,build/tile/views_tt.log,CORNER=TT)

build/tile/views/npml_tile_ff.lib: build/tile/3_placed.def flow/tile_views.tcl
	$(call layout,flow/tile_views.tcl,build/tile/views_ff.log,CORNER=FF)

early-tile: build/tile/3_placed.def
	signoff run signoff/npml_tile.toml --early $< > build/tile/early.log 2>&1; tail -1 build/tile/early.log

# top
synth-lane: build/synth/npml_lane/npml_lane.v

build/synth/npml_lane/npml_lane.v: $(RTL) flow/npml_lane.sdc tools/synth.tcl build/tile/views/npml_tile_ss.lib
	$(call synthesize,npml_lane,$(@D),flow/npml_lane.sdc,,npml_tile,$(MACRO_LIB_SS) build/tile/views/npml_tile_ss.lib)

place-lane: build/lane/3_placed.def

build/lane/1_floorplan.odb: build/synth/npml_lane/npml_lane.v flow/lane_floorplan.tcl flow/lane_macros.tcl flow/lane_pins.tcl flow/lane_grid.tcl flow/scan_swap.tcl $(COMMON)
	$(call layout,flow/lane_floorplan.tcl,build/lane/1_floorplan.log)

build/lane/3_placed.def: build/lane/1_floorplan.odb flow/lane_place.tcl $(PLACE)
	$(call layout,flow/lane_place.tcl,build/lane/3_placed.log)

early-lane: build/lane/3_placed.def
	signoff run signoff/npml_lane.toml --early $< > build/lane/early.log 2>&1; tail -1 build/lane/early.log

# own checks
check-floorplan: build/tile/3_placed.def build/lane/3_placed.def
	LEVEL=tile openroad -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=lane openroad -no_splash -exit scripts/check_floorplan.tcl

checks: check-floorplan
	tclsh scripts/slvt_share.tcl build/tile/3_placed.def build/lane/3_placed.def
	tclsh scripts/hold_area.tcl build/tile/3_placed.def build/lane/3_placed.def
	tclsh scripts/pin_alignment.tcl build/tile/views/npml_tile.lef
