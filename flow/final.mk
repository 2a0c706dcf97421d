# ============================================================================
# final.mk  Final revision from patches in the base floorplan
# ============================================================================

# The final sign-off configurations name build/final
FINAL_BUILD      := $(BUILD)/final
FINAL_SOURCES    := $(FINAL_BUILD)/src
FINAL_LEVELS     := orf_sched orf
FINAL_PARTITIONS := orf_sched

# The final RTL leaves the slice as it is, so the final top takes the base's
# signed-off slice. Its folder under the final build is a link to the
# base's, which the checks and hand-off of the final revision read.
FINAL_BASE_BLOCKS := orf_slice

# The final revision's patches, in this order, on a copy of these
ECO_PATCHES      := eco/0001-final-rtl.patch eco/0002-final-bench.patch \
                    eco/0003-release-disable-rtl.patch eco/0004-release-disable-bench.patch
FINAL_COPIED     := rtl tb macros constraints design.json designs

# The top takes the final partitions' views. Its placement may start from
# the placed partitions, its clock tree needs the routed ones.
FINAL_VIEW_STAGE ?= 8_final

final_sdc         = $(FINAL_SOURCES)/constraints/$(1).func.sdc
final_rtl         = $(FINAL_SOURCES)/$(1).files
final_base_db     = $(BUILD)/$(1)/3_pdn.odb
final_block_dir   = $(if $(filter $(1),$(FINAL_BASE_BLOCKS)),$(BUILD),$(FINAL_BUILD))/$(1)
final_block_lefs  = $(foreach block,$(BLOCKS_$(1)),$(call final_block_dir,$(block))/$(block).lef)
final_block_libs  = $(foreach block,$(BLOCKS_$(1)),$(call final_block_dir,$(block))/$(block)_SS.lib)
final_block_fast  = $(foreach block,$(BLOCKS_$(1)),$(call final_block_dir,$(block))/$(block)_FF.lib)
final_blocks      = $(call final_block_lefs,$(1)) $(call final_block_libs,$(1))

final_late_env    = KIT_FAST_LIBS="$(KIT_FAST_LIBS)" KIT_RCX_RULES=$(KIT_RCX_RULES) \
                    FLOW_BLOCK_FAST_LIBS="$(call final_block_fast,$(1))"
final_late_inputs = $(call final_sdc,$(1)) flow/setup.tcl flow/corners.tcl $(KIT_FAST_LIBS) \
                    $(call final_blocks,$(1)) $(call final_block_fast,$(1))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

.PHONY: final-sources
final-sources: $(FINAL_BUILD)/sources.ok

$(FINAL_BUILD)/sources.sum: FORCE
	$(call content_stamp,$(ECO_PATCHES) $$(find $(FINAL_COPIED) -type f | sort) scripts/final_sources.py,,none,$(ECO_PATCHES))

$(FINAL_BUILD)/sources.ok: $(FINAL_BUILD)/sources.sum
	@rm -f $@
	@$(FLOW_PYTHON) scripts/final_sources.py --out $(FINAL_SOURCES) --copy "$(FINAL_COPIED)" \
	   $(addprefix --same-as-base ,$(FINAL_BASE_BLOCKS)) $(ECO_PATCHES) \
	   > $(FINAL_BUILD)/sources.log 2>&1 || { cat $(FINAL_BUILD)/sources.log; exit 1; }
	@tail -1 $(FINAL_BUILD)/sources.log
	@touch $@

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage and output name, $(3) script, $(4) further variables
define final_stage
	@echo "$(3) of $(1), final revision"
	@rm -f $(FINAL_BUILD)/$(1)/$(2).odb
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(FINAL_BUILD)/$(1) FLOW_SDC=$(call final_sdc,$(1)) \
	 FLOW_HOOKS=$(PNR_HOOKS) FLOW_BLOCK_LEFS="$(call final_block_lefs,$(1))" \
	 FLOW_BLOCK_LIBS="$(call final_block_libs,$(1))" $(4) \
	 /usr/bin/time -f '%e s %M kB' -o $(FINAL_BUILD)/$(1)/$(2).time \
	 $(PNR) flow/$(3).tcl > $(FINAL_BUILD)/$(1)/$(2).log 2>&1 \
	 || { tail -30 $(FINAL_BUILD)/$(1)/$(2).log; rm -f $(FINAL_BUILD)/$(1)/$(2).odb; exit 1; }
	@test -s $(FINAL_BUILD)/$(1)/$(2).odb
	@echo "  $$(cat $(FINAL_BUILD)/$(1)/$(2).time)"
endef

# The base's database is read, never rebuilt, by the frozen stage: the final
# revision keeps whatever floorplan and grid the base build holds.
define final_level_rules

# Synthesis of the patched sources, listed by the copy's design descriptions
$(FINAL_BUILD)/$(1)/1_synth.sum: $(FINAL_BUILD)/sources.ok $(call final_blocks,$(1)) FORCE
	$$(call content_stamp,$$$$(cat $(call final_rtl,$(1))) $(call final_sdc,$(1)) $(SYNTH_SCRIPT) $(KIT_LIBS) $(call final_blocks,$(1)),,none,$(SYNTH) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(FINAL_BUILD)/$(1)/1_synth.v: $(FINAL_BUILD)/$(1)/1_synth.sum | $(TOOLS_STAMP)
	@echo "synthesis of $(1), final revision"
	@mkdir -p $(FINAL_BUILD)/$(1)/synth
	@test -s $(call final_rtl,$(1)) || { echo "no sources of $(1) in $(call final_rtl,$(1))"; exit 1; }
	@SYNTH_TOP=$(1) SYNTH_OUT=$(FINAL_BUILD)/$(1)/synth SYNTH_THREADS=$(TOOL_THREADS) \
	 SYNTH_RTL="$$$$(cat $(call final_rtl,$(1)))" SYNTH_SDC=$(call final_sdc,$(1)) \
	 SYNTH_LIBS="$(KIT_LIBS)" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS) $(call final_block_libs,$(1))" \
	 SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(call final_block_lefs,$(1))" \
	 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 /usr/bin/time -f '%e s %M kB' -o $(FINAL_BUILD)/$(1)/1_synth.time \
	 $(SYNTH) > $(FINAL_BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(FINAL_BUILD)/$(1)/1_synth.log; exit 1; }
	@cp $(FINAL_BUILD)/$(1)/synth/$(1).synth.v $$@
	@echo "  $$$$(cat $(FINAL_BUILD)/$(1)/1_synth.time)"

$(FINAL_BUILD)/$(1)/1_synth.cells: $(FINAL_BUILD)/$(1)/1_synth.v scripts/cell_report.py
	@$(FLOW_PYTHON) scripts/cell_report.py $$< $(KIT_LIBS) $(KIT_MACRO_LIBS) $(call final_block_libs,$(1)) > $$@.new || true
	@mv $$@.new $$@
	@cat $$@

# Floorplan and power grid of the base under the new netlist
$(FINAL_BUILD)/$(1)/3_pdn.sum: $(FINAL_BUILD)/$(1)/1_synth.v FORCE
	@test -s $(call final_base_db,$(1)) || { echo "no base floorplan $(call final_base_db,$(1)): make pdn-$(1) first"; exit 1; }
	$$(call content_stamp,$$< $(call final_base_db,$(1)) $(call final_sdc,$(1)) flow/frozen.tcl flow/setup.tcl $(call final_blocks,$(1)),flow/$(1).tcl,floorplan,$(PNR))

$(FINAL_BUILD)/$(1)/3_pdn.odb: $(FINAL_BUILD)/$(1)/3_pdn.sum
	$$(call final_stage,$(1),3_pdn,frozen,FLOW_NETLIST=$(FINAL_BUILD)/$(1)/1_synth.v FLOW_BASE_DB=$(call final_base_db,$(1)))

