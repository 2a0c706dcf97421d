# ============================================================================
# tools.mk  Tool names, versions and options
# ============================================================================

# ----------------------------------------------------------------------------
# Names and versions
# ----------------------------------------------------------------------------

SYNTH_TOOL     := gatesyn
PNR_TOOL       := laypnr
EQUIV_TOOL     := eqcheck
SIM_TOOL       := poppy

SYNTH_VERSION  := 0.19.0
PNR_VERSION    := 0.25.0
EQUIV_VERSION  := 0.14.0
SIM_VERSION    := 2026-12-14

TOOL_THREADS   := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the *x1p* and
# *xp* cells, which crowd the pins on M1.
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*
SYNTH_EFFORT   := medium
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH          := $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR            := $(PNR_TOOL) -exit -no_init -no_splash -threads $(TOOL_THREADS)
PNR_HOOKS      := tools/hooks

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_BUDGET_S := 1800
EQUIV          := EQUIV_THREADS=$(TOOL_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) sh tools/equivalence.sh

# The placed netlist of a level against its RTL, and the CI's level. The
# layout is read, never rebuilt here, since the top's placement needs the
# routed partitions' views: a missing netlist fails the check.
equivalence-%:
	@$(EQUIV_ENV) $(EQUIV) $* $(or $(BUILD),build)/$* "$(RTL_$*)" "$(KIT_LIBS) $(KIT_MACRO_LIBS)"

.PHONY: ci-equivalence
ci-equivalence: equivalence-orf_slice

# The final revision's placed netlists against the patched sources. Its
# slice is the base's.
.PHONY: equivalence-final
equivalence-final: $(addprefix equivalence-final-,orf_sched orf)

# The top holds the partitions as boxes, read from their sources, and both
# clocks
equivalence-orf equivalence-final-orf: EQUIV_ENV := EQUIV_BOXES="orf_slice orf_sched" EQUIV_CLOCKS="clk reg_clk"
equivalence-orf: RTL_orf := $(RTL_FILES)
equivalence-final-orf: FINAL_LISTS := orf orf_slice orf_sched

equivalence-final-%:
	@$(EQUIV_ENV) $(EQUIV) $* $(or $(BUILD),build)/final/$* "$$(cat $(foreach list,$(or $(FINAL_LISTS),$*),$(or $(BUILD),build)/final/src/$(list).files) | awk '!seen[$$0]++')" "$(KIT_LIBS) $(KIT_MACRO_LIBS)"

# ----------------------------------------------------------------------------
# Version check
# ----------------------------------------------------------------------------

TOOLS_STAMP    := $(or $(BUILD),build)/tools.$(SYNTH_VERSION).$(PNR_VERSION).$(EQUIV_VERSION).ok

$(TOOLS_STAMP):
	@mkdir -p $(@D)
	@$(SYNTH_TOOL) --version | grep -q '^$(SYNTH_TOOL) $(SYNTH_VERSION) ' || { echo "$(SYNTH_TOOL) is not $(SYNTH_VERSION)"; exit 1; }
	@$(PNR_TOOL) -version | grep -q '^$(PNR_VERSION) ' || { echo "$(PNR_TOOL) is not $(PNR_VERSION)"; exit 1; }
	@$(EQUIV_TOOL) --version | grep -q '^$(EQUIV_TOOL) $(EQUIV_VERSION) ' || { echo "$(EQUIV_TOOL) is not $(EQUIV_VERSION)"; exit 1; }
	@$(SIM_TOOL) --version | grep -q '^$(SIM_TOOL) $(SIM_VERSION) ' || { echo "$(SIM_TOOL) is not $(SIM_VERSION)"; exit 1; }
	@touch $@

.PHONY: tools-check
tools-check: $(TOOLS_STAMP)
