# csc_reduction

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
RTL_FILES ?= $(shell scripts/rtl_files)
OPENROAD := openroad -no_init -exit -threads 8
STAMP := scripts/stamp
DESIGN := csc_reduction
export BUILD_DIR := $(BUILD)

.PHONY: all ci signoff four-state four-state-bad views synth floorplan global_place place ci-flow check-resets-placed check-resets-bad check-flow check-floorplan check-floorplan-bad \
  layout-image FORCE

all: place

# Stages
# Each stage's stamp holds the hashes of its inputs, the previous stage's output among them, and changes only with
# their content. A stage reruns when its stamp changes, never for a date alone.

# SRAM views for the flow
$(BUILD)/views/inputs.sha: FORCE
	@$(STAMP) $@ scripts/sram_views

$(BUILD)/views/done: $(BUILD)/views/inputs.sha
	scripts/sram_views $(BUILD)/views
	touch $@

views: $(BUILD)/views/done

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE | $(BUILD)/views/done
	@$(STAMP) $@ $(RTL_FILES) $(wildcard design.json) flow/synth.tcl flow/kit.tcl \
	  $(BUILD)/views/inputs.sha

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(BUILD)/synth/stat.txt | tail -1 | \
	  awk '{print "synth: " $$1 " cells, " $$2 " um2 with SRAMs"}'

synth: $(BUILD)/synth/$(DESIGN).v

# Floorplan, pins, taps and power grid
$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/$(DESIGN).v
	@$(STAMP) $@ $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/pdn.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# Scan flops and global placement
$(BUILD)/global_place/inputs.sha: FORCE | $(BUILD)/floorplan/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/floorplan/$(DESIGN).odb flow/global_place.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place/global_place.log

global_place: $(BUILD)/global_place/$(DESIGN).odb

# Repair, timing-driven and detailed placement
$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/global_place/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/global_place/$(DESIGN).odb flow/place.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

place: $(BUILD)/place/$(DESIGN).odb

# Checks of the globally placed design, for CI
check-flow: global_place
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) flow/checks.tcl 2>&1 | tee $(BUILD)/global_place/checks_$$mode.log || exit 1; \
	done

check-floorplan: global_place
	FLOORPLAN_DB=$(BUILD)/global_place/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: check-flow check-floorplan check-floorplan-bad check-resets-placed check-resets-bad

# Sources of every clear and set pin, and the check's failure on a clear moved onto a crossing register
check-resets-placed: global_place
	CHECK_DB=$(BUILD)/global_place/$(DESIGN).odb $(OPENROAD) scripts/check_reset_sources.tcl

check-resets-bad: global_place
	SPOIL=cleared SPOIL_STAGE=global_place $(OPENROAD) scripts/spoil_database.tcl
	CHECK_DB=$(BUILD)/check/cleared.odb $(OPENROAD) scripts/check_reset_sources.tcl > $(BUILD)/check/cleared.log 2>&1 \
	  && { echo "check-resets-bad: the check passed a clear driven by a crossing register"; exit 1; } || true
	@grep -q 'FAIL register g_crossing\[1\].u_sync_core.q.* drives the clear of u_controller.events_taken' \
	  $(BUILD)/check/cleared.log
	@echo "check-resets-bad: the check failed the clear driven by a crossing register, as it must"

# The floorplan check must fail on a database with one SRAM flipped
check-floorplan-bad: global_place
	$(OPENROAD) scripts/flip_sram.tcl
	FLOORPLAN_DB=$(BUILD)/check/flipped.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/flipped.log 2>&1 \
	  && { echo "check-floorplan-bad: the check passed a flipped SRAM"; exit 1; } || true
	@grep 'FAIL' $(BUILD)/check/flipped.log
	@grep -q 'FAIL u_layer\[0\].u_region.u_sram.u_macro port 0 faces north' $(BUILD)/check/flipped.log
	@echo "check-floorplan-bad: the check failed the flipped SRAM, as it must"

# Picture of the placed layout
layout-image: place
	klayout -b -r flow/layout_image.py

# Four-state simulation: no control output unknown after reset
four-state:
	scripts/four_state --out $(BUILD)/four_state

# The four-state check must fail when the link's valid flop loses its reset
four-state-bad:
	rm -rf $(BUILD)/four_state_bad && mkdir -p $(BUILD)/four_state_bad
	cp -r rtl $(BUILD)/four_state_bad/rtl
	sed -i '/if (!rst_lnk_n) begin/,/end else begin/{/link_valid <= 1.b0;/d}' $(BUILD)/four_state_bad/rtl/output_fifo.sv
	! grep -q "link_valid <= 1'b0;" $(BUILD)/four_state_bad/rtl/output_fifo.sv
	scripts/four_state --rtl $(BUILD)/four_state_bad/rtl --out $(BUILD)/four_state_bad > $(BUILD)/four_state_bad/run.log 2>&1 \
	  && { cat $(BUILD)/four_state_bad/run.log; echo "four-state-bad: the check passed a flop without reset"; exit 1; } || true
	@grep 'link_valid is unknown' $(BUILD)/four_state_bad/run.log | head -1
	@echo "four-state-bad: the check failed the unreset link_valid, as it must"

# Back end, from scan stitching to hand-off views
include flow/backend.mk

# Whole sign-off from a clean checkout: every stage to GDS, the hand-off views, the sign-off command on the final
# database, whose figures go to runs/signoff.csv, and the project's own checks
# Both parts run to their end, so that one failure still leaves the other's verdict, and the target fails if either
# failed.
signoff: finish handoff
	status=0; \
	signoff run signoff/csc_reduction.toml --out $(BUILD)/signoff/full --record -j $(THREADS) || status=1; \
	$(MAKE) -k check-backend four-state four-state-bad || status=1; \
	exit $$status

# Continuous integration
ci:
	scripts/ci

FORCE:
