# configuration: engines a tile, and the build folder and sign-off levels that go with it
# make signoff takes both configurations unless an engine count is given
SIGNOFF_ENGINES := $(or $(ENGINES),8 12)
ENGINES ?= 8
ifeq ($(ENGINES),8)
CONFIG = npml
BUILD := build
else ifeq ($(ENGINES),12)
CONFIG = npml12
BUILD := build/npml12
else
$(error ENGINES is $(ENGINES), and only 8 and 12 have a configuration)
endif
TILE_LEVEL = $(CONFIG)_tile
LANE_LEVEL = $(CONFIG)_lane
RTL_DEFINES = NPML_ENGINES=$(ENGINES)
export ENGINES BUILD

# the other configuration, whose tables each configuration's own checks must fail on
OTHER_ENGINES = $(if $(filter 8,$(ENGINES)),12,8)
OTHER_CONFIG = $(if $(filter 8,$(ENGINES)),npml12,npml)

include tools/tools.mk
include tools/route.mk
include scripts/flat_timing.mk
include scripts/hold_classes.mk
include scripts/scan_shift.mk

RTL ?= rtl/npml_pkg.sv \
       $(filter-out rtl/npml_pkg.sv,$(wildcard rtl/*.sv)) \
       $(filter-out rtl/lib/fakeregfile_128x64.sv,$(wildcard rtl/lib/*.sv))

TILE_UNITS ?= npml_stream_reg npml_tile_schedule npml_window_writer npml_window_reader npml_engine npml_survivor_writer

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

COMMON = flow/settings.tcl flow/liberty.tcl flow/libraries.tcl flow/lefs.tcl flow/queries.tcl
PLACE = flow/place.tcl flow/scan_stitch.tcl flow/lane_ties.tcl $(COMMON)

# the routed tile's views, which the top is built against
TILE_VIEWS = $(BUILD)/tile_route/views

# last stage that each level reaches, where the checks and the proofs look
TILE_LAST = $(BUILD)/tile_route/6_final
LANE_LAST = $(BUILD)/lane_route/6_final

.PHONY: test-parts bench-tile bench-lane sizes-9 sizes-12 drop-maps test signoff views macro-power route-clean-lane model four-state bench test-sizes route-clean-tile synth-tile place-tile synth-lane place-lane early-tile early-lane check-stage check-floorplan \
  checks eq-tile eq-lane pictures ci-flow layouts bumps bench-lanes
.DELETE_ON_ERROR:

# tile
synth-tile: $(BUILD)/synth/npml_tile/npml_tile.v

$(BUILD)/synth/npml_tile/npml_tile.v: $(RTL) flow/npml_tile.sdc tools/synth.tcl flow/liberty.tcl
	$(call synthesize,npml_tile,$(@D),flow/npml_tile.sdc,$(TILE_UNITS),,$(MACRO_LIB_SS))

place-tile: $(BUILD)/tile/3_placed.def

$(BUILD)/tile/1_floorplan.odb: $(BUILD)/synth/npml_tile/npml_tile.v flow/tile_floorplan.tcl flow/tile_pins.tcl flow/tile_grid.tcl flow/scan_swap.tcl $(COMMON)
	$(call layout,flow/tile_floorplan.tcl,$(BUILD)/tile/1_floorplan.log)

$(BUILD)/tile/3_placed.def: $(BUILD)/tile/1_floorplan.odb flow/tile_place.tcl $(PLACE)
	$(call layout,flow/tile_place.tcl,$(BUILD)/tile/3_placed.log)

$(BUILD)/tile/3_placed.odb $(BUILD)/tile/3_placed.v: $(BUILD)/tile/3_placed.def ;

early-tile: $(TILE_LAST).def
	signoff run signoff/$(TILE_LEVEL).toml -j $(THREADS) --early $< --out $(BUILD)/early/$(TILE_LEVEL) > $(BUILD)/tile/early.log 2>&1 \
	  || { tail -20 $(BUILD)/tile/early.log; exit 1; }
	tail -1 $(BUILD)/tile/early.log

# a proof that gives no answer stays open only as a listed miss
eq-tile: $(TILE_LAST).v $(RTL) tools/equivalence.yaml tools/equivalence_netlist.tcl
	if ! $(MAKE) --no-print-directory $(BUILD)/eq/tile/proved; then \
	  tclsh scripts/listed_miss.tcl $(TILE_LEVEL)_equivalence signoff/pending "no proof of the tile's final netlist against its RTL"; \
	fi
	if tclsh scripts/listed_miss.tcl $(TILE_LEVEL)_unlisted signoff/pending "a miss under a key without a row" > /dev/null; then \
	  echo "listed miss check passed a key without a row"; exit 1; fi
	echo "listed miss check fails on a key without a row, as it must"
	sed -f tests/cases/eq_gate_copy_enable.sed $(TILE_LAST).v > $(BUILD)/eq/gate_copy_enable.v
	if tclsh tools/equivalence_netlist.tcl $(BUILD)/eq/gate_copy_enable.v $(BUILD)/eq/gate_copy_enable_out.v 2> $(BUILD)/eq/gate_copy_enable.log; then \
	  echo "gate merge passed a copy on another enable"; exit 1; fi
	grep -q "has other inputs" $(BUILD)/eq/gate_copy_enable.log
	echo "gate merge fails on a copy on another enable, as it must"

$(BUILD)/eq/tile/proved: $(TILE_LAST).v $(RTL) tools/equivalence.yaml tools/equivalence_netlist.tcl
	$(call prove,npml_tile,$(@D),$<,$(BUILD)/synth/npml_tile/stages,,clk)
	touch $@

# top
synth-lane: $(BUILD)/synth/npml_lane/npml_lane.v

$(BUILD)/synth/npml_lane/npml_lane.v: $(RTL) flow/npml_lane.sdc tools/synth.tcl flow/liberty.tcl $(TILE_VIEWS)/npml_tile_ss.lib
	$(call synthesize,npml_lane,$(@D),flow/npml_lane.sdc,,npml_tile,$(MACRO_LIB_SS) $(TILE_VIEWS)/npml_tile_ss.lib)

place-lane: $(BUILD)/lane/3_placed.def

$(BUILD)/lane/1_floorplan.odb: $(BUILD)/synth/npml_lane/npml_lane.v $(TILE_VIEWS)/npml_tile.lef $(BUILD)/lane/fakeregfile_128x64.lef flow/lane_floorplan.tcl flow/lane_macros.tcl flow/lane_pins.tcl flow/lane_grid.tcl flow/scan_swap.tcl $(COMMON)
	$(call layout,flow/lane_floorplan.tcl,$(BUILD)/lane/1_floorplan.log)

# the macro's abstract as the top's layout takes it
$(BUILD)/lane/fakeregfile_128x64.lef: scripts/macro_view.tcl
	mkdir -p $(@D)
	tclsh scripts/macro_view.tcl $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

$(BUILD)/lane/3_placed.def: $(BUILD)/lane/1_floorplan.odb flow/lane_place.tcl $(PLACE)
	$(call layout,flow/lane_place.tcl,$(BUILD)/lane/3_placed.log)

$(BUILD)/lane/3_placed.odb $(BUILD)/lane/3_placed.v: $(BUILD)/lane/3_placed.def ;

early-lane: $(LANE_LAST).def $(TILE_VIEWS)/npml_tile_tt.lib $(TILE_VIEWS)/npml_tile_ff.lib
	signoff run signoff/$(LANE_LEVEL).toml -j $(THREADS) --early $< --out $(BUILD)/early/$(LANE_LEVEL) > $(BUILD)/lane/early.log 2>&1 \
	  || { tail -20 $(BUILD)/lane/early.log; exit 1; }
	tail -1 $(BUILD)/lane/early.log

eq-lane: $(LANE_LAST).v $(RTL) tools/equivalence.yaml tools/equivalence_netlist.tcl
	if ! $(MAKE) --no-print-directory $(BUILD)/eq/lane/proved; then \
	  tclsh scripts/listed_miss.tcl $(LANE_LEVEL)_equivalence signoff/pending "no proof of the top's final netlist against its RTL"; \
	fi

$(BUILD)/eq/lane/proved: $(LANE_LAST).v $(RTL) tools/equivalence.yaml tools/equivalence_netlist.tcl
	$(call prove,npml_lane,$(@D),$<,$(BUILD)/synth/npml_lane/stages,npml_tile,clk pclk)
	touch $@

# own checks
check-stage: $(TILE_LAST).def $(LANE_LAST).def
	$(call layout,scripts/check_stage.tcl,$(BUILD)/tile/check_stage.log,LEVEL=tile DATABASE=$(TILE_LAST).odb) \
	  || { grep FAIL $(BUILD)/tile/check_stage.log; exit 1; }
	tail -1 $(BUILD)/tile/check_stage.log
	$(call layout,scripts/check_stage.tcl,$(BUILD)/lane/check_stage.log,LEVEL=lane DATABASE=$(LANE_LAST).odb) \
	  || { grep FAIL $(BUILD)/lane/check_stage.log; exit 1; }
	tail -1 $(BUILD)/lane/check_stage.log

check-floorplan: $(TILE_LAST).def $(LANE_LAST).def
	LEVEL=tile DEF=$(TILE_LAST).def openroad -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=lane DEF=$(LANE_LAST).def openroad -no_splash -exit scripts/check_floorplan.tcl
	if ENGINES=$(OTHER_ENGINES) LEVEL=tile DEF=$(TILE_LAST).def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/tile/check_floorplan_other.log 2>&1; then echo "floorplan check passed the other configuration's tile"; exit 1; fi
	grep -m1 'FAIL outline' $(BUILD)/tile/check_floorplan_other.log
	echo "floorplan check fails on the other configuration's tile, as it must"

checks: check-floorplan hold-classes $(TILE_VIEWS)/npml_tile.lef $(TILE_LAST).v $(LANE_LAST).v doc/spec.rst
	tclsh scripts/slvt_share.tcl $(TILE_LAST).def $(LANE_LAST).def
	tclsh scripts/hold_area.tcl $(TILE_LAST).def $(LANE_LAST).def
	tclsh scripts/pin_alignment.tcl $(TILE_VIEWS)/npml_tile.lef
	python3 scripts/bumps.py $(LANE_LAST).def signoff/$(LANE_LEVEL).toml $(TILE_VIEWS)/npml_tile.lef --check
	sed 's/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/$(LANE_LEVEL).toml > $(BUILD)/lane_route/bumps_moved.toml
	if python3 scripts/bumps.py $(LANE_LAST).def $(BUILD)/lane_route/bumps_moved.toml $(TILE_VIEWS)/npml_tile.lef --check \
	  > /dev/null 2>&1; then echo "bump check passed a moved bump"; exit 1; fi
	echo "bump check fails on a moved bump, as it must"
	if python3 scripts/bumps.py $(LANE_LAST).def signoff/$(OTHER_CONFIG)_lane.toml $(TILE_VIEWS)/npml_tile.lef --check \
	  > /dev/null 2>&1; then echo "bump check passed the other configuration's pattern"; exit 1; fi
	echo "bump check fails on the other configuration's pattern, as it must"
	tclsh scripts/gating_check.tcl $(ENGINES) tile $(TILE_LAST).v $(BUILD)/synth/npml_tile/stages/ladder.txt doc/spec.rst \
	  > $(BUILD)/tile_route/gating.log || { grep -v '^  ' $(BUILD)/tile_route/gating.log; exit 1; }
	tail -1 $(BUILD)/tile_route/gating.log
	tclsh scripts/gating_check.tcl $(ENGINES) lane $(LANE_LAST).v $(BUILD)/synth/npml_lane/stages/ladder.txt doc/spec.rst \
	  > $(BUILD)/lane_route/gating.log || { grep -v '^  ' $(BUILD)/lane_route/gating.log; exit 1; }
	tail -1 $(BUILD)/lane_route/gating.log
	if tclsh scripts/gating_check.tcl $(OTHER_ENGINES) tile $(TILE_LAST).v $(BUILD)/synth/npml_tile/stages/ladder.txt doc/spec.rst \
	  > $(BUILD)/tile_route/gating_other.log; then echo "gating check passed the tile on the counts at $(OTHER_ENGINES) engines"; exit 1; fi
	grep '^FAIL: .* gives [0-9]* flops at $(OTHER_ENGINES) engines' $(BUILD)/tile_route/gating_other.log
	if tclsh scripts/gating_check.tcl $(OTHER_ENGINES) lane $(LANE_LAST).v $(BUILD)/synth/npml_lane/stages/ladder.txt doc/spec.rst \
	  > $(BUILD)/lane_route/gating_other.log; then echo "gating check passed the top on the counts at $(OTHER_ENGINES) engines"; exit 1; fi
	grep '^FAIL: .* gives [0-9]* flops at $(OTHER_ENGINES) engines' $(BUILD)/lane_route/gating_other.log
	echo "gating check fails on the counts at $(OTHER_ENGINES) engines, as it must"
	sed -f tests/cases/gating_unlisted.sed doc/spec.rst > $(BUILD)/lane_route/spec_unlisted.rst
	if tclsh scripts/gating_check.tcl $(ENGINES) tile $(TILE_LAST).v $(BUILD)/synth/npml_tile/stages/ladder.txt $(BUILD)/lane_route/spec_unlisted.rst \
	  > $(BUILD)/lane_route/gating_unlisted.log 2>&1 \
	  && tclsh scripts/gating_check.tcl $(ENGINES) lane $(LANE_LAST).v $(BUILD)/synth/npml_lane/stages/ladder.txt $(BUILD)/lane_route/spec_unlisted.rst \
	  >> $(BUILD)/lane_route/gating_unlisted.log 2>&1; then echo "gating check passed an unlisted group"; exit 1; fi
	grep '^FAIL: group .* not listed' $(BUILD)/lane_route/gating_unlisted.log
	echo "gating check fails on an unlisted group, as it must"

# the bump pattern of the top's sign-off configuration, written from its final DEF
bumps: $(LANE_LAST).def $(TILE_VIEWS)/npml_tile.lef scripts/bumps.py
	python3 scripts/bumps.py $(LANE_LAST).def signoff/$(LANE_LEVEL).toml $(TILE_VIEWS)/npml_tile.lef

# placed and routed pictures of both levels for the documents
pictures: $(BUILD)/tile/3_placed.def $(BUILD)/lane/3_placed.def $(TILE_LAST).def $(LANE_LAST).def
	for level in tile lane; do \
	  LEVEL=$$level DEF=$(BUILD)/$$level/3_placed.def QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/$$level/picture_placed.log 2>&1 || exit 1; \
	  LEVEL=$$level DEF=$(BUILD)/$${level}_route/6_final.def STAGE=routed QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/$$level/picture_routed.log 2>&1 || exit 1; \
	done

# the flow at full size as far as it goes, for CI
ci-flow: check-stage route-clean-tile route-clean-lane early-tile early-lane checks eq-tile eq-lane
	@echo "flow checks passed"

include flow/route.mk
include flow/views.mk
include scripts/mutants.mk

$(TILE_ROUTE)/6_final.odb $(TILE_ROUTE)/6_final.v: $(TILE_ROUTE)/6_final.def ;

# the router's own checker must leave no marker that signoff/pending doesn't list; a marker
# under a key without a listing must fail
route-clean-tile: $(TILE_ROUTE)/6_final.def
	tclsh scripts/router_markers.tcl $(TILE_ROUTE)/reports/5_3_eco_drc.rpt $(TILE_LEVEL)_router_markers signoff/pending

route-clean-lane: $(LANE_ROUTE)/6_final.def
	tclsh scripts/router_markers.tcl $(LANE_ROUTE)/reports/5_2_route_drc.rpt $(LANE_LEVEL)_router_markers signoff/pending
	if tclsh scripts/router_markers.tcl tests/cases/router_markers_one.rpt npml_tile_router_markers signoff/pending > /dev/null; then \
	  echo "router marker check passed an unlisted marker"; exit 1; fi
	echo "router marker check fails on an unlisted marker, as it must"

# the bench at 9 engines, a supported size that no configuration builds, for its window and
# survivor maps; the derivative's bench runs at 12 in its own sign-off
test-sizes: sizes-9

sizes-9 sizes-12: sizes-%:
	scripts/bench_at_size.sh $* workload gaps taps

# reference model, and its run on a wrong channel, which must fail
model:
	mkdir -p $(BUILD)/model
	$(call model_run,$(BUILD)/model/model.log) || { tail -20 $(BUILD)/model/model.log; exit 1; }
	tail -3 $(BUILD)/model/model.log
	if $(call model_run,$(BUILD)/model/model_wrong_channel.log,tests/cases/model_wrong_channel.args); then \
	  echo "model passed on a wrong channel"; exit 1; fi
	echo "model fails on a wrong channel, as it must"

# no control output unknown after reset, in the four-state simulator; fails without a core reset
four-state:
	mkdir -p $(BUILD)/model
	$(call four_state,$(BUILD)/model/four_state.log) || { tail -20 $(BUILD)/model/four_state.log; exit 1; }
	tail -1 $(BUILD)/model/four_state.log
	if $(call four_state,$(BUILD)/model/four_state_bad.log,tests/cases/four_state_no_core_reset.args); then \
	  echo "four-state check passed without a reset"; exit 1; fi
	echo "four-state check fails without a reset, as it must"

# bench, coverage and mutants through the sign-off command
SIGNOFF_JOBS ?= 8
bench: bench-tile bench-lane

bench-tile:
	signoff run signoff/$(TILE_LEVEL).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/bench/$(TILE_LEVEL)

bench-lane:
	signoff run signoff/$(LANE_LEVEL).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/bench/$(LANE_LEVEL)

# the derivative's targets, such as npml12-finish-lane or npml12-checks
npml12-%:
	$(MAKE) --no-print-directory ENGINES=12 $*

# the parts run side by side, longest first, each with its own thread count; the two tops'
# mutant runs go one after the other, since their proofs take up to 12 GB each
test:
	$(MAKE) --no-print-directory -j4 --output-sync=target test-parts
	@echo "all tests passed"

test-parts: npml12-ci-flow ci-flow bench-lanes model four-state npml12-four-state bench-tile npml12-bench-tile test-sizes

bench-lanes:
	$(MAKE) --no-print-directory bench-lane
	$(MAKE) --no-print-directory npml12-bench-lane

# Every level of one configuration (ENGINES=8 or ENGINES=12), or of both, from the checkout
# to GDS and views, then the sign-off command at each level, tiles first and each top alone,
# then the own checks. Every part runs and any failure fails the target. RELEASE=1 runs each
# level once with the release bars, whose record check holds the figures to runs/signoff.csv.
# The sign-off command writes that file only in a run of its own, without the release bars.
SIGNOFF_LEVEL_JOBS ?= 8
SIGNOFF_DERIVATIVE_TOP_JOBS ?= 4
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_LEVELS = $(foreach engines,$(SIGNOFF_ENGINES),$(if $(filter 8,$(engines)),npml,npml12)_tile) \
                 $(foreach engines,$(SIGNOFF_ENGINES),$(if $(filter 8,$(engines)),npml,npml12)_lane)
OWN_CHECKS = four-state scan-shift flat-timing checks macro-power views-check mutant-proofs bench-checks
signoff:
	@echo "$$(date +%T) layouts of $(SIGNOFF_ENGINES) engines"
	for engines in $(SIGNOFF_ENGINES); do \
	  $(MAKE) --no-print-directory ENGINES=$$engines layouts || exit 1; \
	done
	mkdir -p build/signoff
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  jobs=$(SIGNOFF_LEVEL_JOBS); \
	  if [ $$level = npml12_lane ]; then jobs=$(SIGNOFF_DERIVATIVE_TOP_JOBS); fi; \
	  echo "$$(date +%T) signoff run signoff/$$level.toml -j $$jobs $(SIGNOFF_FLAGS)"; \
	  signoff run signoff/$$level.toml -j $$jobs $(SIGNOFF_FLAGS) > build/signoff/$$level.log 2>&1; \
	  echo "$$(date +%T) $$(tail -1 build/signoff/$$level.log)"; \
	  tail -1 build/signoff/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for engines in $(SIGNOFF_ENGINES); do \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory ENGINES=$$engines $$check > build/signoff/$$check-$$engines.log 2>&1 \
	      || failed="$$failed $$check-$$engines"; \
	    echo "$$(date +%T) $$check, $$engines engines: $$(tail -1 build/signoff/$$check-$$engines.log)"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "$$(date +%T) signed off at $(words $(SIGNOFF_LEVELS)) levels ($(SIGNOFF_LEVELS)), own checks passed"

# one configuration's layouts and hand-off views
layouts: finish-tile views-tile-route finish-lane views-lane
views: layouts views-sdc

# no macro counts with less than 2 mW in the top's sign-off power; fails on a low table
macro-power:
	tclsh scripts/macro_power.tcl build/signoff/$(LANE_LEVEL)/power/instances.tsv
	if tclsh scripts/macro_power.tcl tests/cases/macro_power_low.tsv > /dev/null; then \
	  echo "macro power check passed a low macro"; exit 1; fi
	echo "macro power check fails on a low macro, as it must"

# static drop maps of the top from its sign-off run, at the typical corner's 0.7 V with the
# top's 2.5% share at the top of the scale
LANE_DIE = $(shell awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(LANE_LAST).def)
drop-maps:
	for net in VDD VSS; do \
	  python3 scripts/drop_map.py build/signoff/$(LANE_LEVEL)/ir/$$net.voltage.csv runs/$(LANE_LEVEL)_drop_$$net.png \
	    --net $$net --supply 0.7 --die $(LANE_DIE) --scale-mv 17.5 || exit 1; \
	done
