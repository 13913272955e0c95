MUTANT_DIR ?= $(BUILD)/mutants
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# a copy of one unit with one edit from tests/cases
# $(call mutant_copy,CASE,UNIT)
define mutant_copy
mkdir -p $(MUTANT_DIR)/$(1)
sed -f tests/cases/$(1).sed rtl/$(2).sv > $(MUTANT_DIR)/$(1)/$(2).sv
if cmp -s rtl/$(2).sv $(MUTANT_DIR)/$(1)/$(2).sv; then echo "$(1).sed changes nothing"; exit 1; fi
endef

# the unit and its copy give the same outputs from any equal state
# $(call mutant_prove,CASE,UNIT[,READ_OPTIONS[,UNMATCHED_NAMES]])
define mutant_prove
TMPDIR=/tmp MUTANT_UNIT=$(2) MUTANT_COPY=$(MUTANT_DIR)/$(1)/$(2).sv MUTANT_OPTIONS="$(addprefix -D ,$(RTL_DEFINES)) $(3)" MUTANT_UNMATCHED="$(4)" \
  yosys -c scripts/mutant_proof.tcl > $(MUTANT_DIR)/$(1)/proof.log 2>&1
endef

# a proof passes on its exit status and its own closing line
# $(call mutant_proven,CASE,UNIT[,READ_OPTIONS[,UNMATCHED_NAMES]])
define mutant_proven
$(call mutant_prove,$(1),$(2),$(3),$(4)) || { tail -5 $(MUTANT_DIR)/$(1)/proof.log; exit 1; }
grep -H 'Equivalence successfully proven' $(MUTANT_DIR)/$(1)/proof.log
endef

# the lane bench and its bound checks, with one unit replaced by its copy where a unit is given
# $(call mutant_bench,CASE[,UNIT])
define mutant_bench
mkdir -p $(MUTANT_DIR)/$(1)
verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/lib/fakeregfile_128x64.sv \
  $$(python3 -c "import json; d = json.load(open('designs/$(LANE_LEVEL).json')); \
    print(' '.join(d['files'] + d['bench']['files']).replace('rtl/$(2).sv', '$(MUTANT_DIR)/$(1)/$(2).sv'))") \
  tb/npml_lane_checks.sv tests/npml_unit_checks.sv --top-module npml_lane_tb -Mdir $(MUTANT_DIR)/$(1)/obj -o bench > $(MUTANT_DIR)/$(1)/build.log 2>&1
endef

.PHONY: mutant-proofs bench-checks

# survivors of the top's mutant check that change no output of their unit
# The proof steps every flop on one clock, so it takes units without clock gates only.
mutant-proofs:
	rm -rf $(MUTANT_DIR)/mutant_*
	$(call mutant_copy,mutant_acs_difference_bit2,npml_engine_acs)
	$(call mutant_proven,mutant_acs_difference_bit2,npml_engine_acs)
	$(call mutant_copy,mutant_schedule_sum_bit1,npml_tile_schedule)
	$(call mutant_proven,mutant_schedule_sum_bit1,npml_tile_schedule)
	$(call mutant_copy,mutant_feeder_remainder_bit3,npml_feeder)
	$(call mutant_proven,mutant_feeder_remainder_bit3,npml_feeder)

	$(call mutant_copy,mutant_feeder_remainder_bit0_high,npml_feeder)
	if $(call mutant_prove,mutant_feeder_remainder_bit0_high,npml_feeder); then \
	  echo "proof passed a feeder that never starts a block"; exit 1; fi
	grep -q 'Unproven .*block_start' $(MUTANT_DIR)/mutant_feeder_remainder_bit0_high/proof.log

# At 12 engines W is 1 and the remainder is always zero, and clearing its bit 0 changes nothing.
ifneq ($(ENGINES),12)
	$(call mutant_copy,mutant_feeder_remainder_bit0,npml_feeder)
	if $(call mutant_prove,mutant_feeder_remainder_bit0,npml_feeder); then \
	  echo "proof passed a mutant that changes the feeder"; exit 1; fi
	grep -q 'Unproven .*block_start' $(MUTANT_DIR)/mutant_feeder_remainder_bit0/proof.log
endif
	echo "mutant proofs fail on mutants that change an output, as they must"

