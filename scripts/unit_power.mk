# ============================================================================
# unit_power.mk  Register and clock tree power per unit of each level
# ============================================================================

# make unit-power splits the register and clock tree power of every level in
# POWER_LEVELS by unit, from the sign-off runs and routed DEFs under
# POWER_SOURCE that make power-split reads. UNIT_POWER_TITLE names the
# release and run in the listing.
UNIT_POWER           = $(or $(BUILD),build)/unit_power
UNIT_POWER_DOC      ?= $(UNIT_POWER)/unit_power.rst
UNIT_POWER_TITLE    ?= the build in $(POWER_SOURCE)
UNIT_POWER_PARTS    := --parts orf=orf_slice,orf_sched --parts orf_final=orf_slice,orf_sched_final

.PHONY: unit-power unit-power-fails
unit-power:
	@mkdir -p $(UNIT_POWER)
	@$(CHECK_PYTHON) scripts/unit_power.py --title "$(UNIT_POWER_TITLE)" \
	   $(foreach level,$(POWER_LEVELS),--level $(level)=$(power_run_$(level)),$(power_def_$(level))) \
	   $(UNIT_POWER_PARTS) --out $(UNIT_POWER_DOC) > $(UNIT_POWER)/unit_power.txt 2>&1 \
	 || { cat $(UNIT_POWER)/unit_power.txt; exit 1; }
	@cat $(UNIT_POWER)/unit_power.txt

# The slice's power instances with one line cut short must stop the split
# with that line named.
UNIT_POWER_FAULTS    = $(UNIT_POWER)/fault

unit-power-fails:
	@$(call check_inputs,$(power_run_orf_slice)/power/instances.tsv $(power_def_orf_slice))
	@rm -rf $(UNIT_POWER_FAULTS) && mkdir -p $(UNIT_POWER_FAULTS)/power
	@awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' $(power_run_orf_slice)/power/instances.tsv \
	   > $(UNIT_POWER_FAULTS)/power/instances.tsv
	@status=0; $(CHECK_PYTHON) scripts/unit_power.py --title fault \
	   --level orf_slice=$(UNIT_POWER_FAULTS),$(power_def_orf_slice) --out $(UNIT_POWER_FAULTS)/unit_power.rst \
	   > $(UNIT_POWER_FAULTS)/unit_power.txt 2>&1 || status=$$?; \
	 cat $(UNIT_POWER_FAULTS)/unit_power.txt; \
	 test $$status -eq 1 || { echo "unit power: exit $$status on a short line, 1 expected"; exit 1; }; \
	 grep -q 'instances.tsv:1000: 5 fields' $(UNIT_POWER_FAULTS)/unit_power.txt \
	   || { echo "unit power does not name the short line"; exit 1; }
	@echo "unit power fails as it must on a power line cut to 5 fields"
