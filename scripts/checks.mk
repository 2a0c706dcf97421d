# ============================================================================
# checks.mk  Scan, reset and SLVT checks of each level
# ============================================================================

CHECKS            = $(or $(BUILD),build)/checks
CHECK_PYTHON     ?= python3
CHECK_LEVELS     := orf_slice orf_sched orf
CHECK_TIME        = /usr/bin/time -f '%e s %M kB'

.PHONY: own-checks
own-checks: $(addprefix check-scan-,$(CHECK_LEVELS)) check-reset-x check-reset-x-final \
            $(addprefix check-slvt-,$(CHECK_LEVELS)) $(addprefix gate-enables-,$(CHECK_LEVELS))

# An input that is missing or empty stops the check
check_inputs      = for file in $(1); do test -s "$$file" || { echo "missing or empty input: $$file"; exit 1; }; done

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------

# Each may be pointed at a copy, such as one with a fault put in
FINAL_NETLIST_orf_slice ?= $(BUILD)/orf_slice/8_final.v
FINAL_NETLIST_orf_sched ?= $(BUILD)/orf_sched/8_final.v
FINAL_NETLIST_orf       ?= $(BUILD)/orf/8_final.v

# Chain order as placement stitched it. Later stages may only add buffers
# and inverters between the flops.
SCAN_CHAINS_orf_slice   ?= $(BUILD)/orf_slice/5_place.scan_chains.txt
SCAN_CHAINS_orf_sched   ?= $(BUILD)/orf_sched/5_place.scan_chains.txt
SCAN_CHAINS_orf         ?= $(BUILD)/orf/5_place.scan_chains.txt

# The top runs with the partitions' routed netlists linked under it
CHECK_PARTS_orf         := orf_slice orf_sched
final_levels             = $(CHECK_PARTS_$(1)) $(1)
final_netlists           = $(foreach level,$(call final_levels,$(1)),$(FINAL_NETLIST_$(level)))
chain_lists              = $(foreach level,$(call final_levels,$(1)),$(SCAN_CHAINS_$(level)))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

CELL_MODEL_DIR   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS       = $(foreach vt,R L SL,$(CHECKS)/cells/asap7_$(vt).v)

# The kit models only its RVT cells. Run-time copies renamed to the LVT and
# SLVT cells stand in for those, which have the same function.
$(CHECKS)/cells/asap7_%.v: $(CELL_MODEL_FILES)
	@test -n "$(filter-out %/empty.v,$^)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ----------------------------------------------------------------------------
# Scan shift and capture
# ----------------------------------------------------------------------------

SCAN_TB_FILES    := tb/scan_shift_pkg.sv tb/scan_macro_probe.sv
scan_defines      = $(if $(CHECK_PARTS_$(1)),SCAN_TOP,SCAN_LEVEL=$(1))
scan_partitions   = $(foreach part,$(CHECK_PARTS_$(1)),--partition $(part)=$(FINAL_NETLIST_$(part)),$(SCAN_CHAINS_$(part)))

# Flops that a level keeps out of scan, by the pattern in its layout
# settings. The pattern reaches the recipe as make text, so it must hold no $.
scan_keep_plain   = $(shell sed -n 's/^set scan(keep_plain) *{\(.*\)}$$/\1/p' flow/$(1).tcl)
scan_plain        = $(foreach level,$(call final_levels,$(1)),$(if $(call scan_keep_plain,$(level)),--plain '$(level)=$(call scan_keep_plain,$(level))'))

# Random loads after the load of ones, each followed by a capture
SCAN_RANDOM_LOADS := 3