# Every bench run passes with the checks bound to the RTL, and each check fails where its
# invariant breaks. The sign-off bench takes no bound module, so the checks run here and in the
# four-state run. The gaps run must also fail where an erased step adds a branch metric on one
# state. The unit checks of tests/npml_unit_checks.sv run here only, and each must fail on a copy
# that carries a mutant which the bench's outputs do not show.
bench-checks:
	rm -rf $(MUTANT_DIR)/bench_checks* $(MUTANT_DIR)/bench_gaps*
	$(call mutant_bench,bench_checks)
	python3 -c "import json; print('\n'.join(json.load(open('designs/$(LANE_LEVEL).json'))['bench']['plusargs']))" | \
	while read -r run; do \
	  log=$(MUTANT_DIR)/bench_checks/$$(echo $$run | tr -cd 'a-z_').log; \
	  $(MUTANT_DIR)/bench_checks/obj/bench $$run > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q '%Error' $$log \
	    || { echo "bench run $$run failed with its checks, see $$log"; exit 1; }; \
	  grep -m1 'valid outputs checked' $$log | sed "s|^|$$run: |"; \
	done

	$(MUTANT_DIR)/bench_checks/obj/bench $$(cat tests/cases/bench_checks_short_reset.args) \
	  > $(MUTANT_DIR)/bench_checks/short_reset.log 2>&1 || true
	grep -m1 'before its steps drain' $(MUTANT_DIR)/bench_checks/short_reset.log

	$(call mutant_copy,bench_checks_idle_engine,npml_window_reader)
	$(call mutant_bench,bench_checks_idle_engine,npml_window_reader)
	$(MUTANT_DIR)/bench_checks_idle_engine/obj/bench +test=workload > $(MUTANT_DIR)/bench_checks_idle_engine/run.log 2>&1 || true
	grep -m1 'running engine gets no row after step 7' $(MUTANT_DIR)/bench_checks_idle_engine/run.log

	$(call mutant_copy,bench_checks_notice_ignored,npml_traceback)
	$(call mutant_bench,bench_checks_notice_ignored,npml_traceback)
	$(MUTANT_DIR)/bench_checks_notice_ignored/obj/bench +test=workload > $(MUTANT_DIR)/bench_checks_notice_ignored/run.log 2>&1 || true
	grep -m1 'change without a notice' $(MUTANT_DIR)/bench_checks_notice_ignored/run.log

	$(call mutant_copy,bench_gaps_erased_state1,npml_engine_acs)
	$(call mutant_bench,bench_gaps_erased_state1,npml_engine_acs)
	$(MUTANT_DIR)/bench_gaps_erased_state1/obj/bench +test=gaps > $(MUTANT_DIR)/bench_gaps_erased_state1/run.log 2>&1 || true
	grep -m1 'decisions differ' $(MUTANT_DIR)/bench_gaps_erased_state1/run.log

	$(call mutant_copy,bench_gaps_erased_state3,npml_engine_acs)
	$(call mutant_bench,bench_gaps_erased_state3,npml_engine_acs)
	$(MUTANT_DIR)/bench_gaps_erased_state3/obj/bench +test=gaps > $(MUTANT_DIR)/bench_gaps_erased_state3/run.log 2>&1 || true
	grep -m1 'decisions differ' $(MUTANT_DIR)/bench_gaps_erased_state3/run.log

	$(call mutant_copy,bench_checks_whiten_sample_bit0,npml_engine_whiten)
	$(call mutant_bench,bench_checks_whiten_sample_bit0,npml_engine_whiten)
	$(MUTANT_DIR)/bench_checks_whiten_sample_bit0/obj/bench +test=workload > $(MUTANT_DIR)/bench_checks_whiten_sample_bit0/run.log 2>&1 || true
	grep -m1 "differ from the specification's whitening" $(MUTANT_DIR)/bench_checks_whiten_sample_bit0/run.log

	$(call mutant_copy,bench_checks_window_last_row,npml_window_writer)
	$(call mutant_bench,bench_checks_window_last_row,npml_window_writer)
	$(MUTANT_DIR)/bench_checks_window_last_row/obj/bench +test=workload > $(MUTANT_DIR)/bench_checks_window_last_row/run.log 2>&1 || true
	grep -m1 "differs from its block's samples" $(MUTANT_DIR)/bench_checks_window_last_row/run.log

	$(call mutant_copy,bench_checks_config_take_early,npml_control)
	$(call mutant_bench,bench_checks_config_take_early,npml_control)
	$(MUTANT_DIR)/bench_checks_config_take_early/obj/bench +test=clock_stop > $(MUTANT_DIR)/bench_checks_config_take_early/run.log 2>&1 || true
	grep -m1 'held configuration changes while a transfer is pending' $(MUTANT_DIR)/bench_checks_config_take_early/run.log

# the survivor writer's own assertion fails in the same cycle, so the run goes on past one error
	$(call mutant_copy,bench_checks_done_last_row,npml_engine)
	$(call mutant_bench,bench_checks_done_last_row,npml_engine)
	$(MUTANT_DIR)/bench_checks_done_last_row/obj/bench +test=workload +verilator+error+limit+20 \
	  > $(MUTANT_DIR)/bench_checks_done_last_row/run.log 2>&1 || true
	grep -m1 'engine done is 1 where its block end is 0' $(MUTANT_DIR)/bench_checks_done_last_row/run.log
	echo "bench checks fail where their invariants break, as they must"
