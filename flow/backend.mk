# Back end of csc_reduction

# Threads of every back-end step, 4 while another placement shares the machine
THREADS ?= 8
export THREADS
SLOW_CORNER := ss_100C_1v60
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF := $(BUILD)/handoff

.PHONY: scan clock route eco finish handoff layout-routed check-resets scan-shift scan-shift-broken check-clock check-clock-bad \
  check-gating check-gating-bad check-utilization check-utilization-bad check-views check-views-bad check-backend

# Scan chains
$(BUILD)/scan/inputs.sha: FORCE | $(BUILD)/place/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/place/$(DESIGN).odb flow/scan.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log

scan: $(BUILD)/scan/$(DESIGN).odb

# Trunk, leaf trees and repair
$(BUILD)/clock/inputs.sha: FORCE | $(BUILD)/scan/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/scan/$(DESIGN).odb flow/clock.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc constraints/shift.sdc

$(BUILD)/clock/$(DESIGN).odb: $(BUILD)/clock/inputs.sha $(BUILD)/scan/$(DESIGN).odb
	$(OPENROAD) flow/clock.tcl 2>&1 | tee $(BUILD)/clock/clock.log
	MODE=shift $(OPENROAD) flow/clock.tcl 2>&1 | tee $(BUILD)/clock/clock_shift.log

clock: $(BUILD)/clock/$(DESIGN).odb

# Global and detailed routing
$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/clock/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/clock/$(DESIGN).odb flow/route.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha $(BUILD)/clock/$(DESIGN).odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

route: $(BUILD)/route/$(DESIGN).odb