# The summary must hold one passing line for each traced chain, with the
# traced length, one clean line for each capture, and nothing else that
# starts like either.
define scan_summary
	@awk -v plusargs=$(CHECKS)/$(1)/scan_chains.f -v random_loads=$(SCAN_RANDOM_LOADS) ' \
	  BEGIN { while ((getline line < plusargs) > 0) { \
	            if (line ~ /^\+scan_chains=[0-9]+$$/) { sub(/.*=/, "", line); chains = line } \
	            else if (line ~ /^\+scan_length[0-9]+=[0-9]+$$/) { split(substr(line, 13), pair, "="); expected[pair[1]] = pair[2] } \
	            else if (line ~ /^\+scan_macros=[0-9]+$$/) { sub(/.*=/, "", line); macros = line } \
	            else if (line !~ /^\+scan_ones=[^ ]+$$/) { print plusargs ": cannot read " line; bad = 1 } } } \
	  /^chain / { \
	    if ($$0 !~ /^chain [0-9]+ clock [a-z_]+ length [0-9]+ compared [0-9]+ wrong [0-9]+ (passed|FAILED)$$/) { print "cannot read: " $$0; bad = 1; next } \
	    seen[$$2]++; \
	    if (!($$2 in expected) || $$6 != expected[$$2] || $$11 != "passed") { print "chain " $$2 " is not as traced: " $$0; bad = 1 } } \
	  /^capture / { \
	    if ($$0 !~ /^capture [0-9]+ load (ones|random) macros [0-9]+ clocked [0-9]+ enabled [0-9]+ (passed|FAILED)$$/) { print "cannot read: " $$0; bad = 1; next } \
	    captured[$$2]++; \
	    if (($$2 == 0) != ($$4 == "ones") || $$6 != macros || $$8 != 0 || $$10 != 0 || $$11 != "passed") { print "capture " $$2 " is not clean: " $$0; bad = 1 } } \
	  /^macros watched [0-9]+ of [0-9]+, / { watched = $$3; faults = $$NF } \
	  /^scan shift passed$$/ { passed = 1 } \
	  END { if (chains == "" || macros == "") { print plusargs ": no chain or macro count"; exit 1 } \
	        if (bad) exit 1; \
	        for (chain = 0; chain < chains; chain++) if (seen[chain] != 1) { print "chain " chain ": " (seen[chain] + 0) " summary lines"; exit 1 } \
	        for (capture = 0; capture <= random_loads; capture++) if (captured[capture] != 1) { print "capture " capture ": " (captured[capture] + 0) " summary lines"; exit 1 } \
	        if (watched == "") { print "no macro summary"; exit 1 } \
	        if (watched != macros || faults != 0) { print "macros watched " watched " of " macros ", faults " faults; exit 1 } \
	        if (!passed) { print "no pass line"; exit 1 } }' $(CHECKS)/$(1)/scan_shift.log
endef

define scan_rules

.PHONY: check-scan-$(1)
check-scan-$(1): $(CELL_MODELS)
	@$$(call check_inputs,$(call final_netlists,$(1)) $(call chain_lists,$(1)))
	@mkdir -p $(CHECKS)/$(1)
	@rm -f $(CHECKS)/$(1)/scan_chains.f $(CHECKS)/$(1)/scan_ones.txt $(CHECKS)/$(1)/scan_shift.log
	@$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(FINAL_NETLIST_$(1)) --chains $(SCAN_CHAINS_$(1)) \
	   $(call scan_partitions,$(1)) $(call scan_plain,$(1)) --plusargs $(CHECKS)/$(1)/scan_chains.f \
	   --ones $(CHECKS)/$(1)/scan_ones.txt > $(CHECKS)/$(1)/scan_chains.txt 2>&1 \
	 || { cat $(CHECKS)/$(1)/scan_chains.txt; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(SCAN_TB_FILES) $(call final_netlists,$(1)) tb/scan_shift_tb.sv \
	   +scan_random_loads=$(SCAN_RANDOM_LOADS) > $(CHECKS)/$(1)/scan_shift.f
	@$(CHECK_TIME) -o $(CHECKS)/$(1)/scan_shift.time \
	 $(SIM) $(SIM_NETLIST) $(call sim_files,$(CHECKS)/$(1)/scan_shift.f $(CHECKS)/$(1)/scan_chains.f) \
	   $(call sim_define,$(call scan_defines,$(1))) $(call sim_top,scan_shift_tb) \
	   > $(CHECKS)/$(1)/scan_shift.log 2>&1 \
	 || { grep -v '^ *Time:' $(CHECKS)/$(1)/scan_shift.log | tail -30; exit 1; }
	$$(call scan_summary,$(1))
	@echo "scan shift of $(1): $$$$(grep -c '^chain .* passed$$$$' $(CHECKS)/$(1)/scan_shift.log) chains and $$$$(grep -c '^capture .* passed$$$$' $(CHECKS)/$(1)/scan_shift.log) captures passed, $$$$(cat $(CHECKS)/$(1)/scan_shift.time)"

endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------

# The design's files in the order of design.json. A copy of the RTL, such as
# one with a fault put in, takes the place of rtl/ through RESET_X_RTL_DIR.
DESIGN_FILES       = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RESET_X_RTL_DIR   ?= rtl
RESET_X_RTL        = $(patsubst rtl/%,$(RESET_X_RTL_DIR)/%,$(DESIGN_FILES))
CHECK_MACRO_MODEL := macros/fakeregfile_128x64.sv
CHECK_ICG_MODEL   := tb/cells/ICGx1_ASAP7_75t_R.sv

# The log must end on the testbench's own summary
define reset_summary
	@awk ' \
	  /^[0-9]+ samples of the control outputs / { samples = $$1 } \
	  /^res_credit high in [0-9]+ samples, [0-9]+ unknown or wrong values$$/ { wrong = $$6; summary = 1 } \
	  /^reset X check passed$$/ { passed = 1 } \
	  END { if (samples == "" || samples == 0 || !summary) { print "$(1): no summary of the samples"; exit 1 } \
	        if (wrong != 0 || !passed) { print "$(1): " wrong " wrong values, no pass line"; exit 1 } }' $(1)
endef

.PHONY: check-reset-x check-reset-x-final

check-reset-x:
	@test -n "$(DESIGN_FILES)" || { echo "no design files in design.json"; exit 1; }
	@$(call check_inputs,$(RESET_X_RTL) $(CHECK_MACRO_MODEL) $(CHECK_ICG_MODEL))
	@mkdir -p $(CHECKS)/reset_x
	@rm -f $(CHECKS)/reset_x/rtl.log
	@printf '%s\n' $(RESET_X_RTL) $(CHECK_MACRO_MODEL) $(CHECK_ICG_MODEL) tb/reset_x_tb.sv > $(CHECKS)/reset_x/rtl.f
	@$(CHECK_TIME) -o $(CHECKS)/reset_x/rtl.time \
	 $(SIM) $(call sim_files,$(CHECKS)/reset_x/rtl.f) $(call sim_top,reset_x_tb) \
	   > $(CHECKS)/reset_x/rtl.log 2>&1 \
	 || { grep -v '^ *Time:' $(CHECKS)/reset_x/rtl.log | tail -30; exit 1; }
	$(call reset_summary,$(CHECKS)/reset_x/rtl.log)
	@echo "reset from X, RTL: passed, $$(cat $(CHECKS)/reset_x/rtl.time)"

check-reset-x-final: $(CELL_MODELS)
	@$(call check_inputs,$(call final_netlists,orf) $(CHECK_MACRO_MODEL))
	@mkdir -p $(CHECKS)/reset_x
	@rm -f $(CHECKS)/reset_x/final.log
	@printf '%s\n' $(CELL_MODELS) $(CHECK_MACRO_MODEL) $(call final_netlists,orf) tb/reset_x_tb.sv \
	   > $(CHECKS)/reset_x/final.f
	@$(CHECK_TIME) -o $(CHECKS)/reset_x/final.time \
	 $(SIM) $(SIM_NETLIST) $(call sim_files,$(CHECKS)/reset_x/final.f) $(call sim_top,reset_x_tb) \
	   > $(CHECKS)/reset_x/final.log 2>&1 \
	 || { grep -v '^ *Time:' $(CHECKS)/reset_x/final.log | tail -30; exit 1; }
	$(call reset_summary,$(CHECKS)/reset_x/final.log)
	@echo "reset from X, routed top: passed, $$(cat $(CHECKS)/reset_x/final.time)"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

define slvt_rules

FINAL_LAYOUT_$(1) ?= $(BUILD)/$(1)/8_final.def

.PHONY: check-slvt-$(1)
check-slvt-$(1):
	@$$(call check_inputs,$$(FINAL_LAYOUT_$(1)))
	@mkdir -p $(CHECKS)/$(1)
	@$(CHECK_PYTHON) scripts/slvt_share.py $$(FINAL_LAYOUT_$(1)) > $(CHECKS)/$(1)/slvt_share.txt 2>&1 \
	 || { cat $(CHECKS)/$(1)/slvt_share.txt; exit 1; }
	@echo "$(1): $$$$(tail -1 $(CHECKS)/$(1)/slvt_share.txt)"

endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_rules,$(level))))

