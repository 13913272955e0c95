# flat timing of the top with every tile copy as a netlist, one corner and mode a session
FLAT_CORNERS = SS FF
FLAT_MODES = func shift
FLAT_DIR = $(BUILD)/flat

# inputs: the sign-off runs of both levels, or the flow's own routed levels with FLAT_INPUTS=layout
FLAT_INPUTS ?= signoff
ifeq ($(FLAT_INPUTS),layout)
FLAT_TILE_NETLIST ?= $(BUILD)/tile_route/6_final.v
FLAT_TILE_SPEF ?= $(BUILD)/tile_route/6_final.spef
FLAT_LANE_NETLIST ?= $(BUILD)/lane_route/6_final.v
FLAT_LANE_SPEF ?= $(BUILD)/lane_route/6_final.spef
else
FLAT_TILE_NETLIST ?= build/signoff/$(TILE_LEVEL)/layout/final.v
FLAT_TILE_SPEF ?= build/signoff/$(TILE_LEVEL)/parasitics/$(corner).spef
FLAT_LANE_NETLIST ?= build/signoff/$(LANE_LEVEL)/layout/final.v
FLAT_LANE_SPEF ?= build/signoff/$(LANE_LEVEL)/parasitics/$(corner).spef
endif

flat_inputs = CORNER=$(corner) SIGNOFF_MODE=$(mode) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)
flat_runs = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-$(corner)-$(mode)))

.PHONY: flat-timing flat-timing-late-tile flat-timing-stopped-gate flat-timing-feed-buffer $(flat_runs)
.NOTPARALLEL: flat-timing

# each run keeps its report whatever the verdict, and flat-timing judges them all
$(flat_runs): corner = $(word 2,$(subst -, ,$@))
$(flat_runs): mode = $(word 3,$(subst -, ,$@))
$(flat_runs):
	rm -f $(FLAT_DIR)/$(corner)_$(mode).txt
	$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(corner)_$(mode).log,$(flat_inputs) FLAT_REPORT=$(FLAT_DIR)/$(corner)_$(mode).txt) || true
	tail -1 $(FLAT_DIR)/$(corner)_$(mode).log

# a tile whose clock is 60 ps late must fail on local skew
flat-timing-late-tile: corner = FF
flat-timing-late-tile: mode = func
flat-timing-late-tile:
	rm -f $(FLAT_DIR)/late_tile.txt
	$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/late_tile.log,$(flat_inputs) FLAT_REPORT=$(FLAT_DIR)/late_tile.txt \
	  FLAT_EXTRA=tests/cases/flat_timing_late_tile.tcl) && { echo "flat timing passed with a late tile"; exit 1; } || true
	grep -q "^flat timing FF func: FAIL (.*local skew to neighbours at [^(]*u_tile3" $(FLAT_DIR)/late_tile.txt \
	  || { tail -1 $(FLAT_DIR)/late_tile.log; echo "flat timing missed the late tile"; exit 1; }
	@echo "flat timing fails with a late tile, as it must"

# with one tile's survivor-term gates passing no clock, their flops lose their clock and must fail
flat-timing-stopped-gate: corner = SS
flat-timing-stopped-gate: mode = shift
flat-timing-stopped-gate:
	rm -f $(FLAT_DIR)/stopped_gate.txt
	$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/stopped_gate.log,$(flat_inputs) FLAT_REPORT=$(FLAT_DIR)/stopped_gate.txt \
	  FLAT_EXTRA=tests/cases/flat_timing_stopped_gate.tcl) && { echo "flat timing passed with unclocked gated flops"; exit 1; } || true
	grep -q "^flat timing SS shift: FAIL (.*registers without a clock" $(FLAT_DIR)/stopped_gate.txt \
	  || { tail -1 $(FLAT_DIR)/stopped_gate.log; echo "flat timing missed the unclocked flops"; exit 1; }
	@echo "flat timing fails with unclocked gated flops, as it must"

# a buffer in the feed that no spine name covers must stop the split of the insertion
flat-timing-feed-buffer: corner = SS
flat-timing-feed-buffer: mode = func
flat-timing-feed-buffer:
	rm -f $(FLAT_DIR)/feed_buffer.txt
	$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/feed_buffer.log,$(flat_inputs) FLAT_REPORT=$(FLAT_DIR)/feed_buffer.txt \
	  FLAT_EXTRA=tests/cases/flat_timing_feed_buffer.tcl) && { echo "flat timing passed with an unknown buffer in the feed"; exit 1; } || true
	grep -q "^flat timing SS func: FAIL (.*no insertion split at .*cannot classify the cell feed_buffer" $(FLAT_DIR)/feed_buffer.txt \
	  || { tail -1 $(FLAT_DIR)/feed_buffer.log; echo "flat timing split the insertion across an unknown buffer"; exit 1; }
	@echo "flat timing fails with an unknown buffer in the feed, as it must"

flat-timing: $(flat_runs) flat-timing-late-tile flat-timing-stopped-gate flat-timing-feed-buffer
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    grep -qx "flat timing $$corner $$mode: PASS" $(FLAT_DIR)/$${corner}_$$mode.txt 2> /dev/null || failed=1; \
	  done; \
	done; \
	if [ $$failed = 1 ]; then echo "flat timing failed, see $(FLAT_DIR)"; exit 1; fi
	@echo "flat timing passed"
