# ============================================================================
# handoff.mk  Hand-off views of the top and their checks
# ============================================================================

BUILD            ?= build

# The base revision is built in $(BUILD), the final one in $(BUILD)/final:
# make handoff HANDOFF_REVISION=final
HANDOFF_REVISION ?= base
HANDOFF_SOURCE   ?= $(if $(filter base,$(HANDOFF_REVISION)),$(BUILD),$(BUILD)/$(HANDOFF_REVISION))
HANDOFF          := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_CHECKS   := $(HANDOFF)/checks

HANDOFF_TOP      := orf
HANDOFF_PARTS    := orf_slice orf_sched
HANDOFF_LEVELS   := $(HANDOFF_PARTS) $(HANDOFF_TOP)
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_THREADS  := 4
HANDOFF_PYTHON   := python3
HANDOFF_TIME      = /usr/bin/time -f '%e s %M kB' -o $(1).time

# Layers on which the abstract must hold VDD and VSS pins: those of the
# top's own supply pins in its layout settings
HANDOFF_SUPPLY_LAYERS ?= $(strip $(shell awk '$$1 == "set" && $$2 == "pdn(pin_layer)" { $$1 = $$2 = ""; print }' \
                           flow/$(HANDOFF_TOP).tcl | tr -d '{}'))

# Routed top of the revision
HANDOFF_TOP_DIR   ?= $(HANDOFF_SOURCE)/$(HANDOFF_TOP)
HANDOFF_TOP_STAGE ?= 8_final

# Constraints of the same revision
HANDOFF_CONSTRAINTS ?= $(if $(filter base,$(HANDOFF_REVISION)),constraints,$(BUILD)/final/src/constraints)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

handoff_level      = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_DIR),$(HANDOFF_SOURCE)/$(1))
handoff_stage      = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_STAGE),8_final)
handoff_file       = $(call handoff_level,$(1))/$(call handoff_stage,$(1)).$(2)
handoff_block_lefs = $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_SOURCE)/$(part)/$(part).lef)
handoff_block_libs = $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_SOURCE)/$(part)/$(part)_$(1).lib)

HANDOFF_INPUTS   := $(foreach level,$(HANDOFF_LEVELS),$(foreach type,odb def v,$(call handoff_file,$(level),$(type)))) \
                    $(call handoff_file,$(HANDOFF_TOP),gds) $(handoff_block_lefs) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(corner)))

# The layout is read, never rebuilt: its files are stamped by content, and
# a missing one stops the hand-off.
$(HANDOFF_WORK)/source.sum: FORCE
	$(call content_stamp,$(HANDOFF_INPUTS),,none,$(PNR))

# $(1) step, $(2) level, $(3) log stem, $(4) further variables
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_STEP=$(1) HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	 FLOW_LEVEL=$(2) FLOW_BUILD=$(call handoff_level,$(2)) HANDOFF_STAGE=$(call handoff_stage,$(2)) FLOW_HOOKS=$(PNR_HOOKS) \
	 FLOW_BLOCK_LEFS="$(if $(filter $(HANDOFF_TOP),$(2)),$(handoff_block_lefs))" $(4) \
	 $(call HANDOFF_TIME,$(HANDOFF_WORK)/$(3)) \
	 $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(3).log 2>&1 \
	 || { tail -30 $(HANDOFF_WORK)/$(3).log; rm -f $@; exit 1; }
	@test -s $@
	@echo "  $$(cat $(HANDOFF_WORK)/$(3).time)"
endef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define handoff_spef_rule
$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_WORK)/source.sum flow/handoff.tcl
	@echo "parasitics of $(1) at $(2)"
	$$(call handoff_session,spef,$(1),spef_$(1)_$(2),HANDOFF_CORNER=$(2) KIT_RCX_RULES=$$(KIT_RCX_RULES))
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------

# The views read the functional SDC without its port drivers, which
# write_timing_model would count into every arc
$(HANDOFF_WORK)/$(HANDOFF_TOP).func.views.sdc: $(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).func.sdc
	@mkdir -p $(@D)
	@awk '!/^[[:space:]]*set_driving_cell[[:space:]]/' $< > $@

define handoff_view_rule
$(HANDOFF)/$(HANDOFF_TOP)_$(1).lib: $(HANDOFF_WORK)/source.sum $(HANDOFF)/$(HANDOFF_TOP)_$(1).spef \
                                   $(HANDOFF_WORK)/$(HANDOFF_TOP).func.views.sdc $(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).func.sdc \
                                   flow/handoff.tcl
	@echo "timing view of $(HANDOFF_TOP) at $(1)"
	$$(call handoff_session,views,$(HANDOFF_TOP),views_$(1),HANDOFF_CORNER=$(1) \
	   FLOW_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP).func.views.sdc HANDOFF_FULL_SDC=$(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).func.sdc \
	   KIT_LIBS="$$(call kit_libs,$(1))" \
	   FLOW_BLOCK_LIBS="$(call handoff_block_libs,$(1))")
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(corner))))

# The slow session writes the abstract too
$(HANDOFF)/$(HANDOFF_TOP).lef: $(HANDOFF)/$(HANDOFF_TOP)_SS.lib
	@test -s $@ || { echo "$@ is missing: remove $<"; exit 1; }

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# Copies of each partition under the top, as instance and partition, from
# the flat timing rules
HANDOFF_COPIES    = $(foreach part,$(HANDOFF_PARTS),$(foreach copy,$(FLAT_COPIES_$(part)),$(copy) $(part)))

define handoff_sdc_rule
$(HANDOFF)/$(HANDOFF_TOP).$(1).sdc: $(HANDOFF_WORK)/source.sum $(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).$(1).sdc \
                                   $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_SS.spef $(HANDOFF)/$(level)_FF.spef) \
                                   flow/handoff.tcl
	@echo "constraints of $(HANDOFF_TOP) in $(1)"
	$$(call handoff_session,sdc,$(HANDOFF_TOP),sdc_$(1),HANDOFF_MODE=$(1) \
	   FLOW_SDC=$(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).$(1).sdc KIT_FAST_LIBS="$$(KIT_FAST_LIBS)" \
	   HANDOFF_NETLISTS="$(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),v))" \
	   HANDOFF_COPIES="$(HANDOFF_COPIES)")
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

$(HANDOFF)/$(HANDOFF_TOP).gds: $(HANDOFF_WORK)/source.sum
	@cp $(call handoff_file,$(HANDOFF_TOP),gds) $@

# The partitions' modules ahead of the top's, in one file
$(HANDOFF)/$(HANDOFF_TOP).v: $(HANDOFF_WORK)/source.sum
	@cat $(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),v)) > $@

HANDOFF_VIEWS    := $(addprefix $(HANDOFF)/$(HANDOFF_TOP),.gds .lef .v) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib) \
                    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_TOP).$(mode).sdc)

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Ring of rows around the block in the placement check, in um, and the
# largest difference between a view and flat timing in an input's slack or
# an output's arrival. The views' tables are read at the slews of the
# wrapper's ports, which moves a port by a few ps.
HANDOFF_MARGIN_UM     := 10
HANDOFF_FLAT_DIFF_PS  := 5.0
HANDOFF_CHECKER       := $(HANDOFF_PYTHON) scripts/handoff_views.py
HANDOFF_KIT_LIBS_ALL   = $(call kit_libs,$(1)) $(KIT_MACRO_LIBS)

HANDOFF_CHECK_NAMES   := pins gds block $(foreach corner,$(HANDOFF_CORNERS),interface_$(corner)) flat_SS flat_FF \
                         $(foreach corner,$(HANDOFF_CORNERS),netlist_$(corner)) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode))
HANDOFF_RESULTS       := $(foreach name,$(HANDOFF_CHECK_NAMES),$(HANDOFF_CHECKS)/$(name).result)

# A check that passes writes its verdict line to NAME.result, one that
# fails to NAME.failed, so that a failed check runs again. A check that
# stops ends on another line, which fails.
define handoff_verdict
	@tail -1 $(1) | awk '/^(pass|fail) / { print; next } { print "fail $(basename $(notdir $@)): stopped: " $$0 }' > $@.new
	@cat $@.new
	@if grep -q '^pass ' $@.new; then rm -f $(basename $@).failed; mv $@.new $@; \
	 else rm -f $@; mv $@.new $(basename $@).failed; exit 1; fi
endef