# ----------------------------------------------------------------------------
# Directed cases and bank sleep runs against their faults
# ----------------------------------------------------------------------------

# Each patch in tests/faults is applied to a copy of rtl/, tb/ and macros/
# under build/case_faults/NAME. The run named in the patch must fail on the
# copy and pass on the tree as it is. A patch whose header says "Revision:
# final" or "Revision: release_disable" goes onto the final sources, the copy
# with ECO_PATCHES applied first.
CASE_FAULTS      = $(or $(BUILD),build)/case_faults
CASE_FAULT_JOBS := 4
CASE_FAULT_TB   := $(CHECK_ICG_MODEL) tb/orf_ref_pkg.sv tb/orf_stim_pkg.sv tb/orf_tb.sv

.PHONY: case-faults
case-faults:
	@mkdir -p $(CASE_FAULTS)
	@$(CHECK_TIME) -o $(CASE_FAULTS)/time.txt \
	 $(CHECK_PYTHON) scripts/case_faults.py --out $(CASE_FAULTS) --jobs $(CASE_FAULT_JOBS) \
	   --command '$(SIM) $(call sim_files,{list}) $(call sim_top,orf_tb)' \
	   --macros $(CHECK_MACRO_MODEL) --bench $(CASE_FAULT_TB) --eco $(ECO_PATCHES) \
	   > $(CASE_FAULTS)/summary.txt 2>&1 \
	 || { cat $(CASE_FAULTS)/summary.txt; exit 1; }
	@cat $(CASE_FAULTS)/summary.txt
	@echo "case faults: $$(tail -1 $(CASE_FAULTS)/summary.txt), $$(cat $(CASE_FAULTS)/time.txt)"

# ----------------------------------------------------------------------------
# Frame against the last release
# ----------------------------------------------------------------------------

# Each level's outline, pins and macros are held to signoff/frame/LEVEL.json,
# written from the release's routed DEFs. FRAME_SOURCE is the build folder
# that both targets read, such as a checkout of the release.
FRAME_SOURCE     ?= $(or $(BUILD),build)
FRAME_LEVELS     ?= orf_slice orf_sched orf orf_sched_final orf_final
FRAME_REFERENCES := signoff/frame
FRAME_CHECKS      = $(CHECKS)/frame
FRAME_LEFS        = $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

FRAME_DEF_orf_slice       := orf_slice/8_final.def
FRAME_DEF_orf_sched       := orf_sched/8_final.def
FRAME_DEF_orf             := orf/8_final.def
FRAME_DEF_orf_sched_final := final/orf_sched/8_final.def
FRAME_DEF_orf_final       := final/orf/8_final.def

frame_def         = $(FRAME_SOURCE)/$(FRAME_DEF_$(1))
frame_lefs        = $(addprefix --lef ,$(FRAME_LEFS))

.PHONY: frame-reference check-frame check-frame-fails
frame-reference: $(addprefix frame-reference-,$(FRAME_LEVELS))
check-frame: $(addprefix check-frame-,$(FRAME_LEVELS))

define frame_rules

.PHONY: frame-reference-$(1) check-frame-$(1)
frame-reference-$(1):
	@$$(call check_inputs,$$(call frame_def,$(1)))
	@$(CHECK_PYTHON) scripts/frame_reference.py write --level $(1) --def $$(call frame_def,$(1)) \
	   --build $$(FRAME_SOURCE) $$(frame_lefs) --out $(FRAME_REFERENCES)/$(1).json

check-frame-$(1):
	@mkdir -p $$(FRAME_CHECKS)
	@$(CHECK_PYTHON) scripts/frame_reference.py check --reference $(FRAME_REFERENCES)/$(1).json \
	   --def $$(call frame_def,$(1)) $$(frame_lefs) > $$(FRAME_CHECKS)/$(1).txt 2>&1 \
	 || { cat $$(FRAME_CHECKS)/$(1).txt; exit 1; }
	@tail -1 $$(FRAME_CHECKS)/$(1).txt