# Scan swap and placement, as in the base
$(FINAL_BUILD)/$(1)/4_scan.sum: $(FINAL_BUILD)/$(1)/3_pdn.odb FORCE
	$$(call content_stamp,$$< flow/scan_swap.tcl flow/setup.tcl $(call final_blocks,$(1)) $(wildcard $(PNR_HOOKS)/scan.tcl),flow/$(1).tcl,scan,$(PNR))

$(FINAL_BUILD)/$(1)/5_place.sum: $(FINAL_BUILD)/$(1)/4_scan.odb FORCE
	$$(call content_stamp,$$< $(call final_sdc,$(1)) flow/place.tcl flow/place_regions.tcl flow/place_write_gates.tcl flow/place_reg_gates.tcl flow/place_port_buffers.tcl flow/spares.tcl flow/setup.tcl $(call final_blocks,$(1)) $(wildcard $(PNR_HOOKS)/place.tcl $(PNR_HOOKS)/place_report.tcl),flow/$(1).tcl,place|spare,$(PNR))

$(FINAL_BUILD)/$(1)/4_scan.odb: $(FINAL_BUILD)/$(1)/4_scan.sum
	$$(call final_stage,$(1),4_scan,scan_swap)

$(FINAL_BUILD)/$(1)/5_place.odb: $(FINAL_BUILD)/$(1)/5_place.sum
	$$(call final_stage,$(1),5_place,place)

# Clock tree, routing and final layout
$(FINAL_BUILD)/$(1)/6_cts.sum: $(FINAL_BUILD)/$(1)/5_place.odb FORCE
	$$(call content_stamp,$$< flow/cts.tcl $(call final_late_inputs,$(1)) $(wildcard $(PNR_HOOKS)/cts.tcl),flow/$(1).tcl,cts,$(PNR))

$(FINAL_BUILD)/$(1)/7_route.sum: $(FINAL_BUILD)/$(1)/6_cts.odb FORCE
	$$(call content_stamp,$$< flow/route.tcl $(call final_late_inputs,$(1)) $(wildcard $(PNR_HOOKS)/route.tcl),flow/$(1).tcl,route,$(PNR))

$(FINAL_BUILD)/$(1)/8_final.sum: $(FINAL_BUILD)/$(1)/7_route.odb FORCE
	$$(call content_stamp,$$< flow/final.tcl $(call final_late_inputs,$(1)) $(wildcard $(PNR_HOOKS)/final.tcl),flow/$(1).tcl,final,$(PNR))

$(FINAL_BUILD)/$(1)/6_cts.odb: $(FINAL_BUILD)/$(1)/6_cts.sum
	$(if $(BLOCKS_$(1)),@test "$(FINAL_VIEW_STAGE)" = 8_final || { echo "the tree of $(1) needs the routed partitions' views: FINAL_VIEW_STAGE=8_final"; exit 1; })
	$$(call final_stage,$(1),6_cts,cts,$(call final_late_env,$(1)))

$(FINAL_BUILD)/$(1)/7_route.odb: $(FINAL_BUILD)/$(1)/7_route.sum
	$$(call final_stage,$(1),7_route,route,$(call final_late_env,$(1)))

$(FINAL_BUILD)/$(1)/8_final.odb: $(FINAL_BUILD)/$(1)/8_final.sum
	$$(call final_stage,$(1),8_final,final,$(call final_late_env,$(1)))

