# ============================================================================
# checks.mk  Scan shift, reset and SLVT checks of each level
# ============================================================================

CHECKS            = $(or $(BUILD),build)/checks
CHECK_PYTHON     ?= python3
CHECK_LEVELS     := orf_slice orf_sched orf
CHECK_TIME        = /usr/bin/time -f '%e s %M kB'

.PHONY: own-checks
own-checks: $(addprefix check-scan-,$(CHECK_LEVELS)) check-reset-x check-reset-x-placed \
            $(addprefix check-slvt-,$(CHECK_LEVELS))

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------

# Each may be pointed at a copy, such as one with a fault put in
PLACED_NETLIST_orf_slice ?= $(BUILD)/orf_slice/5_place.v
PLACED_NETLIST_orf_sched ?= $(BUILD)/orf_sched/5_place.v
PLACED_NETLIST_orf       ?= $(BUILD)/orf/5_place.v

# The top runs with the partitions' placed netlists linked under it
CHECK_PARTS_orf          := orf_slice orf_sched
placed_levels             = $(CHECK_PARTS_$(1)) $(1)
placed_netlists           = $(foreach level,$(call placed_levels,$(1)),$(PLACED_NETLIST_$(level)))
placed_stages             = $(foreach level,$(call placed_levels,$(1)),$(BUILD)/$(level)/5_place.odb)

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
# Scan shift
# ----------------------------------------------------------------------------

SCAN_TB_FILES    := tb/scan_shift_pkg.sv tb/scan_macro_probe.sv
scan_defines      = $(if $(CHECK_PARTS_$(1)),SCAN_TOP,SCAN_LEVEL=$(1))
chain_lists       = $(foreach part,$(CHECK_PARTS_$(1)),--partition $(part)=$(PLACED_NETLIST_$(part)),$(BUILD)/$(part)/5_place.scan_chains.txt)

define scan_rules

.PHONY: check-scan-$(1)
check-scan-$(1): $(CELL_MODELS) $(call placed_stages,$(1))
	@mkdir -p $(CHECKS)/$(1)
	@$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(PLACED_NETLIST_$(1)) \
	   --chains $(BUILD)/$(1)/5_place.scan_chains.txt $(call chain_lists,$(1)) \
	   --plusargs $(CHECKS)/$(1)/scan_chains.f > $(CHECKS)/$(1)/scan_chains.txt \
	 || { cat $(CHECKS)/$(1)/scan_chains.txt; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(SCAN_TB_FILES) $(call placed_netlists,$(1)) tb/scan_shift_tb.sv \
	   > $(CHECKS)/$(1)/scan_shift.f
	@$(CHECK_TIME) -o $(CHECKS)/$(1)/scan_shift.time \
	 $(SIM) $(SIM_NETLIST) $(call sim_files,$(CHECKS)/$(1)/scan_shift.f $(CHECKS)/$(1)/scan_chains.f) \
	   $(call sim_define,$(call scan_defines,$(1))) $(call sim_top,scan_shift_tb) \
	   > $(CHECKS)/$(1)/scan_shift.log 2>&1 \
	 || { grep -v '^ *Time:' $(CHECKS)/$(1)/scan_shift.log | tail -30; exit 1; }
	@grep -q '^scan shift passed' $(CHECKS)/$(1)/scan_shift.log
	@echo "scan shift of $(1): $$$$(grep -c '^chain ' $(CHECKS)/$(1)/scan_shift.log) chains passed, $$$$(cat $(CHECKS)/$(1)/scan_shift.time)"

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

.PHONY: check-reset-x check-reset-x-placed

check-reset-x:
	@test -n "$(DESIGN_FILES)" || { echo "no design files in design.json"; exit 1; }
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(RESET_X_RTL) $(CHECK_MACRO_MODEL) $(CHECK_ICG_MODEL) tb/reset_x_tb.sv > $(CHECKS)/reset_x/rtl.f
	@$(CHECK_TIME) -o $(CHECKS)/reset_x/rtl.time \
	 $(SIM) $(call sim_files,$(CHECKS)/reset_x/rtl.f) $(call sim_top,reset_x_tb) \
	   > $(CHECKS)/reset_x/rtl.log 2>&1 \
	 || { grep -v '^ *Time:' $(CHECKS)/reset_x/rtl.log | tail -30; exit 1; }
	@grep -q '^reset X check passed' $(CHECKS)/reset_x/rtl.log
	@echo "reset from X, RTL: passed, $$(cat $(CHECKS)/reset_x/rtl.time)"

check-reset-x-placed: $(CELL_MODELS) $(call placed_stages,orf)
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(CELL_MODELS) $(CHECK_MACRO_MODEL) $(call placed_netlists,orf) tb/reset_x_tb.sv \
	   > $(CHECKS)/reset_x/placed.f
	@$(CHECK_TIME) -o $(CHECKS)/reset_x/placed.time \
	 $(SIM) $(SIM_NETLIST) $(call sim_files,$(CHECKS)/reset_x/placed.f) $(call sim_top,reset_x_tb) \
	   > $(CHECKS)/reset_x/placed.log 2>&1 \
	 || { grep -v '^ *Time:' $(CHECKS)/reset_x/placed.log | tail -30; exit 1; }
	@grep -q '^reset X check passed' $(CHECKS)/reset_x/placed.log
	@echo "reset from X, placed top: passed, $$(cat $(CHECKS)/reset_x/placed.time)"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

define slvt_rules

SLVT_LAYOUT_$(1) ?= $(BUILD)/$(1)/5_place.def

.PHONY: check-slvt-$(1)
check-slvt-$(1): $(BUILD)/$(1)/5_place.odb
	@mkdir -p $(CHECKS)/$(1)
	@$(CHECK_PYTHON) scripts/slvt_share.py $$(SLVT_LAYOUT_$(1)) > $(CHECKS)/$(1)/slvt_share.txt \
	 || { cat $(CHECKS)/$(1)/slvt_share.txt; exit 1; }
	@echo "$(1): $$$$(tail -1 $(CHECKS)/$(1)/slvt_share.txt)"

endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_rules,$(level))))
