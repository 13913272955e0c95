TILE_ROUTE = $(BUILD)/tile_route
ROUTE_COMMON = flow/settings.tcl flow/liberty.tcl flow/corners.tcl flow/npml_tile.sdc $(ROUTE_HOOKS)
PYTHON_EXE ?= python3

.PHONY: cts-tile route-tile finish-tile views-tile-route

# tile: clock tree, routing and finishing
cts-tile: $(TILE_ROUTE)/4_cts.odb
route-tile: $(TILE_ROUTE)/5_2_route.odb
finish-tile: $(TILE_ROUTE)/6_final.def $(TILE_ROUTE)/6_final.gds
views-tile-route: $(TILE_ROUTE)/views/npml_tile_ss.lib $(TILE_ROUTE)/views/npml_tile_ff.lib $(TILE_ROUTE)/views/npml_tile_tt.lib

$(TILE_ROUTE)/3_placed.odb: $(BUILD)/tile/3_placed.def
	mkdir -p $(@D)
	cp $(BUILD)/tile/3_placed.odb $@

$(TILE_ROUTE)/4_cts.odb: $(TILE_ROUTE)/3_placed.odb flow/tile_cts.tcl flow/clock_gates.tcl flow/queries.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_cts.tcl,$(TILE_ROUTE)/4_cts.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(TILE_ROUTE)/5_2_route.odb: $(TILE_ROUTE)/4_cts.odb flow/tile_route.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_route.tcl,$(TILE_ROUTE)/5_route.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

# last misses mended on the routed tile, timed on its extracted wires
$(TILE_ROUTE)/5_2_route.spef: $(TILE_ROUTE)/5_2_route.odb flow/tile_extract.tcl
	$(call layout,flow/tile_extract.tcl,$(TILE_ROUTE)/5_2_extract.log)

$(TILE_ROUTE)/5_3_eco.odb: $(TILE_ROUTE)/5_2_route.spef flow/tile_eco.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_eco.tcl,$(TILE_ROUTE)/5_3_eco.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(TILE_ROUTE)/6_final.def: $(TILE_ROUTE)/5_3_eco.odb flow/tile_finish.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_finish.tcl,$(TILE_ROUTE)/6_finish.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(TILE_ROUTE)/6_final.gds: $(TILE_ROUTE)/6_final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@ > $(TILE_ROUTE)/6_gds.log 2>&1

# one corner a session, or every view takes the slow clock-to-output
$(TILE_ROUTE)/views/npml_tile_ss.lib: $(TILE_ROUTE)/6_final.def flow/tile_final_views.tcl
	$(call layout,flow/tile_final_views.tcl,$(TILE_ROUTE)/views_ss.log,CORNERS=SS)

$(TILE_ROUTE)/views/npml_tile.lef: $(TILE_ROUTE)/views/npml_tile_ss.lib ;

$(TILE_ROUTE)/views/npml_tile_ff.lib: $(TILE_ROUTE)/6_final.def flow/tile_final_views.tcl
	$(call layout,flow/tile_final_views.tcl,$(TILE_ROUTE)/views_ff.log,CORNERS=FF)

$(TILE_ROUTE)/views/npml_tile_tt.lib: $(TILE_ROUTE)/6_final.def flow/tile_final_views.tcl
	$(call layout,flow/tile_final_views.tcl,$(TILE_ROUTE)/views_tt.log,CORNERS=TT)

# top: clock spine and trees, routing, finishing and the hand-off views
LANE_ROUTE = $(BUILD)/lane_route
LANE_ROUTE_COMMON = flow/settings.tcl flow/corners.tcl flow/npml_lane.sdc $(ROUTE_HOOKS) $(TILE_ROUTE)/views/npml_tile_ss.lib $(TILE_ROUTE)/views/npml_tile_ff.lib

.PHONY: cts-lane route-lane finish-lane views-lane

cts-lane: $(LANE_ROUTE)/4_cts.odb
route-lane: $(LANE_ROUTE)/5_2_route.odb
finish-lane: $(LANE_ROUTE)/6_final.def $(LANE_ROUTE)/6_final.gds
views-lane: $(LANE_ROUTE)/views/npml_lane_ss.lib $(LANE_ROUTE)/views/npml_lane_ff.lib $(LANE_ROUTE)/views/npml_lane_tt.lib

$(LANE_ROUTE)/3_placed.odb: $(BUILD)/lane/3_placed.def
	mkdir -p $(@D)
	cp $(BUILD)/lane/3_placed.odb $@

$(LANE_ROUTE)/4_cts.odb: $(LANE_ROUTE)/3_placed.odb flow/lane_cts.tcl flow/lane_spine_report.tcl flow/queries.tcl flow/clock_gates.tcl $(LANE_ROUTE_COMMON)
	$(call layout,flow/lane_cts.tcl,$(LANE_ROUTE)/4_cts.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(LANE_ROUTE)/4_even.odb: $(LANE_ROUTE)/4_cts.odb flow/lane_tree_even.tcl $(LANE_ROUTE_COMMON)
	$(call layout,flow/lane_tree_even.tcl,$(LANE_ROUTE)/4_even.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(LANE_ROUTE)/5_2_route.odb: $(LANE_ROUTE)/4_even.odb flow/lane_route.tcl $(LANE_ROUTE_COMMON)
	$(call layout,flow/lane_route.tcl,$(LANE_ROUTE)/5_route.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(LANE_ROUTE)/6_final.def: $(LANE_ROUTE)/5_2_route.odb flow/lane_finish.tcl $(LANE_ROUTE_COMMON)
	$(call layout,flow/lane_finish.tcl,$(LANE_ROUTE)/6_finish.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(LANE_ROUTE)/6_final.odb $(LANE_ROUTE)/6_final.v $(LANE_ROUTE)/6_final.spef: $(LANE_ROUTE)/6_final.def ;

# the tiles' layout goes in whole; the macro model has no layout of its own
$(LANE_ROUTE)/6_final.gds: $(LANE_ROUTE)/6_final.def $(TILE_ROUTE)/6_final.gds $(TILE_ROUTE)/views/npml_tile.lef flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@ --lef $(BUILD)/lane/fakeregfile_128x64.lef \
	  --lef $(TILE_ROUTE)/views/npml_tile.lef --gds $(TILE_ROUTE)/6_final.gds --allow-empty 'fakeregfile_128x64' > $(LANE_ROUTE)/6_gds.log 2>&1

# one corner a session, or every view takes the slow clock-to-output
$(LANE_ROUTE)/views/npml_lane_ss.lib: $(LANE_ROUTE)/6_final.def flow/lane_final_views.tcl
	$(call layout,flow/lane_final_views.tcl,$(LANE_ROUTE)/views_ss.log,CORNERS=SS)

$(LANE_ROUTE)/views/npml_lane.lef: $(LANE_ROUTE)/views/npml_lane_ss.lib ;

$(LANE_ROUTE)/views/npml_lane_ff.lib: $(LANE_ROUTE)/6_final.def flow/lane_final_views.tcl
	$(call layout,flow/lane_final_views.tcl,$(LANE_ROUTE)/views_ff.log,CORNERS=FF)

$(LANE_ROUTE)/views/npml_lane_tt.lib: $(LANE_ROUTE)/6_final.def flow/lane_final_views.tcl
	$(call layout,flow/lane_final_views.tcl,$(LANE_ROUTE)/views_tt.log,CORNERS=TT)
