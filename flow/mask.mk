# Strip mask ECO of release 1.1

MASK := $(BUILD)/mask
MASK_SOURCE := $(MASK)/src
MASK_PATCH := eco/strip_mask.patch
MASK_COPIED := rtl model tb tests design.json doc/interface.rst

# The bench runs from the project root, so it is pointed at the copy's cases by this plusarg.
MASK_CASES := $(MASK_SOURCE)/tests/cases

# RTL of the copy in design.json order, known only once the copy exists
MASK_RTL_FILES = $(addprefix $(MASK_SOURCE)/,$(shell cd $(MASK_SOURCE) && $(CURDIR)/scripts/rtl_files))

.PHONY: mask-source mask-synth mask-four-state

# Patched copy of the sources
$(MASK)/source.sha: FORCE
	@$(STAMP) $@ $(MASK_PATCH) $$(find $(MASK_COPIED) -type f ! -name '*.pyc' | sort)

$(MASK_SOURCE)/design.json: $(MASK)/source.sha
	@echo "mask: copying $(MASK_COPIED) to $(MASK_SOURCE)"
	rm -rf $(MASK_SOURCE).new
	mkdir -p $(MASK_SOURCE).new
	cp -r --parents $(MASK_COPIED) $(MASK_SOURCE).new
	find $(MASK_SOURCE).new \( -name '__pycache__' -o -name '*.pyc' \) -prune -exec rm -rf {} +
	@echo "mask: applying $(MASK_PATCH)"
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MASK_SOURCE).new < $(MASK_PATCH) || \
	  { echo "mask: $(MASK_PATCH) does not apply cleanly to the sources"; exit 1; }
	@if find $(MASK_SOURCE).new -name '*.rej' -o -name '*.orig' | grep .; then \
	  echo "mask: $(MASK_PATCH) left rejected or original files"; exit 1; \
	fi
	@echo "mask: writing the cases of the patched model"
	cd $(MASK_SOURCE).new && for folder in tests/cases/strips*; do \
	  python3 model/make_cases.py --strips $${folder##*strips} --out tests/cases --quiet || exit 1; \
	done
	rm -rf $(MASK_SOURCE)
	mv $(MASK_SOURCE).new $(MASK_SOURCE)
	touch $@

# Design description of the copy for sign-off
# Every path of the sources, bench, spec and model points into the copy. The flow's entries stay with the project,
# whose constraints the ECO keeps.
define MASK_DESIGN_SCRIPT
import json
import sys

source, out, cases = sys.argv[1:]
design = json.load(open(source + "/design.json"))
bench = design["bench"]

def moved(paths):
    return [source + "/" + path for path in paths or []]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
for key in ("spec", "model"):
    if design.get(key):
        design[key] = source + "/" + design[key]
if cases:
    bench["plusargs"] = [entry + " +cases=" + cases for entry in bench["plusargs"]]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("mask: wrote " + out + " with " + str(len(design["files"])) + " RTL files from " + source)
endef
export MASK_DESIGN_SCRIPT

# Pass the copy's cases only to a testbench that reads the cases plusarg
# A bench without it reads the project's own cases, which is wrong once the patch changes them, so that fails here.
$(MASK)/design.json: $(MASK_SOURCE)/design.json
	@if grep -qF 'cases=' $(MASK_SOURCE)/tb/*.sv; then \
	  echo "mask: the testbench reads its cases from $(MASK_CASES)"; \
	  cases=$(MASK_CASES); \
	elif ! diff -rq -x __pycache__ tests $(MASK_SOURCE)/tests > /dev/null; then \
	  echo "mask: the patch changes tests/, but the testbench takes no +cases plusarg to read them from the copy"; \
	  exit 1; \
	else \
	  echo "mask: the testbench takes no +cases plusarg and reads the unchanged cases of the project"; \
	  cases=; \
	fi; \
	python3 -c "$$MASK_DESIGN_SCRIPT" $(MASK_SOURCE) $@ "$$cases"

mask-source: $(MASK)/design.json

# SRAM views, shared with the 1.0 build
$(MASK)/views: | $(BUILD)/views/done
	mkdir -p $(MASK)
	ln -sfn ../views $@

# Synthesis of the patched RTL with the 1.0 script
$(MASK)/synth/inputs.sha: FORCE | $(MASK_SOURCE)/design.json $(MASK)/views
	@$(STAMP) $@ $(MASK_RTL_FILES) $(MASK_SOURCE)/design.json flow/synth.tcl flow/kit.tcl $(BUILD)/views/inputs.sha

$(MASK)/synth/$(DESIGN).v: $(MASK)/synth/inputs.sha
	BUILD_DIR=$(MASK) RTL_FILES="$(MASK_RTL_FILES)" yosys -q -l $(MASK)/synth/synth.log -c flow/synth.tcl
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(MASK)/synth/stat.txt | tail -1 | \
	  awk '{print "mask synth: " $$1 " cells, " $$2 " um2 with SRAMs"}'

mask-synth: $(MASK)/synth/$(DESIGN).v

# Four-state simulation of the patched RTL
# It runs inside the copy, so that the copy's design.json and four-state testbench are the ones read.
mask-four-state: $(MASK_SOURCE)/design.json
	cd $(MASK_SOURCE) && $(CURDIR)/scripts/four_state --rtl rtl --out $(abspath $(MASK))/four_state

# Cones of the patched netlist
# The new registers are found by name. The registers whose function the patch changes, the kept net in front of the
# charge registers, and the adder output that the patch leaves as it was, are named here.
# The answer registers keep the 1.0 read logic: a STRIP_MASK read reaches them through a new multiplexer or clear gate
# on the kept nets of the patched register file, so that the 1.0 read multiplexer and its places stay.
MASK_CONES_ARGS := $(foreach bit,$(shell seq 0 23),\
  --mux 'u_registers.answer_data[$(bit)]$$*=u_registers.strip_mask_answer:u_registers.strip_mask_read[$(bit)]') \
  --clear 'u_registers.answer_bad_address$$*=u_registers.strip_mask_known' --splice 'u_layer[*].u_region.u_accumulator.kept_charge[*]' \
  --same 'u_layer[*].u_region.u_accumulator.accumulated[*]'

$(MASK)/cones.sha: FORCE | $(MASK)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).odb
	@$(STAMP) $@ scripts/eco_cones $(BUILD)/synth/$(DESIGN).v $(MASK)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).v

$(MASK)/cones.tcl: $(MASK)/cones.sha
	scripts/eco_cones $(BUILD)/synth/$(DESIGN).v $(MASK)/synth/$(DESIGN).v --existing $(BUILD)/final/$(DESIGN).v \
	  $(MASK_CONES_ARGS) --out $@

# Functional edit of the 1.0 final database, to its placed and globally routed database
MASK_ENV := BUILD_DIR=$(MASK) START_DB=$(BUILD)/final/$(DESIGN).odb START_SPEF_DIR=$(HANDOFF) \
  CONES=$(MASK)/cones.tcl

$(MASK)/route/edit.sha: FORCE | $(MASK)/cones.tcl handoff
	@$(STAMP) $@ $(MASK)/cones.tcl $(BUILD)/final/$(DESIGN).odb \
	  $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) flow/mask_eco.tcl flow/lib.tcl \
	  flow/settings.tcl flow/kit.tcl constraints/func.sdc

$(MASK)/route/placed.odb: $(MASK)/route/edit.sha
	$(MASK_ENV) PASS=edit $(OPENROAD) flow/mask_eco.tcl 2>&1 | tee $(MASK)/route/edit.log

# Routing of the edit
# Every net without a non-default rule is routed again, globally and then in detail, since an incremental route of the
# changed nets among fixed routes did not converge (*Strip mask ECO*). The antenna repair after the detailed route
# runs in the same session, on the global routes in memory. A second attempt frees the
# nets of pins whose access points the first one lost (DRT-1231), as in the 1.0 ECO, or, where the first one routed
# every net but left violations, starts from its database and routes only the nets of those violations again.
$(MASK)/route/inputs.sha: FORCE | $(MASK)/route/placed.odb
	@$(STAMP) $@ $(MASK)/route/placed.odb flow/mask_route.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl

$(MASK)/route/$(DESIGN).odb: $(MASK)/route/inputs.sha
	rm -f $(MASK)/route/lost_access_route.txt $(MASK)/route/lost_access_antennas_route.txt \
	  $(MASK)/route/unclean_route.odb
	BUILD_DIR=$(MASK) PASS=route $(OPENROAD) flow/mask_route.tcl 2>&1 | \
	  tee $(MASK)/route/route.log || \
	  BUILD_DIR=$(MASK) PASS=route $(OPENROAD) flow/mask_route.tcl 2>&1 | \
	  tee $(MASK)/route/route_again.log

# Timing repair on the extracted parasitics, functional mode then shift mode
$(MASK)/eco/inputs.sha: FORCE | $(MASK)/route/$(DESIGN).odb
	@$(STAMP) $@ $(MASK)/route/$(DESIGN).odb flow/extract.tcl flow/mask_eco.tcl flow/mask_route.tcl flow/lib.tcl \
	  flow/settings.tcl flow/kit.tcl constraints/func.sdc constraints/shift.sdc

$(MASK)/eco/$(DESIGN).odb: $(MASK)/eco/inputs.sha
	rm -f $(MASK)/eco/lost_access_*.txt $(MASK)/eco/*.spef $(MASK)/eco/func.odb
	for mode in func shift; do \
	  for corner in $(CORNERS); do \
	    BUILD_DIR=$(MASK) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/extract.tcl \
	      > $(MASK)/eco/extract_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	  for corner in $(CORNERS); do \
	    test -s $(MASK)/eco/$${mode}_$$corner.spef || { echo "mask eco: no $$mode parasitics at $$corner"; exit 1; }; \
	  done; \
	  $(MASK_ENV) PASS=$$mode $(OPENROAD) flow/mask_eco.tcl 2>&1 | tee $(MASK)/eco/$$mode.log || \
	    $(MASK_ENV) PASS=$$mode $(OPENROAD) flow/mask_eco.tcl 2>&1 | tee $(MASK)/eco/$${mode}_again.log || exit 1; \
	done

# Fill, GDS and hand-off views with the 1.0 scripts
$(MASK)/final/inputs.sha: FORCE | $(MASK)/eco/$(DESIGN).odb
	@$(STAMP) $@ $(MASK)/eco/$(DESIGN).odb flow/finish.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl

$(MASK)/final/$(DESIGN).odb: $(MASK)/final/inputs.sha
	BUILD_DIR=$(MASK) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(MASK)/final/finish.log

$(MASK)/handoff/inputs.sha: FORCE | $(MASK)/final/$(DESIGN).odb
	@$(STAMP) $@ $(MASK)/final/$(DESIGN).odb flow/views.tcl flow/lib.tcl flow/settings.tcl flow/kit.tcl \
	  constraints/func.sdc constraints/shift.sdc

$(MASK)/handoff/views.done: $(MASK)/handoff/inputs.sha
	for view in $(CORNERS) shift; do \
	  BUILD_DIR=$(MASK) VIEW=$$view $(OPENROAD) flow/views.tcl > $(MASK)/handoff/views_$$view.log 2>&1 || exit 1; \
	done
	cp $(MASK)/final/$(DESIGN).gds $(MASK)/final/$(DESIGN).v $(MASK)/handoff/
	touch $@

.PHONY: mask-eco mask-handoff mask-check mask-signoff mask-removed-list
mask-eco: $(MASK)/final/$(DESIGN).odb
mask-handoff: $(MASK)/handoff/views.done

# Project checks on the ECO's final database
# Each runs to its end, so that one failure still leaves the others' results.
mask-check: mask-handoff
	status=0; \
	scripts/scan_shift $(MASK)/final/$(DESIGN).v $(MASK)/route/chains.txt $(MASK)/scan_shift || status=1; \
	BUILD_DIR=$(MASK) CHECK_DB=$(MASK)/final/$(DESIGN).odb CHECK_SPEF=$(MASK)/handoff/$(DESIGN)_$(SLOW_CORNER).spef \
	  $(OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	BUILD_DIR=$(MASK) CHECK_DB=$(MASK)/final/$(DESIGN).odb $(OPENROAD) scripts/check_gated_share.tcl || status=1; \
	BUILD_DIR=$(MASK) CHECK_DB=$(MASK)/final/$(DESIGN).odb $(OPENROAD) scripts/check_utilization.tcl || status=1; \
	scripts/check_views --lef $(MASK)/handoff/$(DESIGN).lef --lib $(MASK)/handoff/$(DESIGN)_$(SLOW_CORNER).lib \
	  || status=1; \
	$(MAKE) mask-four-state || status=1; \
	exit $$status

# Sign-off of the ECO, after that of release 1.0
mask-signoff: mask-handoff mask-source mask-removed-list
	status=0; \
	signoff run signoff/csc_reduction_mask.toml -D build=$(BUILD) --out $(BUILD)/signoff/mask --record \
	  -j $(THREADS) || status=1; \
	$(MAKE) -k mask-check || status=1; \
	exit $$status

# Exceptions of the frozen check
# The fill, which the ECO takes out and the finish stage puts back, the new flops as clock-tree sinks, and the start
# cells that the ECO stage records as removed. The list is committed, so that the frozen check names each exception,
# and written anew from the stage's record before each sign-off run.
MASK_EXCEPT := FILLER_* u_registers.strip_mask* u_layer*.u_region.u_accumulator.layer_mask* \
  $(foreach bit,20 21 22 23,u_registers.data*$(bit)*$$_DFFE_PP_ u_ring.request_data*$(bit)*$$_DFFE_PP_)

mask-removed-list: $(MASK)/route/$(DESIGN).odb
	{ echo "# Exceptions of the strip mask ECO's frozen check"; \
	  echo "# Written by make mask-removed-list from its own patterns and the ECO stage's record of removed cells"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  for pattern in $(foreach pattern,$(MASK_EXCEPT),'$(pattern)'); do echo "  \"$$pattern\","; done; \
	  sed 's/\\\[/*/g; s/\\\]/*/g; s/.*/  "&",/' $(MASK)/route/removed_cells.txt; \
	  echo "]"; } > signoff/csc_reduction_mask_removed.toml
	@echo "mask: $$(grep -c . $(MASK)/route/removed_cells.txt) removed cells listed in signoff/csc_reduction_mask_removed.toml"
