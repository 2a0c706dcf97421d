# ============================================================================
# flat_timing.mk  Flat routed timing of each level, mode and corner
# ============================================================================

FLAT           = $(or $(BUILD),build)/flat
FLAT_LEVELS   := orf_slice orf_sched orf
FLAT_MODES    := func shift
FLAT_CORNERS  := SS FF
FLAT_THREADS  ?= 4

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

FLAT_MIN_SETUP_PS     ?= 0
FLAT_MIN_HOLD_PS      ?= 0
FLAT_MAX_INSERTION_PS ?= 600
FLAT_MAX_SKEW_PS      ?= 100
FLAT_MAX_PARASITIC_FAULTS  ?= 0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each may be pointed at a copy, such as a truncated one
FLAT_NETLIST_orf_slice ?= $(or $(BUILD),build)/orf_slice/8_final.v
FLAT_NETLIST_orf_sched ?= $(or $(BUILD),build)/orf_sched/8_final.v
FLAT_NETLIST_orf       ?= $(or $(BUILD),build)/orf/8_final.v
FLAT_SPEF_orf_slice    ?= $(or $(BUILD),build)/orf_slice/8_final.spef
FLAT_SPEF_orf_sched    ?= $(or $(BUILD),build)/orf_sched/8_final.spef
FLAT_SPEF_orf          ?= $(or $(BUILD),build)/orf/8_final.spef

# Constraints of a level and mode, as FLAT_SDC_LEVEL.MODE
flat_sdc                = $(or $(FLAT_SDC_$(1).$(2)),constraints/$(1).$(2).sdc)

# The top links the partitions' gate netlists under these instances
FLAT_PARTS_orf         := orf_slice orf_sched
FLAT_COPIES_orf_slice  := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_COPIES_orf_sched  := u_sched

FLAT_CLOCKS_orf        := clk reg_clk
flat_clocks             = $(or $(FLAT_CLOCKS_$(1)),clk)

flat_netlists           = $(foreach part,$(FLAT_PARTS_$(1)),$(FLAT_NETLIST_$(part))) $(FLAT_NETLIST_$(1))
flat_block_spefs        = $(foreach part,$(FLAT_PARTS_$(1)),$(foreach copy,$(FLAT_COPIES_$(part)),$(copy) $(FLAT_SPEF_$(part))))
flat_inputs             = $(call flat_netlists,$(1)) $(FLAT_SPEF_$(1)) \
                          $(foreach part,$(FLAT_PARTS_$(1)),$(FLAT_SPEF_$(part))) \
                          $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(1),$(mode))) \
                          $(foreach corner,$(FLAT_CORNERS),$(call kit_libs,$(corner))) $(KIT_MACRO_LIBS)
flat_sessions           = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(1).$(mode).$(corner).figures))

FLAT_FIGURES           := $(foreach level,$(FLAT_LEVELS),$(call flat_sessions,$(level)))

# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------

# The stem is LEVEL.MODE.CORNER
flat_word               = $(word $(1),$(subst ., ,$*))

# Figures every session must give, numeric and finite
flat_required           = setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps endpoints \
                          setup_violations hold_violations setup_paths hold_paths \
                          spef_warnings unannotated_drivers partly_annotated_drivers \
                          $(foreach clock,$(call flat_clocks,$(call flat_word,1)), \
                            clock_$(clock)_sinks clock_$(clock)_latency_min_ps \
                            clock_$(clock)_latency_mean_ps clock_$(clock)_latency_max_ps \
                            clock_$(clock)_skew_ps)

# Each report's least slack must be the session's worst slack of that side
define flat_report_check
	@awk -v side=$(1) -v wns="$$(awk '$$1 == "$(1)_wns_ps" { print $$2 }' $(FLAT)/$*.figures.new)" \
	   '/slack \((MET|VIOLATED)\)/ { count++; if (count == 1 || $$1 < least) least = $$1 } \
	    END { if (!count) { print FILENAME ": no path with a slack"; exit 1 } \
	          if (wns == "" || least - wns > 0.15 || wns - least > 0.15) { \
	            print FILENAME ": least slack " least " against " side " WNS " wns; exit 1 } }' \
	   $(FLAT)/$*.$(1).rpt