endef

$(foreach level,$(FRAME_LEVELS),$(eval $(call frame_rules,$(level))))

# A copy of one level's DEF with one pin moved by one track must fail the
# check with that pin named, or the check could pass on anything. The slice's
# clk is on M5 at the south edge, where 48 DEF units (0.048 um) is one track.
FRAME_FAULT_LEVEL ?= orf_slice
FRAME_FAULT_PIN   ?= clk
FRAME_FAULT_SHIFT ?= 48
FRAME_FAULT_DEF    = $(FRAME_CHECKS)/fault/$(FRAME_FAULT_LEVEL).def
FRAME_FAULT_LOG    = $(FRAME_CHECKS)/fault/$(FRAME_FAULT_LEVEL).txt

check-frame-fails:
	@$(call check_inputs,$(call frame_def,$(FRAME_FAULT_LEVEL)) $(FRAME_REFERENCES)/$(FRAME_FAULT_LEVEL).json)
	@mkdir -p $(dir $(FRAME_FAULT_DEF))
	@awk -v pin='$(FRAME_FAULT_PIN)' -v shift=$(FRAME_FAULT_SHIFT) ' \
	  /^PINS [0-9]+ ;/ { pins = 1 } \
	  /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { inside = ($$2 == pin) } \
	  inside && $$1 == "+" && $$2 ~ /^(FIXED|PLACED|COVER)$$/ && $$3 == "(" { $$4 += shift; moved++ } \
	  { print } \
	  END { if (moved != 1) { print "pin " pin ": " moved + 0 " places moved" > "/dev/stderr"; exit 1 } }' \
	  $(call frame_def,$(FRAME_FAULT_LEVEL)) > $(FRAME_FAULT_DEF)
	@status=0; $(CHECK_PYTHON) scripts/frame_reference.py check \
	   --reference $(FRAME_REFERENCES)/$(FRAME_FAULT_LEVEL).json --def $(FRAME_FAULT_DEF) $(frame_lefs) \
	   > $(FRAME_FAULT_LOG) 2>&1 || status=$$?; \
	 cat $(FRAME_FAULT_LOG); \
	 test $$status -eq 1 || { echo "frame check on the moved pin: exit $$status, 1 expected"; exit 1; }; \
	 grep -q '^pin $(FRAME_FAULT_PIN) moved: ' $(FRAME_FAULT_LOG) \
	   || { echo "frame check does not name pin $(FRAME_FAULT_PIN)"; exit 1; }
	@echo "frame check fails as it must on $(FRAME_FAULT_LEVEL) pin $(FRAME_FAULT_PIN) moved by $(FRAME_FAULT_SHIFT) DEF units"
	@rm -f $(FRAME_FAULT_DEF)

# ----------------------------------------------------------------------------
# Register gate enables
# ----------------------------------------------------------------------------

# Each register gate's enable on the routed netlist, traced back to
# flip-flops through at most one logic gate and from no port
GATE_ENABLES     = $(CHECKS)/gate_enables

.PHONY: gate-enables gate-enables-final
gate-enables: $(addprefix gate-enables-,$(CHECK_LEVELS))

gate-enables-final:
	$(MAKE) BUILD=$(FINAL_BUILD) $(addprefix gate-enables-,orf_sched orf)

gate-enables-%:
	@mkdir -p $(GATE_ENABLES)
	@$(call check_inputs,$(FINAL_NETLIST_$*) $(call block_libs,$*))
	@GATE_ENABLE_LIBS="$(KIT_LIBS) $(KIT_MACRO_LIBS) $(call block_libs,$*)" GATE_ENABLE_NETLIST=$(FINAL_NETLIST_$*) \
	 GATE_ENABLE_LEVEL=$* GATE_ENABLE_OUT=$(GATE_ENABLES)/$*.txt \
	 $(PNR) scripts/gate_enables.tcl > $(GATE_ENABLES)/$*.log 2>&1 \
	 || { grep -v '^pass' $(GATE_ENABLES)/$*.txt 2>/dev/null || tail -5 $(GATE_ENABLES)/$*.log; exit 1; }
	@echo "gate enables of $*: $$(tail -1 $(GATE_ENABLES)/$*.txt)"
