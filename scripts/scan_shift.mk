include tools/scan_shift.mk

TILE_NETLIST ?= $(BUILD)/tile_route/6_final.v
LANE_NETLIST ?= $(BUILD)/lane_route/6_final.v

SCAN_DIR = $(BUILD)/scan_shift
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v) $(SCAN_CELL_DIR)/empty.v
SCAN_MACRO_MODEL = rtl/lib/fakeregfile_128x64.sv

# trace the chains, then shift through them
# $(call scan_check,TILE_NETLIST,LANE_NETLIST,FOLDER)
define scan_check
rm -rf $(3) && mkdir -p $(3) && \
python3 scripts/scan_chains.py --block $(1) --top $(2) --models $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODEL) \
  --bench npml_scan_tb --chains $(3)/chains.txt --bindings $(3)/cells.sv > $(3)/chains.log 2>&1 && \
printf '%s\n' $(SCAN_MACRO_MODEL) $(1) $(2) tb/npml_scan_tb.sv $(3)/cells.sv > $(3)/files.f && \
$(call scan_shift,$(3)/files.f,$(SCAN_CELL_MODELS),npml_scan_tb_cells,$(3)/shift.log,+chains=$(3)/chains.txt)
endef

# a copy of the tile netlist with one edit from tests/cases
# $(call scan_case,NAME)
define scan_case
sed -f tests/cases/scan_shift_$(1).sed $(TILE_NETLIST) > $(SCAN_DIR)/$(1).v
if cmp -s $(TILE_NETLIST) $(SCAN_DIR)/$(1).v; then echo "scan_shift_$(1).sed changes nothing"; exit 1; fi
if $(call scan_check,$(SCAN_DIR)/$(1).v,$(LANE_NETLIST),$(SCAN_DIR)/$(1)); then \
  echo "scan shift passed on the $(1) case"; exit 1; fi
endef

.PHONY: scan-shift
scan-shift: $(TILE_NETLIST) $(LANE_NETLIST)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(call scan_check,$(TILE_NETLIST),$(LANE_NETLIST),$(SCAN_DIR)/netlists) \
	  || { cat $(SCAN_DIR)/netlists/chains.log; tail -30 $(SCAN_DIR)/netlists/shift.log; exit 1; }
	sed -n '/^chain  clock/,$$p' $(SCAN_DIR)/netlists/chains.log
	grep -E '^(chain|scan shift)' $(SCAN_DIR)/netlists/shift.log

	$(call scan_case,stuck_enable)
	grep -q 'chains traced' $(SCAN_DIR)/stuck_enable/chains.log
	grep -q 'scan shift failed on 1 of' $(SCAN_DIR)/stuck_enable/shift.log
	grep -m1 -o 'chain [0-9]*: scan_out .* expected' $(SCAN_DIR)/stuck_enable/shift.log
	echo "scan shift fails with one scan enable held low, as it must"

	$(call scan_case,broken_chain)
	grep -m1 'FAIL npml_tile chain .* ends after' $(SCAN_DIR)/broken_chain/chains.log
	echo "chain tracing fails on a broken chain, as it must"
