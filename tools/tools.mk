THREADS ?= 4

KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB_SS = $(KIT_LIB)/fakeregfile_128x64.lib

# synthesis
# $(call synthesize,TOP,OUT_DIR,SDC,KEPT_MODULES,BLACK_BOXES,MACRO_LIBS)
define synthesize
mkdir -p $(2)
THREADS=$(THREADS) SYNTH_RTL="$(RTL)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(3) SYNTH_KEEP="$(4)" SYNTH_BLACKBOXES="$(5)" \
  SYNTH_MACRO_LIBS="$(6)" gatesyn tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1
endef

# place and route, one stage a call
# $(call layout,SCRIPT,LOG[,VARIABLES])
define layout
mkdir -p $(dir $(2))
$(3) PNR_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef

# simulation
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) > $(4) 2>&1
endef

# reference model over its channel
# $(call model_run,LOG[,ARGUMENT_FILE])
define model_run
poppy sim -f tb/npml_model.f --top npml_model_tb --seed 1 --threads $(THREADS) $(if $(2),-f $(2)) > $(1) 2>&1
endef

# four-state workload run of the lane from reset, with the kit's clock-gate model
# $(call four_state,LOG[,ARGUMENT_FILE])
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
define four_state
poppy sim $(addprefix -D ,$(RTL_DEFINES)) $(RTL) rtl/lib/fakeregfile_128x64.sv -v $(KIT_SEQ_MODEL) -nospecify -f tb/npml_lane.f \
  --top npml_lane_tb --seed 1 --threads $(THREADS) +test=workload $(if $(2),-f $(2)) > $(1) 2>&1
endef

# equivalence of a level's last netlist with its RTL, scan held off
# $(call prove,TOP,FOLDER,NETLIST,STAGES,BLACK_BOXES,CLOCKS)
# The prover refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs in in/.
CELL_LIBS = $(shell tclsh flow/liberty.tcl $(FLOW_HOME)/platforms/asap7 SS)
define prove
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ref --top $(1) $(foreach box,$(5),--blackbox $(box)) $(foreach lib,$(CELL_LIBS) $(MACRO_LIB_SS),--lib $(lib)) \
  --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) -o $(2)/in/ref.v $(RTL) > $(2)/ref.log 2>&1
tclsh tools/equivalence_netlist.tcl $(3) $(2)/in/net.v
cp -r $(4) $(2)/in/stages
sed -e "s|@TOP@|$(1)|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@CLOCKS@|$(call quoted,$(6))|" -e "s|@LIBRARIES@|$(call quoted,$(CELL_LIBS) $(MACRO_LIB_SS))|" \
  tools/equivalence.yaml > $(2)/job.yaml
$(if $(word 2,$(6)),echo "control_rule: off" >> $(2)/job.yaml)
cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
tail -1 $(2)/eqcheck.log
endef
comma = ,
quoted = $(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))

# installed tools that the flow calls
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
