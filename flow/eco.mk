# ============================================================================
# eco.mk  release_disable as a metal change of the final top
# ============================================================================

# The change's sources are the final revision's with these patches applied
# after the final ones. Its layout is the routed final top with spare cells
# connected and the changed nets routed, in $(ECO_BUILD)/orf.
ECO_BUILD          := $(BUILD)/final_eco
ECO_SOURCES        := $(ECO_BUILD)/src
ECO_CHANGE_PATCHES := eco/0003-release-disable-rtl.patch eco/0004-release-disable-bench.patch

eco_sdc             = $(ECO_SOURCES)/constraints/orf.func.sdc

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Both partitions must build from exactly the final revision's files, since
# the change leaves them as they are.
.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.ok

$(ECO_BUILD)/sources.sum: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_CHANGE_PATCHES) $$(find $(FINAL_COPIED) -type f | sort) scripts/final_sources.py,,none,$(ECO_PATCHES) $(ECO_CHANGE_PATCHES))

$(ECO_BUILD)/sources.ok: $(ECO_BUILD)/sources.sum $(FINAL_BUILD)/sources.ok
	@rm -f $@
	@$(FLOW_PYTHON) scripts/final_sources.py --out $(ECO_SOURCES) --copy "$(FINAL_COPIED)" \
	   $(addprefix --same-as-base ,$(FINAL_BASE_BLOCKS)) $(foreach part,$(FINAL_PARTITIONS),--same-as-base $(part)=$(FINAL_SOURCES)) \
	   $(ECO_PATCHES) $(ECO_CHANGE_PATCHES) > $(ECO_BUILD)/sources.log 2>&1 \
	 || { cat $(ECO_BUILD)/sources.log; exit 1; }
	@tail -1 $(ECO_BUILD)/sources.log
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------

# Only the equivalence proofs read this netlist: the layout is the final
# top's, changed in its metal layers.
$(ECO_BUILD)/orf/1_synth.sum: $(ECO_BUILD)/sources.ok $(call final_blocks,orf) FORCE
	$(call content_stamp,$$(cat $(ECO_SOURCES)/orf.files) $(eco_sdc) $(SYNTH_SCRIPT) $(KIT_LIBS) $(call final_blocks,orf),,none,$(SYNTH) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO_BUILD)/orf/1_synth.v: $(ECO_BUILD)/orf/1_synth.sum | $(TOOLS_STAMP)
	@echo "synthesis of orf, release_disable"
	@mkdir -p $(ECO_BUILD)/orf/synth
	@SYNTH_TOP=orf SYNTH_OUT=$(ECO_BUILD)/orf/synth SYNTH_THREADS=$(TOOL_THREADS) \
	 SYNTH_RTL="$$(cat $(ECO_SOURCES)/orf.files)" SYNTH_SDC=$(eco_sdc) \
	 SYNTH_LIBS="$(KIT_LIBS)" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS) $(call final_block_libs,orf)" \
	 SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(call final_block_lefs,orf)" \
	 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 /usr/bin/time -f '%e s %M kB' -o $(ECO_BUILD)/orf/1_synth.time \
	 $(SYNTH) > $(ECO_BUILD)/orf/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/orf/1_synth.log; exit 1; }
	@cp $(ECO_BUILD)/orf/synth/orf.synth.v $@
	@echo "  $$(cat $(ECO_BUILD)/orf/1_synth.time)"

# ----------------------------------------------------------------------------
# Metal change
# ----------------------------------------------------------------------------

# The stage reads the routed final top as 8_final in its own folder and
# writes 9_eco beside it. The final top's database stays as it is.
$(ECO_BUILD)/orf/9_eco.sum: $(FINAL_BUILD)/orf/8_final.odb $(ECO_BUILD)/sources.ok FORCE
	$(call content_stamp,$< $(FINAL_BUILD)/orf/8_final.figures $(eco_sdc) flow/eco_release_disable.tcl $(call final_late_inputs,orf),flow/orf.tcl,eco,$(PNR))

$(ECO_BUILD)/orf/9_eco.odb: $(ECO_BUILD)/orf/9_eco.sum
	@echo "release_disable on the routed final top"
	@rm -f $@
	@ln -sfn ../../final/orf/8_final.odb $(ECO_BUILD)/orf/8_final.odb
	@ln -sfn ../../final/orf/8_final.figures $(ECO_BUILD)/orf/8_final.figures
	@FLOW_LEVEL=orf FLOW_BUILD=$(ECO_BUILD)/orf FLOW_SDC=$(eco_sdc) \
	 FLOW_HOOKS=$(PNR_HOOKS) FLOW_BLOCK_LEFS="$(call final_block_lefs,orf)" \
	 FLOW_BLOCK_LIBS="$(call final_block_libs,orf)" $(call final_late_env,orf) \
	 /usr/bin/time -f '%e s %M kB' -o $(ECO_BUILD)/orf/9_eco.time \
	 $(PNR) flow/eco_release_disable.tcl > $(ECO_BUILD)/orf/9_eco.log 2>&1 \
	 || { tail -30 $(ECO_BUILD)/orf/9_eco.log; rm -f $@; exit 1; }
	@test -s $@
	@echo "  $$(cat $(ECO_BUILD)/orf/9_eco.time)"
	@cat $(ECO_BUILD)/orf/9_eco.changes.rpt

