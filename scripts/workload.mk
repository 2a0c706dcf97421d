# ============================================================================
# workload.mk  One workload on both revisions, with a macro power estimate
# ============================================================================

# make workload-few runs the bench's workload_few (six warps, a bank index
# that can sleep in mid-warp on the final revision) on the base sources as
# they stand and on final sources made from ECO_PATCHES in its own folder, then
# prints both revisions' figures and a macro power estimate from the
# macro's Liberty view. WORKLOAD_RUN=workload compares the sign-off
# workload instead. Neither run is one of the twelve sign-off runs.
#
# make clock-step runs the sign-off workload on both revisions with the
# macro clock probe bound into the bench, and prints the largest step of
# clocked macro clock pins from one clk cycle to the next, alone and with
# the flip-flops behind register gates added at their share of a pin's energy.
# CLOCK_STEP_RUN=workload_few takes the few-warp run instead.

WORKLOAD_RUN     ?= workload_few
WORKLOAD_SEED    ?= 1
WORKLOAD         = $(or $(BUILD),build)/$(WORKLOAD_RUN)
WORKLOAD_LIB     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
WORKLOAD_ECO      = $(ECO_PATCHES)
WORKLOAD_FILES    = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                    macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
                    tb/orf_ref_pkg.sv tb/orf_stim_pkg.sv tb/orf_tb.sv
WORKLOAD_PROBE    = tests/probe/macro_clock_probe.sv
CLOCK_STEP_RUN   ?= workload
CLOCK_STEP        = $(or $(BUILD),build)/clock_step

# Each register gate's width is the count of flip-flops that its GCLK clocks
# in the synthesized netlists. The partitions are synthesized here, the tops
# are read as they stand because their synthesis needs the partitions' views.
CLOCK_STEP_BASE_NETLISTS  = orf_slice=$(BUILD)/orf_slice/1_synth.v orf_sched=$(BUILD)/orf_sched/1_synth.v \
                            orf=$(BUILD)/orf/1_synth.v
CLOCK_STEP_FINAL_NETLISTS = orf_slice=$(BUILD)/orf_slice/1_synth.v orf_sched=$(FINAL_BUILD)/orf_sched/1_synth.v \
                            orf=$(FINAL_BUILD)/orf/1_synth.v
CLOCK_STEP_SYNTH          = $(BUILD)/orf_slice/1_synth.v $(BUILD)/orf_sched/1_synth.v $(BUILD)/final/orf_sched/1_synth.v

# scan flip-flop at the power corner
CLOCK_STEP_FLOP_LIB      ?= $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
CLOCK_STEP_FLOP          ?= SDFHx1_ASAP7_75t_R

# The probe is bound from the working tree into either revision, because
# the final tree holds copies of the design and bench folders only.
# file list of one revision: $(1) the tree, $(2) the list, $(3) the run, $(4) the probe output,
# $(5) the register gate output if any
workload_list     = printf '%s\n' $(addprefix $(1)/,$(WORKLOAD_FILES)) $(WORKLOAD_PROBE) \
                      +test=$(3) +seed=$(WORKLOAD_SEED) +clock_step_out=$(4) $(if $(5),+reg_gate_out=$(5)) > $(2)

# one simulation: $(1) the list, $(2) the log
workload_sim      = $(SIM) $(call sim_files,$(1)) $(call sim_top,orf_tb) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# final sources from ECO_PATCHES: $(1) the folder
workload_final    = $(CHECK_PYTHON) scripts/final_sources.py --out $(1)/final --copy "rtl tb macros design.json designs" \
                      $(WORKLOAD_ECO) > $(1)/final_sources.log 2>&1 || { cat $(1)/final_sources.log; exit 1; }

.PHONY: workload-few
workload-few:
	@rm -rf $(WORKLOAD) && mkdir -p $(WORKLOAD)
	@$(call workload_final,$(WORKLOAD))
	@$(call workload_list,.,$(WORKLOAD)/base.f,$(WORKLOAD_RUN),$(WORKLOAD)/base_clocks.txt)
	@$(call workload_list,$(WORKLOAD)/final,$(WORKLOAD)/final.f,$(WORKLOAD_RUN),$(WORKLOAD)/final_clocks.txt)
	@$(call workload_sim,$(WORKLOAD)/base.f,$(WORKLOAD)/base.log)
	@$(call workload_sim,$(WORKLOAD)/final.f,$(WORKLOAD)/final.log)
	@$(CHECK_PYTHON) scripts/workload_figures.py --run $(WORKLOAD_RUN) --base $(WORKLOAD)/base.log --final $(WORKLOAD)/final.log \
	   --base-probe $(WORKLOAD)/base_clocks.txt --final-probe $(WORKLOAD)/final_clocks.txt \
	   --lib $(WORKLOAD_LIB) > $(WORKLOAD)/figures.txt 2>&1 || { cat $(WORKLOAD)/figures.txt; exit 1; }
	@cat $(WORKLOAD)/figures.txt

