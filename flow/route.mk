TILE_ROUTE = build/tile_route
ROUTE_COMMON = flow/settings.tcl flow/corners.tcl flow/npml_tile.sdc $(ROUTE_HOOKS)
PYTHON_EXE ?= python3

.PHONY: cts-tile route-tile finish-tile views-tile-route

# tile: clock tree, routing and finishing
cts-tile: $(TILE_ROUTE)/4_cts.odb
route-tile: $(TILE_ROUTE)/5_2_route.odb
finish-tile: $(TILE_ROUTE)/6_final.def $(TILE_ROUTE)/6_final.gds
views-tile-route: $(TILE_ROUTE)/views/npml_tile_ss.lib $(TILE_ROUTE)/views/npml_tile_ff.lib $(TILE_ROUTE)/views/npml_tile_tt.lib

$(TILE_ROUTE)/3_placed.odb: build/tile/3_placed.def
	mkdir -p $(@D)
	cp build/tile/3_placed.odb $@

$(TILE_ROUTE)/4_cts.odb: $(TILE_ROUTE)/3_placed.odb flow/tile_cts.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_cts.tcl,$(TILE_ROUTE)/4_cts.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(TILE_ROUTE)/5_2_route.odb: $(TILE_ROUTE)/4_cts.odb flow/tile_route.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_route.tcl,$(TILE_ROUTE)/5_route.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(TILE_ROUTE)/6_final.def: $(TILE_ROUTE)/5_2_route.odb flow/tile_finish.tcl $(ROUTE_COMMON)
	$(call layout,flow/tile_finish.tcl,$(TILE_ROUTE)/6_finish.log,ROUTE_HOOKS=$(ROUTE_HOOKS))

$(TILE_ROUTE)/6_final.gds: $(TILE_ROUTE)/6_final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@ > $(TILE_ROUTE)/6_gds.log 2>&1

# one corner a session, or every view takes the slow clock-to-output
$(TILE_ROUTE)/views/npml_tile_ss.lib: $(TILE_ROUTE)/6_final.def flow/tile_final_views.tcl
	$(call layout,flow/tile_final_views.tcl,$(TILE_ROUTE)/views_ss.log,CORNERS=SS)

$(TILE_ROUTE)/views/npml_tile_ff.lib: $(TILE_ROUTE)/6_final.def flow/tile_final_views.tcl
	$(call layout,flow/tile_final_views.tcl,$(TILE_ROUTE)/views_ff.log,CORNERS=FF)

$(TILE_ROUTE)/views/npml_tile_tt.lib: $(TILE_ROUTE)/6_final.def flow/tile_final_views.tcl
	$(call layout,flow/tile_final_views.tcl,$(TILE_ROUTE)/views_tt.log,CORNERS=TT)