$(ECO_BUILD)/orf/9_eco.gds: $(ECO_BUILD)/orf/9_eco.odb scripts/merge_gds.py
	@echo "gds of orf, release_disable"
	@rm -f $@
	@/usr/bin/time -f '%e s %M kB' -o $(ECO_BUILD)/orf/9_eco.gds.time \
	 klayout -zz -r scripts/merge_gds.py \
	   -rd def=$(ECO_BUILD)/orf/9_eco.def -rd out=$@ -rd layer_map=$(KIT_LAYER_MAP) \
	   -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(call final_block_lefs,orf)" \
	   -rd gds="$(KIT_CELL_GDS) $(foreach block,$(BLOCKS_orf),$(call final_block_dir,$(block))/8_final.gds)" \
	   -rd empty="$(GDS_EMPTY)" > $(ECO_BUILD)/orf/9_eco.gds.log 2>&1 \
	 || { tail -20 $(ECO_BUILD)/orf/9_eco.gds.log; rm -f $@; exit 1; }
	@test -s $@
	@echo "  $$(cat $(ECO_BUILD)/orf/9_eco.gds.time)"

# The project's frozen check still holds the changed top to the base's
# outline, pins and macros
$(ECO_BUILD)/orf/9_eco.frozen: $(ECO_BUILD)/orf/9_eco.odb $(BUILD)/orf/8_final.def scripts/check_frozen.py scripts/check_floorplan.py
	@$(FLOW_PYTHON) scripts/check_frozen.py --level orf --base $(BUILD)/orf --final $(ECO_BUILD)/orf \
	   --settings flow/orf.tcl $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(call final_block_lefs,orf)) \
	   9_eco=8_final > $@.new || { grep -v '^pass' $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "orf 9_eco: $$(tail -1 $@)"

# The top's block views must be the routed partitions' (VIEW_STAGE=8_final),
# or make would write them again from the placed ones
.PHONY: layout-eco layout-eco-files
layout-eco:
	$(MAKE) VIEW_STAGE=8_final layout-eco-files

layout-eco-files: $(ECO_BUILD)/orf/1_synth.v $(ECO_BUILD)/orf/9_eco.gds $(ECO_BUILD)/orf/9_eco.frozen

# ----------------------------------------------------------------------------
# Sign-off and checks
# ----------------------------------------------------------------------------

# One whole sign-off run of the changed top, then the project's own checks
# and flat timing on its netlist, with the final revision's partitions. The
# sign-off run also proves the changed netlist equal to the changed RTL.
.PHONY: signoff-eco own-checks-eco flat-timing-eco
signoff-eco: layout-eco
	status=0; \
	signoff run signoff/orf_final_eco.toml -j $(SIGNOFF_CORES) $(RECORD) --out $(ECO_BUILD)/signoff/orf \
	  > $(ECO_BUILD)/signoff-orf.log 2>&1 || status=1; \
	tail -1 $(ECO_BUILD)/signoff-orf.log; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) check-frame FRAME_LEVELS=orf_final_eco || status=1; \
	$(MAKE) flat-timing-eco || status=1; \
	exit $$status

eco_overrides = BUILD=$(FINAL_BUILD) FINAL_NETLIST_orf=$(ECO_BUILD)/orf/9_eco.v FLAT_NETLIST_orf=$(ECO_BUILD)/orf/9_eco.v

own-checks-eco:
	$(MAKE) $(eco_overrides) CHECKS=$(ECO_BUILD)/checks RESET_X_RTL_DIR=$(ECO_SOURCES)/rtl \
	  check-scan-orf check-reset-x check-reset-x-final check-slvt-orf

flat-timing-eco:
	$(MAKE) $(eco_overrides) FLAT=$(ECO_BUILD)/flat FLAT_LEVELS=orf FLAT_SPEF_orf=$(ECO_BUILD)/orf/9_eco.spef \
	  $(foreach mode,$(FLAT_MODES),FLAT_SDC_orf.$(mode)=$(ECO_SOURCES)/constraints/orf.$(mode).sdc \
	  $(foreach level,$(FINAL_PARTITIONS),FLAT_SDC_$(level).$(mode)=$(FINAL_SOURCES)/constraints/$(level).$(mode).sdc)) flat-timing

# Function checks of the changed revision in CI, beside the others
.PHONY: ci-function-eco
ci-function-eco: $(ECO_BUILD)/sources.ok
	signoff run signoff/orf_final_eco.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out $(ECO_BUILD)/signoff/orf.function > $(ECO_BUILD)/signoff-orf.function.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/signoff-orf.function.log; exit 1; }
	tail -8 $(ECO_BUILD)/signoff-orf.function.log

ci-function-eco: FUNCTION_CORES := 4
