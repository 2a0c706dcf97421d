# ============================================================================
# workload.mk  One workload on both revisions, with a macro power estimate
# ============================================================================

# make workload-few runs the bench's workload_few (six warps, a bank index
# that can sleep in mid-warp on the final revision) on the base sources as
# they stand and on final sources made from ECO_PATCHES in its own folder, then
# prints both revisions' figures and a macro power estimate from the
# macro's Liberty view. WORKLOAD_RUN=workload compares the sign-off
# workload instead. Neither run is one of the twelve sign-off runs.

WORKLOAD_RUN     ?= workload_few
WORKLOAD_SEED    ?= 1
WORKLOAD         = $(or $(BUILD),build)/$(WORKLOAD_RUN)
WORKLOAD_LIB     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
WORKLOAD_ECO      = $(ECO_PATCHES)
WORKLOAD_FILES    = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                    macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
                    tb/orf_ref_pkg.sv tb/orf_stim_pkg.sv tb/orf_tb.sv

# file list of one revision: $(1) the tree, $(2) the list
workload_list     = printf '%s\n' $(addprefix $(1)/,$(WORKLOAD_FILES)) +test=$(WORKLOAD_RUN) +seed=$(WORKLOAD_SEED) > $(2)

.PHONY: workload-few
workload-few:
	@rm -rf $(WORKLOAD) && mkdir -p $(WORKLOAD)
	@$(CHECK_PYTHON) scripts/final_sources.py --out $(WORKLOAD)/final --copy "rtl tb macros design.json designs" $(WORKLOAD_ECO) \
	   > $(WORKLOAD)/final_sources.log 2>&1 || { cat $(WORKLOAD)/final_sources.log; exit 1; }
	@$(call workload_list,.,$(WORKLOAD)/base.f)
	@$(call workload_list,$(WORKLOAD)/final,$(WORKLOAD)/final.f)
	@$(SIM) $(call sim_files,$(WORKLOAD)/base.f) $(call sim_top,orf_tb) > $(WORKLOAD)/base.log 2>&1 \
	 || { tail -20 $(WORKLOAD)/base.log; exit 1; }
	@$(SIM) $(call sim_files,$(WORKLOAD)/final.f) $(call sim_top,orf_tb) > $(WORKLOAD)/final.log 2>&1 \
	 || { tail -20 $(WORKLOAD)/final.log; exit 1; }
	@$(CHECK_PYTHON) scripts/workload_figures.py --run $(WORKLOAD_RUN) --base $(WORKLOAD)/base.log --final $(WORKLOAD)/final.log \
	   --lib $(WORKLOAD_LIB) > $(WORKLOAD)/figures.txt || { cat $(WORKLOAD)/figures.txt; exit 1; }
	@cat $(WORKLOAD)/figures.txt
