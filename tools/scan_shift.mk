# gate-level scan shift of the lane, the kit's cell models without timing
# $(call scan_shift,FILE_LIST,CELL_MODELS,TOP,LOG,PLUSARGS)
define scan_shift
poppy sim -f $(1) $(addprefix -v ,$(2)) -nospecify --top $(3) --seed 1 --threads $(THREADS) $(5) > $(4) 2>&1
endef