$(HANDOFF_CHECKS)/$(HANDOFF_TOP)_wrapper.v: $(HANDOFF)/$(HANDOFF_TOP).v scripts/handoff_views.py
	@mkdir -p $(@D)
	@$(HANDOFF_CHECKER) wrapper --netlist $< --top $(HANDOFF_TOP) --out $@

# Pins of the abstract against the DEF, and of the timing views against the
# netlist and the abstract
$(HANDOFF_CHECKS)/pins.result: $(HANDOFF_WORK)/source.sum $(addprefix $(HANDOFF)/$(HANDOFF_TOP),.lef .v .func.sdc) \
                               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib) scripts/handoff_views.py
	@mkdir -p $(@D)
	@echo "check of the pins"
	@$(HANDOFF_CHECKER) pins --top $(HANDOFF_TOP) --lef $(HANDOFF)/$(HANDOFF_TOP).lef \
	   --libs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib) \
	   --netlist $(HANDOFF)/$(HANDOFF_TOP).v --def $(call handoff_file,$(HANDOFF_TOP),def) \
	   --sdc $(HANDOFF)/$(HANDOFF_TOP).func.sdc --supply-layers "$(HANDOFF_SUPPLY_LAYERS)" \
	   > $(HANDOFF_CHECKS)/pins.txt 2>&1 || true
	$(call handoff_verdict,$(HANDOFF_CHECKS)/pins.txt)

# The GDS against the DEF that it was streamed from
$(HANDOFF_CHECKS)/gds.result: $(HANDOFF_WORK)/source.sum $(HANDOFF)/$(HANDOFF_TOP).gds scripts/handoff_views.py
	@mkdir -p $(@D)
	@echo "check of the GDS"
	@$(call HANDOFF_TIME,$(HANDOFF_CHECKS)/gds) $(HANDOFF_CHECKER) gds --gds $(HANDOFF)/$(HANDOFF_TOP).gds \
	   --def $(call handoff_file,$(HANDOFF_TOP),def) --layer-map $(KIT_LAYER_MAP) --empty "$(GDS_EMPTY)" \
	   > $(HANDOFF_CHECKS)/gds.txt 2>&1 || true
	$(call handoff_verdict,$(HANDOFF_CHECKS)/gds.txt)

# $(1) check, $(2) script, $(3) further variables
define handoff_check_session
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/$(1).figures
	@HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_CHECK_OUT=$(HANDOFF_CHECKS)/$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) $(3) \
	 $(call HANDOFF_TIME,$(HANDOFF_CHECKS)/$(1)) \
	 $(PNR) $(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1 \
	 || { tail -20 $(HANDOFF_CHECKS)/$(1).log; rm -f $@; \
	      echo "fail $(notdir $(basename $@)): the session $(1) stopped" | tee $(basename $@).failed; exit 1; }
endef

# Figures that must hold: NAME OP VALUE, with VALUE a number or another name
define handoff_figures
	@awk -v rules="$(strip $(2))" -v check=$(3) \
	   'BEGIN { count = split(rules, word, " ") } \
	    { figure[$$1] = $$2; summary = summary (summary == "" ? "" : ", ") $$1 " " $$2 } \
	    END { for (i = 1; i + 2 <= count; i += 3) { \
	            left = word[i]; right = (word[i + 2] in figure) ? figure[word[i + 2]] : word[i + 2]; \
	            if (!(left in figure)) { faults = faults (faults == "" ? "" : ", ") "no figure " left; continue } \
	            value = figure[left] + 0; right += 0; op = word[i + 1]; \
	            ok = (op == "==") ? value == right : (op == ">=") ? value >= right : (op == ">") ? value > right : 0; \
	            if (!ok) faults = faults (faults == "" ? "" : ", ") left " " figure[left] " against " op " " word[i + 2] } \
	          print (faults == "" ? "pass " check ": " summary : "fail " check ": " faults) }' \
	   $(1) > $(HANDOFF_CHECKS)/$(3).verdict
	$(call handoff_verdict,$(HANDOFF_CHECKS)/$(3).verdict)
endef

# The abstract and the three views placed and routed to as a block
$(HANDOFF_CHECKS)/block.result: $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF_CHECKS)/$(HANDOFF_TOP)_wrapper.v \
                                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib) scripts/handoff_block.tcl
	@echo "check of the abstract and views as a placed block"
	$(call handoff_check_session,block,scripts/handoff_block.tcl,HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_TOP).lef \
	   HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/$(HANDOFF_TOP)_wrapper.v HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	   HANDOFF_MARGIN=$(HANDOFF_MARGIN_UM) \
	   $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_KIT_LIBS_$(corner)="$(call kit_libs,$(corner))" \
	     HANDOFF_LIB_$(corner)=$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib))
	$(call handoff_figures,$(HANDOFF_CHECKS)/block.figures,link_warnings == 0 connected_pins == wrapper_ports \
	   unconnected_pins == 0 route_overflow == 0 unrouted_pins == 0 \
	   $(foreach corner,$(HANDOFF_CORNERS),setup_ends_$(corner) > 0 hold_ends_$(corner) > 0),block)

