# ============================================================================
# Makefile  Operand register file build, checks and sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
LEVELS       := orf_slice orf_sched orf
PARTITIONS   := orf_slice orf_sched
THREADS      ?= 8

RTL_PKG      := rtl/orf_pkg.sv
RTL_FILES    := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := macros/fakeregfile_128x64.sv
TB_FILES     := tb/orf_ref_pkg.sv tb/orf_tb.sv
ASAP7_CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: all lint ci ci-function ci-early clean

all: ci

# ----------------------------------------------------------------------------
# Tools, flow and models
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/workload.mk
include scripts/reg_groups.mk
include scripts/unit_power.mk
include scripts/flat_timing.mk
include flow/handoff.mk
include flow/final.mk
include scripts/regport_reset.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module orf $(RTL_FILES) $(MACRO_MODELS) $(ASAP7_CELL_MODELS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each level's function checks of both revisions run side by side, two
# cores each and four for the tops, whose mutants take the longest.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
FUNCTION_CORES  := 2

ci-function-orf ci-function-final-orf: FUNCTION_CORES := 4

ci-function: $(addprefix ci-function-,$(LEVELS))

ci-function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out $(BUILD)/signoff/$*.function > $(BUILD)/signoff-$*.function.log 2>&1 \
	  || { tail -40 $(BUILD)/signoff-$*.function.log; exit 1; }
	tail -8 $(BUILD)/signoff-$*.function.log

# Constraints and taps of every level, on the placed slice and on the
# synthesized scheduler and top. The top's early run reads the partitions'
# views at every corner.
ci-early: place-orf_slice views-orf_slice views-orf_sched synth-orf
	signoff run signoff/orf_slice.toml --early $(BUILD)/orf_slice/5_place.def \
	  --out $(BUILD)/signoff/orf_slice.early
	signoff run signoff/orf_sched.toml --early $(BUILD)/orf_sched/1_synth.v \
	  --out $(BUILD)/signoff/orf_sched.early
	signoff run signoff/orf.toml --early $(BUILD)/orf/1_synth.v \
	  --out $(BUILD)/signoff/orf.early

ci:
	mkdir -p $(BUILD)
	$(MAKE) -j 7 ci-function ci-function-final
	$(MAKE) ci-flow ci-equivalence check-floorplan
	$(MAKE) regport-reset regport-reset-fails
	$(MAKE) ci-early

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 5_place
PICTURE_WIDTH_orf       := 1400
PICTURE_WIDTH_orf_slice := 800
PICTURE_WIDTH_orf_sched := 800

# Routed stages are drawn with their wires, and the top's placed stages
# with its own units coloured.
picture_view = $(if $(filter 7_route 8_final,$(1)),route,place)
picture      = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_OUT=$(3) \
	  PICTURE_VIEW=$(call picture_view,$(2)) PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  PICTURE_UNITS=$(if $(filter orf-place,$(1)-$(call picture_view,$(2))),1,0) \
	  PICTURE_LEFS="$(call block_lefs,$(1))" \
	  openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(BUILD)/$(1)/picture.$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.$(2).log; exit 1; }

PICTURES := $(foreach level,$(LEVELS),doc/pictures/$(level)_5_place.png doc/pictures/$(level)_8_final.png)

.PHONY: pictures
pictures: $(PICTURES)

$(filter %_5_place.png,$(PICTURES)): doc/pictures/%_5_place.png: $(BUILD)/%/5_place.def scripts/layout_picture.tcl
	mkdir -p doc/pictures
	$(call picture,$*,5_place,$@)

$(filter %_8_final.png,$(PICTURES)): doc/pictures/%_8_final.png: $(BUILD)/%/8_final.def scripts/layout_picture.tcl
	mkdir -p doc/pictures
	$(call picture,$*,8_final,$@)

# The slice's placed picture with its clock gates marked
.PHONY: picture-gates
picture-gates: doc/pictures/orf_slice_5_place_gates.png

doc/pictures/orf_slice_5_place_gates.png: $(BUILD)/orf_slice/5_place.def scripts/layout_picture.tcl
	mkdir -p doc/pictures
	PICTURE_GATES=1 $(call picture,orf_slice,5_place,$@)

picture-%: $(BUILD)/%/$(PICTURE_STAGE).def
	mkdir -p doc/pictures
	$(call picture,$*,$(PICTURE_STAGE),doc/pictures/$*_$(PICTURE_STAGE).png)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from its sources to GDS, then one whole sign-off run a level,
# one at a time, and the project's own checks. A level's failure does not
# stop the later ones, and the target fails at the end. RECORD=--record
# writes the runs' figures to runs/signoff.csv.
SIGNOFF_CORES ?= 8
RECORD        ?=

.PHONY: signoff layout

layout:
	$(MAKE) final-orf_slice final-orf_sched
	$(MAKE) VIEW_STAGE=8_final final-orf

signoff: layout
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(RECORD) \
	    > $(BUILD)/signoff-$$level.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff-$$level.log; \
	done; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) -k check-frame FRAME_LEVELS="$(LEVELS)" || status=1; \
	$(MAKE) -j 4 flat-timing || status=1; \
	exit $$status
