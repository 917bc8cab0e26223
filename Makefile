DESIGN := soroti
BUILD ?= build/$(DESIGN)
NUM_THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export BUILD NUM_THREADS RTL
export QT_QPA_PLATFORM := offscreen

SETUP := flow/soroti/setup.tcl flow/lib/common.tcl
SDC := constraints/func.sdc constraints/scan.sdc constraints/bist.sdc constraints/board.sdc
SYNTH_INPUTS := $(RTL) $(SETUP) flow/lib/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(SETUP) $(SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	flow/soroti/floorplan.tcl flow/soroti/power.tcl
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SETUP) $(SDC) flow/lib/place.tcl flow/lib/scan.tcl
TOOLS = $(shell $(YOSYS) -V; $(OPENROAD) -version)

# A stage runs when its inputs' contents, or the tools, differ from those its output was built
# from: a hash of both is kept beside the output, so file dates play no part.
define stage
	@mkdir -p $(BUILD)/reports
	@hash=$$( { sha256sum $(2); echo "$(TOOLS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1) is up to date"; \
	else \
		echo "$(1): $(3)"; rm -f $(1).sha256; \
		if $(3) > $(basename $(1)).log 2>&1; then \
			echo $$hash > $(1).sha256; \
		else \
			tail -20 $(basename $(1)).log; echo "$(1) failed, see $(basename $(1)).log"; exit 1; \
		fi; \
	fi
endef

.PHONY: synth floorplan place early check-floorplan check-floorplan-faults clean unit bench ci

synth:
	@test -n "$(RTL)" || { echo "design.json names no RTL files"; exit 1; }
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),$(YOSYS) -c flow/lib/synth.tcl)
	@tail -1 $(BUILD)/reports/synth_cells.txt

floorplan: synth
	$(call stage,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/floorplan.tcl)

place: floorplan
	$(call stage,$(BUILD)/3_place.odb,$(PLACE_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/place.tcl)
	@grep "^placed:" $(BUILD)/3_place.log

early: place
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(BUILD)/3_place.odb --out build/signoff-early

check-floorplan: place
	$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit scripts/check_floorplan.tcl

# the check must fail, item by item, on a database with planted faults
check-floorplan-faults: place
	@if CHECK_CASE=tests/cases/floorplan_faults.tcl $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit \
		scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_faults.log 2>&1; then \
		echo "the floorplan check passed a faulty database"; exit 1; \
	fi
	@for item in signal_layers keep_out_cells pads_north macro_orientation scan_chains; do \
		grep -q "^FAIL $$item " $(BUILD)/check_floorplan_faults.log || { echo "fault not found: $$item"; exit 1; }; \
	done
	@echo "the floorplan check fails on every planted fault"

clean:
	rm -rf $(BUILD) build/signoff-early

# unit testbenches of properties the chip ports don't show
unit:
	sh tests/unit/run_front_units.sh
	sh tests/unit/run_back_units.sh

# sign-off of the sources: lock, design, bench and mutants
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out build/signoff-bench

# the test command: sources, unit tests, the flow through placement and the early sign-off
ci: bench unit place early check-floorplan check-floorplan-faults

include model/murphi/model.mk