# Port timing of each view in its wrapper: the hand-off budgets counted
# from the view's own insertion delay (interface), and the flat timing's
# port delays (view_flat)
# $(1) check, $(2) corner, $(3) figures of the reference arrivals
define handoff_interface_session
	$(call handoff_check_session,$(1),scripts/handoff_interface.tcl,HANDOFF_CORNER=$(2) \
	   HANDOFF_KIT_LIBS="$(call kit_libs,$(2))" HANDOFF_LIB=$(HANDOFF)/$(HANDOFF_TOP)_$(2).lib \
	   HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/$(HANDOFF_TOP)_wrapper.v HANDOFF_FIGURES=$(3) \
	   HANDOFF_SDC=$(HANDOFF)/$(HANDOFF_TOP).func.sdc)
endef

HANDOFF_INTERFACE_INPUTS = $(HANDOFF)/$(HANDOFF_TOP).func.sdc $(HANDOFF_CHECKS)/$(HANDOFF_TOP)_wrapper.v \
                           scripts/handoff_interface.tcl

$(HANDOFF_CHECKS)/interface_%.result: $(HANDOFF_INTERFACE_INPUTS) $(HANDOFF)/$(HANDOFF_TOP)_%.lib
	@echo "check of the port timing at $*"
	$(call handoff_interface_session,interface_$*,$*,$(HANDOFF_WORK)/$(HANDOFF_TOP)_$*.figures)
	$(call handoff_figures,$(HANDOFF_CHECKS)/interface_$*.figures,setup_wns_ps >= 0 hold_wns_ps >= 0,interface_$*)

# Flat timing of the top, by the project's flat timing session, with every
# port's worst slack and arrival and the reference arrivals of its port
# delays
.PRECIOUS: $(HANDOFF_CHECKS)/flat_%.references
$(HANDOFF_CHECKS)/flat_%.references: $(HANDOFF_WORK)/source.sum $(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).func.sdc \
                                     scripts/flat_timing.tcl scripts/handoff_flat_ports.tcl
	@echo "flat timing of $(HANDOFF_TOP)'s ports at $*"
	$(call handoff_check_session,flat_$*,scripts/handoff_flat_ports.tcl,FLAT_LEVEL=$(HANDOFF_TOP) \
	   FLAT_THREADS=$(HANDOFF_THREADS) FLAT_LIBS="$(call kit_libs,$*) $(KIT_MACRO_LIBS)" \
	   FLAT_NETLISTS="$(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),v))" \
	   FLAT_SPEF=$(call handoff_file,$(HANDOFF_TOP),spef) \
	   FLAT_BLOCK_SPEFS="$(foreach part,$(HANDOFF_PARTS),$(foreach copy,$(FLAT_COPIES_$(part)),$(copy) $(HANDOFF_SOURCE)/$(part)/8_final.spef))" \
	   FLAT_SDC=$(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP).func.sdc)
	@test -s $@ && test -s $(HANDOFF_CHECKS)/flat_$*.ports.tsv