.PHONY: clock-step
clock-step: $(CLOCK_STEP_SYNTH)
	@rm -rf $(CLOCK_STEP) && mkdir -p $(CLOCK_STEP)
	@$(call workload_final,$(CLOCK_STEP))
	@$(call workload_list,.,$(CLOCK_STEP)/base.f,$(CLOCK_STEP_RUN),$(CLOCK_STEP)/base_clocks.txt,$(CLOCK_STEP)/base_gates.txt)
	@$(call workload_list,$(CLOCK_STEP)/final,$(CLOCK_STEP)/final.f,$(CLOCK_STEP_RUN),$(CLOCK_STEP)/final_clocks.txt,$(CLOCK_STEP)/final_gates.txt)
	@$(call workload_sim,$(CLOCK_STEP)/base.f,$(CLOCK_STEP)/base.log)
	@$(call workload_sim,$(CLOCK_STEP)/final.f,$(CLOCK_STEP)/final.log)
	@for revision in base final; do \
	   if [ $$revision = base ]; then netlists="$(CLOCK_STEP_BASE_NETLISTS)"; else netlists="$(CLOCK_STEP_FINAL_NETLISTS)"; fi; \
	   $(CHECK_PYTHON) scripts/clock_step.py --run "$(CLOCK_STEP_RUN), $$revision" --probe $(CLOCK_STEP)/$${revision}_clocks.txt \
	     --log $(CLOCK_STEP)/$$revision.log --lib $(WORKLOAD_LIB) --gates $(CLOCK_STEP)/$${revision}_gates.txt \
	     $$(printf -- '--netlist %s ' $$netlists) --flop-lib $(CLOCK_STEP_FLOP_LIB) --flop $(CLOCK_STEP_FLOP) \
	     > $(CLOCK_STEP)/$$revision.txt 2>&1 \
	   || { cat $(CLOCK_STEP)/$$revision.txt; exit 1; }; \
	   cat $(CLOCK_STEP)/$$revision.txt; echo; \
	 done

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------

# Each level's sign-off power by kind of cell, from the whole sign-off runs
# under POWER_SOURCE (a build folder). A level without its run fails. The
# clock tree and the registers are each split into the cells below a register
# gate and the rest, and the register gates themselves are a line of the tree.
POWER_SOURCE     ?= $(or $(BUILD),build)
POWER_SPLIT       = $(or $(BUILD),build)/power_split
POWER_LEVELS     ?= orf_slice orf_sched orf orf_sched_final orf_final

power_run_orf_slice       = $(POWER_SOURCE)/signoff/orf_slice
power_run_orf_sched       = $(POWER_SOURCE)/signoff/orf_sched
power_run_orf             = $(POWER_SOURCE)/signoff/orf
power_run_orf_sched_final = $(POWER_SOURCE)/final/signoff/orf_sched
power_run_orf_final       = $(POWER_SOURCE)/final/signoff/orf
power_def_orf_slice       = $(POWER_SOURCE)/orf_slice/8_final.def
power_def_orf_sched       = $(POWER_SOURCE)/orf_sched/8_final.def
power_def_orf             = $(POWER_SOURCE)/orf/8_final.def
power_def_orf_sched_final = $(POWER_SOURCE)/final/orf_sched/8_final.def
power_def_orf_final       = $(POWER_SOURCE)/final/orf/8_final.def

# A top takes each partition's power from that partition's own run
power_block          = --block $(1)=$(power_run_$(2)),$(power_def_$(2))
power_blocks_orf           = $(call power_block,orf_slice,orf_slice) $(call power_block,orf_sched,orf_sched)
power_blocks_orf_final     = $(call power_block,orf_slice,orf_slice) $(call power_block,orf_sched,orf_sched_final)

.PHONY: power-split
power-split:
	@mkdir -p $(POWER_SPLIT)
	@status=0; \
	 $(foreach level,$(POWER_LEVELS), \
	   $(CHECK_PYTHON) scripts/power_split.py --label $(level) --run $(power_run_$(level)) --def $(power_def_$(level)) \
	     $(power_blocks_$(level)) --lib $(WORKLOAD_LIB) > $(POWER_SPLIT)/$(level).txt 2>&1 || status=1; \
	   cat $(POWER_SPLIT)/$(level).txt; echo;) \
	 exit $$status