endef

define flat_session
	@echo "flat timing of $(call flat_word,1) in $(call flat_word,2) at $(call flat_word,3)"
	@mkdir -p $(FLAT)
	@rm -f $@ $(FLAT)/$*.figures.new
	@for input in $(filter-out scripts/%,$^); do \
	   test -s $$input || { echo "$$input is missing or empty"; exit 1; }; done
	@FLAT_LEVEL=$(call flat_word,1) FLAT_OUT=$(FLAT)/$* FLAT_THREADS=$(FLAT_THREADS) \
	 FLAT_LIBS="$(call kit_libs,$(call flat_word,3)) $(KIT_MACRO_LIBS)" \
	 FLAT_NETLISTS="$(call flat_netlists,$(call flat_word,1))" \
	 FLAT_SPEF=$(FLAT_SPEF_$(call flat_word,1)) \
	 FLAT_BLOCK_SPEFS="$(call flat_block_spefs,$(call flat_word,1))" \
	 FLAT_SDC=$(call flat_sdc,$(call flat_word,1),$(call flat_word,2)) \
	 /usr/bin/time -f '%e s %M kB' -o $(FLAT)/$*.time \
	 $(PNR) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	 || { tail -20 $(FLAT)/$*.log; echo "flat timing of $* stopped"; exit 1; }
	@test -s $(FLAT)/$*.figures.new || { echo "$*: no figures written"; exit 1; }
	$(call flat_report_check,setup)
	$(call flat_report_check,hold)
	@awk 'BEGIN { split("$(strip $(flat_required))", names, " "); for (i in names) needed[names[i]] = 1 } \
	      NF != 2 || $$2 !~ /^-?[0-9]+(\.[0-9]+)?$$/ { print FILENAME ": unparsed line: " $$0; bad = 1; next } \
	      $$2 > 1e6 || $$2 < -1e6 { print FILENAME ": no timed value for " $$1; bad = 1 } \
	      { delete needed[$$1] } \
	      END { for (name in needed) { print FILENAME ": no " name; bad = 1 } exit bad }' \
	   $(FLAT)/$*.figures.new
	@mv $(FLAT)/$*.figures.new $@
	@echo "  $$(cat $(FLAT)/$*.time)"
endef

$(call flat_sessions,orf_slice): $(FLAT)/%.figures: $(call flat_inputs,orf_slice) scripts/flat_timing.tcl
	$(flat_session)

$(call flat_sessions,orf_sched): $(FLAT)/%.figures: $(call flat_inputs,orf_sched) scripts/flat_timing.tcl
	$(flat_session)

$(call flat_sessions,orf): $(FLAT)/%.figures: $(call flat_inputs,orf) scripts/flat_timing.tcl
	$(flat_session)

# ----------------------------------------------------------------------------
# Table and limits
# ----------------------------------------------------------------------------

# Sessions run one at a time, since each takes FLAT_THREADS threads
.NOTPARALLEL: flat-timing