$(FINAL_BUILD)/$(1)/8_final.gds: $(FINAL_BUILD)/$(1)/8_final.odb scripts/merge_gds.py
	@echo "gds of $(1), final revision"
	@rm -f $$@
	@/usr/bin/time -f '%e s %M kB' -o $(FINAL_BUILD)/$(1)/8_final.gds.time \
	 klayout -zz -r scripts/merge_gds.py \
	   -rd def=$(FINAL_BUILD)/$(1)/8_final.def -rd out=$$@ -rd layer_map=$(KIT_LAYER_MAP) \
	   -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(call final_block_lefs,$(1))" \
	   -rd gds="$(KIT_CELL_GDS) $(foreach block,$(BLOCKS_$(1)),$(call final_block_dir,$(block))/8_final.gds)" \
	   -rd empty="$(GDS_EMPTY)" > $(FINAL_BUILD)/$(1)/8_final.gds.log 2>&1 \
	 || { tail -20 $(FINAL_BUILD)/$(1)/8_final.gds.log; rm -f $$@; exit 1; }
	@test -s $$@
	@echo "  $$$$(cat $(FINAL_BUILD)/$(1)/8_final.gds.time)"

# Floorplan held against the base, after the frozen stage, at placement
# and on the routed layout
$(FINAL_BUILD)/$(1)/%.frozen: $(FINAL_BUILD)/$(1)/%.odb $(BUILD)/$(1)/%.def scripts/check_frozen.py scripts/check_floorplan.py
	@$(FLOW_PYTHON) scripts/check_frozen.py --level $(1) --base $(BUILD)/$(1) --final $(FINAL_BUILD)/$(1) \
	   --settings flow/$(1).tcl $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(call final_block_lefs,$(1))) \
	   $$* > $$@.new || { grep -v '^pass' $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@echo "$(1) $$*: $$$$(tail -1 $$@) $$$$(grep '^$$* final ' $$@ | cut -d' ' -f3-)"

.PHONY: synth-final-$(1) pdn-final-$(1) place-final-$(1) route-final-$(1) layout-final-$(1)
synth-final-$(1): $(FINAL_BUILD)/$(1)/1_synth.cells
pdn-final-$(1): $(FINAL_BUILD)/$(1)/3_pdn.frozen
place-final-$(1): $(FINAL_BUILD)/$(1)/3_pdn.frozen $(FINAL_BUILD)/$(1)/5_place.frozen
route-final-$(1): $(FINAL_BUILD)/$(1)/7_route.odb
layout-final-$(1): $(FINAL_BUILD)/$(1)/8_final.gds $(FINAL_BUILD)/$(1)/8_final.frozen

endef

$(foreach level,$(FINAL_LEVELS),$(eval $(call final_level_rules,$(level))))

# ----------------------------------------------------------------------------
# Views of the final partitions
# ----------------------------------------------------------------------------

define final_view_rules

$(FINAL_BUILD)/$(1)/$(1)_$(2).sum: $(FINAL_BUILD)/$(1)/$(FINAL_VIEW_STAGE).odb FORCE
	$$(call content_stamp,$$< $(call final_sdc,$(1)) flow/views.tcl flow/setup.tcl $(call kit_libs,$(2)),flow/$(1).tcl,views,$(PNR))

$(FINAL_BUILD)/$(1)/$(1)_$(2).lib: $(FINAL_BUILD)/$(1)/$(1)_$(2).sum
	@echo "views of $(1) at $(2), final revision"
	@rm -f $$@
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(FINAL_BUILD)/$(1) FLOW_SDC=$(call final_sdc,$(1)) \
	 FLOW_HOOKS=$(PNR_HOOKS) FLOW_CORNER=$(2) KIT_LIBS="$(call kit_libs,$(2))" \
	 FLOW_VIEW_STAGE=$(FINAL_VIEW_STAGE) \
	 /usr/bin/time -f '%e s %M kB' -o $(FINAL_BUILD)/$(1)/6_views_$(2).time \
	 $(PNR) flow/views.tcl > $(FINAL_BUILD)/$(1)/6_views_$(2).log 2>&1 \
	 || { tail -30 $(FINAL_BUILD)/$(1)/6_views_$(2).log; rm -f $$@; exit 1; }
	@test -s $$@
	@echo "  $$$$(cat $(FINAL_BUILD)/$(1)/6_views_$(2).time)"

endef

$(foreach level,$(FINAL_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call final_view_rules,$(level),$(corner)))))

define final_abstract_rules

$(FINAL_BUILD)/$(1)/$(1).lef: $(FINAL_BUILD)/$(1)/$(1)_SS.lib
	@test -s $$@ || { echo "$$@ is missing: remove $(FINAL_BUILD)/$(1)/$(1)_SS.sum"; exit 1; }

.PHONY: views-final-$(1)
views-final-$(1): $(FINAL_BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_BUILD)/$(1)/$(1)_$(corner).lib)

endef

$(foreach level,$(FINAL_PARTITIONS),$(eval $(call final_abstract_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout and sign-off
# ----------------------------------------------------------------------------

# Partitions first, each with its views from the routed block, then the top
.PHONY: layout-final signoff-final own-checks-final flat-timing-final
layout-final: final-base-blocks
	$(MAKE) layout-final-orf_sched views-final-orf_sched
	$(MAKE) VIEW_STAGE=8_final layout-final-orf

# The base slice to GDS with its routed views, and its link
.PHONY: final-base-blocks
final-base-blocks: final-sources
	$(MAKE) $(addprefix final-,$(FINAL_BASE_BLOCKS))
	@for block in $(FINAL_BASE_BLOCKS); do \
	  test -L $(FINAL_BUILD)/$$block || { rm -rf $(FINAL_BUILD)/$$block; ln -s ../$$block $(FINAL_BUILD)/$$block; }; \
	done

# One whole sign-off run a level, one at a time, then the project's own
# checks on the final netlists. A level's failure does not stop the later
# ones, and the target fails at the end.
signoff-final: layout-final
	status=0; \
	for block in $(FINAL_BASE_BLOCKS); do \
	  test -s $(BUILD)/signoff/$$block/report.json || \
	    signoff run signoff/$$block.toml -j $(SIGNOFF_CORES) $(RECORD) \
	      > $(BUILD)/signoff-$$block.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff-$$block.log; \
	done; \
	for level in $(FINAL_LEVELS); do \
	  signoff run signoff/$${level}_final.toml -j $(SIGNOFF_CORES) $(RECORD) --out $(FINAL_BUILD)/signoff/$$level \
	    > $(FINAL_BUILD)/signoff-$$level.log 2>&1 || status=1; \
	  tail -1 $(FINAL_BUILD)/signoff-$$level.log; \
	done; \
	$(MAKE) own-checks-final || status=1; \
	$(MAKE) -k check-frame FRAME_LEVELS="$(addsuffix _final,$(FINAL_LEVELS))" || status=1; \
	$(MAKE) flat-timing-final || status=1; \
	exit $$status

# The checks' make files read the build folder given to them. Their
# targets build no layout, so the base's flow rules stay idle there.
own-checks-final:
	$(MAKE) BUILD=$(FINAL_BUILD) RESET_X_RTL_DIR=$(FINAL_SOURCES)/rtl own-checks

flat-timing-final:
	$(MAKE) BUILD=$(FINAL_BUILD) $(foreach level,$(FINAL_LEVELS),$(foreach mode,$(FLAT_MODES), \
	  FLAT_SDC_$(level).$(mode)=$(FINAL_SOURCES)/constraints/$(level).$(mode).sdc)) flat-timing

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Function checks of each final level, beside the base's
.PHONY: ci-function-final
ci-function-final: $(addprefix ci-function-final-,$(FINAL_LEVELS))

$(addprefix ci-function-final-,$(FINAL_LEVELS)): ci-function-final-%: $(FINAL_BUILD)/sources.ok
	signoff run signoff/$*_final.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out $(FINAL_BUILD)/signoff/$*.function > $(FINAL_BUILD)/signoff-$*.function.log 2>&1 \
	  || { tail -40 $(FINAL_BUILD)/signoff-$*.function.log; exit 1; }
	tail -8 $(FINAL_BUILD)/signoff-$*.function.log
