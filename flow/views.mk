# constraint views of both levels, the read-back of every view, and the top's model against flat timing
# VIEW_LAYOUTS is the folder that holds tile_route/ and lane_route/.
VIEW_LAYOUTS ?= $(BUILD)
VIEW_MODES = func shift
HANDOFF = $(BUILD)/handoff
PYTHON_EXE ?= python3

VIEW_SDC = $(foreach level,tile lane,$(foreach mode,$(VIEW_MODES),$(VIEW_LAYOUTS)/$(level)_route/views/npml_$(level)_$(mode).sdc))

.PHONY: views-sdc views-read views-model views-model-SS views-model-FF views-check

views-sdc: $(VIEW_SDC)

$(VIEW_LAYOUTS)/tile_route/views/npml_tile_%.sdc: $(VIEW_LAYOUTS)/tile_route/6_final.def flow/view_sdc.tcl flow/npml_tile.sdc
	$(call layout,flow/view_sdc.tcl,$(HANDOFF)/logs/view_sdc_tile_$*.log,LEVEL=tile MODE=$* LAYOUTS=$(VIEW_LAYOUTS)) \
	  || { tail -5 $(HANDOFF)/logs/view_sdc_tile_$*.log; exit 1; }

$(VIEW_LAYOUTS)/lane_route/views/npml_lane_%.sdc: $(VIEW_LAYOUTS)/lane_route/6_final.def flow/view_sdc.tcl flow/npml_lane.sdc \
  $(VIEW_LAYOUTS)/tile_route/views/npml_tile_ss.lib $(VIEW_LAYOUTS)/tile_route/views/npml_tile_ff.lib
	$(call layout,flow/view_sdc.tcl,$(HANDOFF)/logs/view_sdc_lane_$*.log,LEVEL=lane MODE=$* LAYOUTS=$(VIEW_LAYOUTS)) \
	  || { tail -5 $(HANDOFF)/logs/view_sdc_lane_$*.log; exit 1; }

# every view read once by the tool that takes it; a truncated LEF and a truncated GDS must fail
BAD_LEF = $(HANDOFF)/bad_lef
views-read: views-sdc
	$(call layout,scripts/read_views.tcl,$(HANDOFF)/logs/read_views_tile.log,LEVEL=tile LAYOUTS=$(VIEW_LAYOUTS)) \
	  || { tail -1 $(HANDOFF)/logs/read_views_tile.log; exit 1; }
	tail -1 $(HANDOFF)/logs/read_views_tile.log
	$(call layout,scripts/read_views.tcl,$(HANDOFF)/logs/read_views_lane.log,LEVEL=lane LAYOUTS=$(VIEW_LAYOUTS)) \
	  || { tail -1 $(HANDOFF)/logs/read_views_lane.log; exit 1; }
	tail -1 $(HANDOFF)/logs/read_views_lane.log
	$(PYTHON_EXE) scripts/read_gds.py $(VIEW_LAYOUTS)/tile_route/6_final.gds npml_tile --top-metal M6 > $(HANDOFF)/logs/read_gds_tile.log \
	  || { tail -1 $(HANDOFF)/logs/read_gds_tile.log; exit 1; }
	tail -1 $(HANDOFF)/logs/read_gds_tile.log
	$(PYTHON_EXE) scripts/read_gds.py $(VIEW_LAYOUTS)/lane_route/6_final.gds npml_lane --top-metal M9 --cell npml_tile --instances 8 \
	  > $(HANDOFF)/logs/read_gds_lane.log || { tail -1 $(HANDOFF)/logs/read_gds_lane.log; exit 1; }
	tail -1 $(HANDOFF)/logs/read_gds_lane.log
	rm -rf $(BAD_LEF)
	mkdir -p $(BAD_LEF)/tile_route/views
	ln -s $(abspath $(VIEW_LAYOUTS))/tile_route/6_final.* $(BAD_LEF)/tile_route/
	ln -s $(abspath $(VIEW_LAYOUTS))/tile_route/views/* $(BAD_LEF)/tile_route/views/
	ln -sf $(abspath tests/cases/read_views_truncated.lef) $(BAD_LEF)/tile_route/views/npml_tile.lef
	$(call layout,scripts/read_views.tcl,$(HANDOFF)/logs/read_views_bad_lef.log,LEVEL=tile LAYOUTS=$(BAD_LEF)) \
	  && { echo "read-back passed a truncated LEF"; exit 1; } || true
	grep -q "FAIL (read_lef .*npml_tile.lef" $(HANDOFF)/logs/read_views_bad_lef.log \
	  || { tail -1 $(HANDOFF)/logs/read_views_bad_lef.log; echo "read-back failed, but not on the truncated LEF"; exit 1; }
	echo "read-back fails on a truncated LEF, as it must"
	head -c 300 $(VIEW_LAYOUTS)/tile_route/6_final.gds > $(HANDOFF)/truncated.gds
	if $(PYTHON_EXE) scripts/read_gds.py $(HANDOFF)/truncated.gds npml_tile --top-metal M6 > $(HANDOFF)/logs/read_gds_bad.log; then \
	  echo "GDS read-back passed a truncated GDS"; exit 1; fi
	echo "GDS read-back fails on a truncated GDS, as it must"

# the top's timing model against flat timing of both levels, at each corner
views-model: views-model-SS views-model-FF

views-model-SS views-model-FF: views-model-%:
	$(call layout,scripts/model_vs_flat.tcl,$(HANDOFF)/logs/model_vs_flat_$*.log,CORNER=$* LAYOUTS=$(VIEW_LAYOUTS) WORK=$(HANDOFF)/model_vs_flat) \
	  || { tail -1 $(HANDOFF)/logs/model_vs_flat_$*.log; exit 1; }
	cat $(HANDOFF)/model_vs_flat/$*.txt

views-check: views-read views-model
