THREADS ?= 4

KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB_SS = $(KIT_LIB)/fakeregfile_128x64.lib

# synthesis
# $(call synthesize,TOP,OUT_DIR,SDC,KEPT_MODULES,BLACK_BOXES,MACRO_LIBS)
define synthesize
mkdir -p $(2)
THREADS=$(THREADS) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(3) SYNTH_KEEP="$(4)" SYNTH_BLACKBOXES="$(5)" \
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

# equivalence
# $(call prove,JOB,LOG)
define prove
eqcheck --config $(1) --threads $(THREADS) > $(2) 2>&1
endef