# The table is written whatever the verdict, and the limits are judged on
# every call, so that a limit given on the command line takes effect.
.PHONY: flat-timing
flat-timing: $(FLAT_FIGURES)
	@awk -v setup=$(FLAT_MIN_SETUP_PS) -v hold=$(FLAT_MIN_HOLD_PS) \
	     -v insertion=$(FLAT_MAX_INSERTION_PS) -v skew=$(FLAT_MAX_SKEW_PS) -v unread=$(FLAT_MAX_PARASITIC_FAULTS) \
	   'function value(name) { return (name in figure) ? figure[name] : "-" } \
	    function fault(text) { faults = faults "  " session ": " text "\n"; failed[session] = 1 } \
	    FNR == 1 { if (NR > 1) finish(); session = FILENAME; sub(/.*\//, "", session); sub(/\.figures$$/, "", session); \
	               delete figure } \
	    { figure[$$1] = $$2 } \
	    function finish() { \
	      if (figure["setup_wns_ps"] < setup) fault("setup slack " figure["setup_wns_ps"] " ps under " setup); \
	      if (figure["hold_wns_ps"] < hold) fault("hold slack " figure["hold_wns_ps"] " ps under " hold); \
	      for (name in figure) if (name ~ /^clock_.*_latency_max_ps$$/ && name !~ /_(registers|macros)_latency/ && figure[name] > insertion) \
	        fault(name " " figure[name] " ps over " insertion); \
	      if (figure["clock_clk_skew_ps"] > skew) fault("clk skew " figure["clock_clk_skew_ps"] " ps over " skew); \
	      if (session ~ /\.shift\./ && figure["scan_enable_loads"] + 0 == 0) fault("no timed path from scan_en"); \
	      if (figure["spef_warnings"] + figure["unannotated_drivers"] + figure["partly_annotated_drivers"] > unread) \
	        fault(figure["spef_warnings"] " parasitics warnings, " figure["unannotated_drivers"] " unannotated and " \
	              figure["partly_annotated_drivers"] " partly annotated drivers"); \
	      line = sprintf("%-22s %8s %9s %8s %9s %7s %7s %7s %6s %7s %7s %7s %6s %s", session, \
	        value("setup_wns_ps"), value("setup_tns_ps"), value("hold_wns_ps"), value("hold_tns_ps"), \
	        value("clock_clk_latency_min_ps"), value("clock_clk_latency_mean_ps"), value("clock_clk_latency_max_ps"), \
	        value("clock_clk_skew_ps"), value("clock_reg_clk_latency_min_ps"), value("clock_reg_clk_latency_mean_ps"), \
	        value("clock_reg_clk_latency_max_ps"), value("clock_reg_clk_skew_ps"), (session in failed) ? "fail" : "pass"); \
	      rows = rows line "\n"; \
	      if (figure["scan_enable_loads"] + 0 > 0) \
	        scan_rows = scan_rows sprintf("%-22s %8s %8s %7s %7s %7s\n", session, value("scan_enable_setup_wns_ps"), \
	          value("scan_enable_hold_wns_ps"), value("scan_enable_tree_min_ps"), value("scan_enable_tree_max_ps"), \
	          value("scan_enable_loads")) } \
	    END { finish(); \
	      printf "%-22s %8s %9s %8s %9s %7s %7s %7s %6s %7s %7s %7s %6s %s\n", "session", "setup", "setup", "hold", "hold", \
	        "clk", "clk", "clk", "clk", "reg_clk", "reg_clk", "reg_clk", "reg", "verdict"; \
	      printf "%-22s %8s %9s %8s %9s %7s %7s %7s %6s %7s %7s %7s %6s\n", "", "wns", "tns", "wns", "tns", \
	        "min", "mean", "max", "skew", "min", "mean", "max", "skew"; \
	      printf "%s", rows; \
	      printf "\n%-22s %8s %8s %7s %7s %7s\n", "scan_en", "setup", "hold", "tree", "tree", "loads"; \
	      printf "%-22s %8s %8s %7s %7s %7s\n", "", "wns", "wns", "min", "max", ""; \
	      printf "%s", scan_rows; \
	      printf "\nLimits: setup and hold slack at least %s and %s ps, insertion delay at most %s ps, clk skew at most %s ps, %s unread parasitics.\n", \
	        setup, hold, insertion, skew, unread; \
	      if (faults != "") { printf "\nFailed:\n%s", faults; exit 1 } }' \
	   $(FLAT_FIGURES) > $(FLAT)/summary.txt \
	 || { cat $(FLAT)/summary.txt; exit 1; }
	@cat $(FLAT)/summary.txt
