# hold buffers of the top by the path class that each sits on
HOLD_DATABASE ?= $(BUILD)/lane_route/6_final.odb
HOLD_DIR = $(BUILD)/hold_classes

.PHONY: hold-classes hold-classes-dangling

hold-classes: hold-classes-dangling $(HOLD_DATABASE)
	rm -f $(HOLD_DIR)/lane.txt
	$(call layout,scripts/hold_classes.tcl,$(HOLD_DIR)/lane.log,HOLD_DATABASE=$(HOLD_DATABASE) HOLD_REPORT=$(HOLD_DIR)/lane.txt) \
	  || { tail -1 $(HOLD_DIR)/lane.log; exit 1; }
	cat $(HOLD_DIR)/lane.txt

# a hold buffer that drives nothing lies on no path and must fail
hold-classes-dangling:
	rm -f $(HOLD_DIR)/dangling.txt
	$(call layout,scripts/hold_classes.tcl,$(HOLD_DIR)/dangling.log,HOLD_DATABASE=tests/cases/hold_classes_dangling.def \
	  HOLD_REPORT=$(HOLD_DIR)/dangling.txt) && { echo "hold classes passed with a dangling hold buffer"; exit 1; } || true
	grep -q "^hold classes: FAIL (1 of 2 hold buffers on no path class)" $(HOLD_DIR)/dangling.txt \
	  || { tail -1 $(HOLD_DIR)/dangling.log; echo "hold classes missed the dangling hold buffer"; exit 1; }
	@echo "hold classes fail with a dangling hold buffer, as they must"
