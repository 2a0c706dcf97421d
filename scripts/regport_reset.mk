# ============================================================================
# regport_reset.mk  Register port runs across core resets, on both revisions
# ============================================================================

# make regport-reset runs the bench's register port runs across core resets
# (doc/interface.rst sections 6 and 8.3) on the base sources as they stand
# and on the final revision's sources (make final-sources), and fails on any
# error. Each run prints its trials, its failures by check and the closest
# load of rp_rdata to a change of the read data register:
#
#   rp_reset_long   a write acknowledged, rp_req held into a core reset of
#                   about 64 clk edges and dropped at 40 points from one
#                   reg_clk period before rst_n rises to two after, then a
#                   read at once; twice, with E3 away from and just after a
#                   reg_clk edge (80 trials)
#   rp_reset_short  core resets of 4 to 13 clk edges starting every 1.7 ns
#                   of a read's or a write's handshake, the next read at
#                   once (1240 trials)
#   rp_reset_rdata  a read of OPS in traffic, rst_n falling for 7 to 13 clk
#                   cycles once the reg_clk synchronizer's first stage has the
#                   acknowledge, at 12 phases of reg_clk (168 trials)
#
# make regport-reset-fails runs them on the base sources with the register
# port of REGPORT_OLD_REV, before the mend of its core reset handling. Each
# run must fail, with every check in REGPORT_OLD_CHECKS_<run> counted, so
# that the runs and the read data assertion are seen to catch that design.

REGPORT_RESET     = $(or $(BUILD),build)/regport_reset
REGPORT_RUNS     := rp_reset_long rp_reset_short rp_reset_rdata
REGPORT_OLD_REV  ?= 398adb8
REGPORT_OLD_RTL   = $(REGPORT_RESET)/old/rtl/orf_regport.sv

# The read data assertion learns of each change of the read data register
# from a probe bound into the register port, since the bench names nothing
# inside the design
REGPORT_PROBE    := tests/probe/regport_rdata_probe.sv

REGPORT_OLD_CHECKS_rp_reset_long  := ack_low_req rdata
REGPORT_OLD_CHECKS_rp_reset_short := ack_low_req rdata
REGPORT_OLD_CHECKS_rp_reset_rdata := rdata_load

# Design files of a revision, in the order of its design description
regport_design_base  = $(DESIGN_FILES)
regport_design_old   = $(patsubst rtl/orf_regport.sv,$(REGPORT_OLD_RTL),$(DESIGN_FILES))
regport_design_final = $$$$($(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(FINAL_SOURCES)/design.json"))["files"]))')

# Macro model and bench of a revision
regport_bench_base   = $(CHECK_MACRO_MODEL) $(CASE_FAULT_TB) $(REGPORT_PROBE)
regport_bench_old    = $(regport_bench_base)
regport_bench_final  = $(addprefix $(FINAL_SOURCES)/,$(CHECK_MACRO_MODEL) $(CASE_FAULT_TB)) $(REGPORT_PROBE)

# The run's two summary lines, from its log
regport_summary      = sed -n 's/^cycle [0-9]*: \($(2): \)/  $(1): \1/p' $(REGPORT_RESET)/$(1)/$(2).log

# One run: $(1) revision (base, final or old), $(2) run. The status of the
# simulator is kept beside the log.
define regport_rules

.PHONY: regport-reset-$(1)-$(2)
regport-reset-$(1)-$(2): $(if $(filter final,$(1)),$(FINAL_BUILD)/sources.ok) $(if $(filter old,$(1)),$(REGPORT_OLD_RTL))
	@mkdir -p $(REGPORT_RESET)/$(1)
	@rm -f $(REGPORT_RESET)/$(1)/$(2).log
	@printf '%s\n' $(regport_design_$(1)) $(regport_bench_$(1)) +test=$(2) > $(REGPORT_RESET)/$(1)/$(2).f
	@status=0; $(CHECK_TIME) -o $(REGPORT_RESET)/$(1)/$(2).time \
	 $(SIM) $(call sim_files,$(REGPORT_RESET)/$(1)/$(2).f) $(call sim_top,orf_tb) \
	   > $(REGPORT_RESET)/$(1)/$(2).log 2>&1 || status=$$$$?; \
	 echo $$$$status > $(REGPORT_RESET)/$(1)/$(2).status
	@test "$$$$(grep -c '^cycle [0-9]*: $(2): ' $(REGPORT_RESET)/$(1)/$(2).log)" = 2 \
	 || { grep -v '^ *Time:' $(REGPORT_RESET)/$(1)/$(2).log | tail -20; echo "$(2), $(1): the run did not reach its summary"; exit 1; }
	@$(call regport_summary,$(1),$(2))
	$(if $(filter old,$(1)),$(call regport_judge_old,$(1),$(2)),$(call regport_judge,$(1),$(2)))

endef

# A run on the base or final sources passes with no error at all
define regport_judge
@test "$$$$(cat $(REGPORT_RESET)/$(1)/$(2).status)" = 0 && grep -q '^BENCH PASS$$$$' $(REGPORT_RESET)/$(1)/$(2).log \
	 && ! grep -q '^ERROR' $(REGPORT_RESET)/$(1)/$(2).log \
	 || { grep -m 12 '^ERROR\|^BENCH' $(REGPORT_RESET)/$(1)/$(2).log; \
	      echo "$(2) on the $(1) sources: FAILED"; exit 1; }
	@echo "$(2) on the $(1) sources: passed, $$$$(cat $(REGPORT_RESET)/$(1)/$(2).time)"
endef

# A run on the old register port fails, with each of its checks counted
define regport_judge_old
@grep -q '^BENCH FAIL' $(REGPORT_RESET)/$(1)/$(2).log \
	 || { echo "$(2) on the old register port: no BENCH FAIL"; exit 1; }
	@for check in $(REGPORT_OLD_CHECKS_$(2)); do \
	   count=$$$$(sed -n "s/.*failures by check:.* $$$$check \([0-9]*\).*/\1/p" $(REGPORT_RESET)/$(1)/$(2).log); \
	   test -n "$$$$count" && test "$$$$count" -gt 0 \
	   || { echo "$(2) on the old register port: check $$$$check did not fail"; exit 1; }; \
	 done
	@echo "$(2) on the old register port: fails as it must ($(REGPORT_OLD_CHECKS_$(2)) counted), $$$$(cat $(REGPORT_RESET)/$(1)/$(2).time)"
endef

$(foreach revision,base final old,$(foreach run,$(REGPORT_RUNS),$(eval $(call regport_rules,$(revision),$(run)))))

$(REGPORT_OLD_RTL): FORCE
	@mkdir -p $(@D)
	@git show $(REGPORT_OLD_REV):rtl/orf_regport.sv > $@.new
	@mv $@.new $@

.PHONY: regport-reset regport-reset-fails
# Every run goes, and the target fails at the end if any of them failed
regport-reset:
	@$(MAKE) --no-print-directory -k $(foreach revision,base final,$(addprefix regport-reset-$(revision)-,$(REGPORT_RUNS))) \
	 || { echo "regport-reset: FAILED"; exit 1; }
	@echo "regport-reset: all runs passed on both revisions"

regport-reset-fails:
	@$(MAKE) --no-print-directory -k $(addprefix regport-reset-old-,$(REGPORT_RUNS)) \
	 || { echo "regport-reset-fails: FAILED"; exit 1; }
	@echo "regport-reset-fails: every run fails on the register port of $(REGPORT_OLD_REV)"