# Timing ECO on the extracted parasitics of the routed database
# The functional pass repairs slew, capacitance, setup and hold, the shift pass hold in shift mode, each on the
# parasitics extracted from its input, one corner a session. A pass that finds nothing to repair keeps the routes as
# they are. A second attempt of a pass frees the nets of pins whose access points the first one lost (DRT-1231).
$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/route/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/route/$(DESIGN).odb flow/extract.tcl flow/eco.tcl flow/lib.tcl \
	  flow/settings.tcl flow/kit.tcl constraints/func.sdc constraints/shift.sdc

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha $(BUILD)/route/$(DESIGN).odb
	rm -f $(BUILD)/eco/lost_access_*.txt $(BUILD)/eco/*.spef $(BUILD)/eco/func.odb
	for mode in func shift; do \
	  for corner in $(CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) flow/extract.tcl > $(BUILD)/eco/extract_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	  for corner in $(CORNERS); do \
	    test -s $(BUILD)/eco/$${mode}_$$corner.spef || { echo "eco: no $$mode parasitics at $$corner"; exit 1; }; \
	  done; \
	  MODE=$$mode $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco_$$mode.log || \
	    MODE=$$mode $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco_$${mode}_again.log || exit 1; \
	done

eco: $(BUILD)/eco/$(DESIGN).odb

# Fill, final database, netlist and GDS
$(BUILD)/final/inputs.sha: FORCE | $(BUILD)/eco/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha $(BUILD)/eco/$(DESIGN).odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log

$(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb

finish: $(BUILD)/final/$(DESIGN).odb

# Hand-off views, each corner's parasitics and timing model in a session of its own
$(HANDOFF)/inputs.sha: FORCE | $(BUILD)/final/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/final/$(DESIGN).odb flow/views.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc constraints/shift.sdc

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/inputs.sha $(BUILD)/final/$(DESIGN).odb
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(HANDOFF)/views_$*.log

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc: $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib

$(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/inputs.sha $(BUILD)/final/$(DESIGN).odb
	VIEW=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(HANDOFF)/views_shift.log

$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v: $(HANDOFF)/%: $(BUILD)/final/%
	mkdir -p $(@D)
	cp $< $@

handoff: $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
  $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v

# Picture of the routed layout
layout-routed: finish
	LAYOUT_KIND=routed LAYOUT_DEF=$(BUILD)/final/$(DESIGN).def LAYOUT_IMAGE=doc/layout_routed.png \
	  klayout -b -r flow/layout_image.py

# Scan shift through every chain of the final netlist
scan-shift: $(BUILD)/final/$(DESIGN).v
	scripts/scan_shift $< $(BUILD)/scan/chains.txt $(BUILD)/scan_shift

# The shift must fail on a netlist with one chain cut
scan-shift-broken: $(BUILD)/final/$(DESIGN).v
	mkdir -p $(BUILD)/scan_shift_broken
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $< > $(BUILD)/scan_shift_broken/$(DESIGN).v
	@if scripts/scan_shift $(BUILD)/scan_shift_broken/$(DESIGN).v $(BUILD)/scan/chains.txt \
	    $(BUILD)/scan_shift_broken; then \
	  echo "scan-shift-broken: the shift passed a cut chain"; exit 1; \
	else \
	  echo "scan-shift-broken: the shift failed the cut chain, as it must"; \
	fi

# Clock tree figures at the slow corner, from the extracted parasitics
check-clock: $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).spef
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb CHECK_SPEF=$< $(OPENROAD) scripts/check_clock_tree.tcl

# The clock check must fail on the scan stage, which has no tree yet
check-clock-bad: scan
	@if CHECK_DB=$(BUILD)/scan/$(DESIGN).odb $(OPENROAD) scripts/check_clock_tree.tcl; then \
	  echo "check-clock-bad: the check passed a design without clock trees"; exit 1; \
	else \
	  echo "check-clock-bad: the check failed the design without clock trees, as it must"; \
	fi

check-gating: finish
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/check_gated_share.tcl

# The gating check must fail once the six layer gates are bypassed
check-gating-bad: clock
	SPOIL=ungated $(OPENROAD) scripts/spoil_database.tcl
	@if CHECK_DB=$(BUILD)/check/ungated.odb $(OPENROAD) scripts/check_gated_share.tcl; then \
	  echo "check-gating-bad: the check passed bypassed gates"; exit 1; \
	else \
	  echo "check-gating-bad: the check failed the bypassed gates, as it must"; \
	fi

check-utilization: finish
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/check_utilization.tcl

# The utilization check must fail on a database crowded with extra buffers
check-utilization-bad: clock
	SPOIL=crowded $(OPENROAD) scripts/spoil_database.tcl
	@if CHECK_DB=$(BUILD)/check/crowded.odb $(OPENROAD) scripts/check_utilization.tcl; then \
	  echo "check-utilization-bad: the check passed a crowded core"; exit 1; \
	else \
	  echo "check-utilization-bad: the check failed the crowded core, as it must"; \
	fi

check-views: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib
	scripts/check_views --lef $(HANDOFF)/$(DESIGN).lef --lib $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib

# The view check must fail once a met1 obstruction is put 10 um inside the keep-out's corner
check-views-bad: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib
	mkdir -p $(BUILD)/check
	awk '$$1 == "SIZE" { rect = "      RECT " $$2 - 20 " " $$4 - 20 " " $$2 - 10 " " $$4 - 10 " ;" } \
	  /^ *OBS *$$/ && !done { print; print "    LAYER met1 ;"; print rect; done = 1; next } \
	  $$0 == "END $(DESIGN)" && !done { print "  OBS"; print "    LAYER met1 ;"; print rect; print "  END"; done = 1 } \
	  { print }' $< > $(BUILD)/check/$(DESIGN).lef
	@box=$$(awk '$$1 == "SIZE" { print "(" $$2 - 20 ", " $$4 - 20 ")-(" $$2 - 10 ", " $$4 - 10 ")" }' $<); \
	if scripts/check_views --lef $(BUILD)/check/$(DESIGN).lef --lib $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib \
	    > $(BUILD)/check/check_views_bad.log; then \
	  echo "check-views-bad: the check passed an obstruction in the keep-out"; exit 1; \
	elif ! grep -F "FAIL met1 obstruction $$box lies in the keep-out" $(BUILD)/check/check_views_bad.log; then \
	  echo "check-views-bad: the check failed, but not on the obstruction in the keep-out"; exit 1; \
	else \
	  echo "check-views-bad: the check failed the obstruction in the keep-out, as it must"; \
	fi

check-resets: finish
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/check_reset_sources.tcl

check-backend: scan-shift scan-shift-broken check-clock check-clock-bad check-gating check-gating-bad \
  check-utilization check-utilization-bad check-views check-views-bad check-resets check-resets-bad