# The view under the flat timing's port delays, port by port against it
$(HANDOFF_CHECKS)/flat_%.result: $(HANDOFF_CHECKS)/flat_%.references $(HANDOFF)/$(HANDOFF_TOP)_%.lib \
                                 $(HANDOFF_INTERFACE_INPUTS) scripts/handoff_views.py
	@echo "check of the port timing at $* against flat timing"
	$(call handoff_interface_session,view_flat_$*,$*,$<)
	@$(HANDOFF_CHECKER) compare --name flat_$* --flat $(HANDOFF_CHECKS)/flat_$*.ports.tsv \
	   --view $(HANDOFF_CHECKS)/view_flat_$*.ports.tsv --sdc $(HANDOFF)/$(HANDOFF_TOP).func.sdc \
	   --tolerance $(HANDOFF_FLAT_DIFF_PS) \
	   > $(HANDOFF_CHECKS)/flat_$*.txt 2>&1 || true
	$(call handoff_verdict,$(HANDOFF_CHECKS)/flat_$*.txt)

# The netlist linked on the kit's cells, and every net annotated from the
# parasitics of its corner
define handoff_netlist_rule
$(HANDOFF_CHECKS)/netlist_$(1).result: $(HANDOFF)/$(HANDOFF_TOP).v \
                                       $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_$(1).spef) scripts/handoff_netlist.tcl
	@echo "check of the netlist and parasitics at $(1)"
	$$(call handoff_check_session,netlist_$(1),scripts/handoff_netlist.tcl,HANDOFF_CORNER=$(1) \
	   HANDOFF_KIT_LIBS="$$(call HANDOFF_KIT_LIBS_ALL,$(1))" HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_TOP).v \
	   HANDOFF_PARTS="$(HANDOFF_PARTS)" $(foreach level,$(HANDOFF_LEVELS),HANDOFF_SPEF_$(level)=$(HANDOFF)/$(level)_$(1).spef))
	$$(call handoff_figures,$(HANDOFF_CHECKS)/netlist_$(1).figures,empty_boxes == 0 spef_warnings == 0 \
	   unannotated_drivers == 0 partly_annotated_drivers == 0 $(foreach part,$(HANDOFF_PARTS),instances_$(part) > 0),netlist_$(1))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_netlist_rule,$(corner))))

# Each mode's SDC read on the netlist and slow parasitics, and met there
define handoff_sdc_check_rule
$(HANDOFF_CHECKS)/sdc_$(1).result: $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP).$(1).sdc \
                                   $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_SS.spef) scripts/handoff_netlist.tcl
	@echo "check of the constraints of $(1) at SS"
	$$(call handoff_check_session,sdc_$(1),scripts/handoff_netlist.tcl,HANDOFF_CORNER=SS \
	   HANDOFF_KIT_LIBS="$$(call HANDOFF_KIT_LIBS_ALL,SS)" HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_TOP).v \
	   HANDOFF_PARTS="$(HANDOFF_PARTS)" $(foreach level,$(HANDOFF_LEVELS),HANDOFF_SPEF_$(level)=$(HANDOFF)/$(level)_SS.spef) \
	   HANDOFF_SDC=$(HANDOFF)/$(HANDOFF_TOP).$(1).sdc)
	$$(call handoff_figures,$(HANDOFF_CHECKS)/sdc_$(1).figures,sdc_warnings == 0 unannotated_drivers == 0 \
	   setup_wns_ps >= 0 hold_wns_ps >= 0,sdc_$(1))
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check_rule,$(mode))))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Sessions run one at a time, since each takes HANDOFF_THREADS threads.
# Every check runs, a failed one included, and the target fails at the end.
.NOTPARALLEL: handoff-views handoff-checks
.PHONY: handoff handoff-checks
handoff-checks: $(HANDOFF_RESULTS)

handoff: handoff-views
	@status=0; \
	for result in $(HANDOFF_RESULTS); do \
	  $(MAKE) --no-print-directory $$result || status=1; \
	done; \
	{ echo "Hand-off of $(HANDOFF_TOP), revision $(HANDOFF_REVISION), from $(HANDOFF_SOURCE)"; \
	  for result in $(HANDOFF_RESULTS); do \
	    failed=$${result%.result}.failed; \
	    if test -s $$failed; then tail -1 $$failed; elif test -s $$result; then cat $$result; \
	    else echo "fail $$(basename $$result .result): not run"; fi; \
	  done; } > $(HANDOFF)/summary.txt; \
	echo; cat $(HANDOFF)/summary.txt; \
	exit $$status
