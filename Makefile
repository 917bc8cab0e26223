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
CTS_INPUTS := $(BUILD)/3_place.odb $(SETUP) $(SDC) flow/lib/timing.tcl flow/lib/scan.tcl flow/lib/cts.tcl flow/soroti/clock.tcl
SPARES_INPUTS := $(BUILD)/4_cts.odb $(SETUP) flow/lib/scan.tcl flow/lib/spares.tcl
GRT_INPUTS := $(BUILD)/4_spares.odb $(SETUP) $(SDC) flow/lib/timing.tcl flow/lib/global_route.tcl
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb $(SETUP) flow/lib/route.tcl
FINAL_INPUTS := $(BUILD)/5_route.odb $(SETUP) flow/lib/final.tcl
GDS_INPUTS := $(BUILD)/6_final.odb flow/lib/stream.sh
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

.PHONY: synth floorplan place cts spares grt route final forwarded early check-floorplan check-floorplan-faults clean unit bench ci

synth:
	@test -n "$(RTL)" || { echo "design.json names no RTL files"; exit 1; }
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),$(YOSYS) -c flow/lib/synth.tcl)
	@tail -1 $(BUILD)/reports/synth_cells.txt

floorplan: synth
	$(call stage,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/floorplan.tcl)

place: floorplan
	$(call stage,$(BUILD)/3_place.odb,$(PLACE_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/place.tcl)
	@grep "^placed:" $(BUILD)/3_place.log

cts: place
	$(call stage,$(BUILD)/4_cts.odb,$(CTS_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/cts.tcl)
	@grep "^cts:" $(BUILD)/4_cts.log

spares: cts
	$(call stage,$(BUILD)/4_spares.odb,$(SPARES_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/spares.tcl)
	@grep "^spares:\|^decap:" $(BUILD)/4_spares.log

grt: spares
	$(call stage,$(BUILD)/5_1_grt.odb,$(GRT_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/global_route.tcl)
	@grep "^grt:" $(BUILD)/5_1_grt.log

route: grt
	$(call stage,$(BUILD)/5_route.odb,$(ROUTE_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/route.tcl)

final: route
	$(call stage,$(BUILD)/6_final.odb,$(FINAL_INPUTS),$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/final.tcl)
	$(call stage,$(BUILD)/6_final.gds,$(GDS_INPUTS),sh flow/lib/stream.sh)

# forwarded clocks against their data at each corner, on the database named by DATABASE
DATABASE ?= $(BUILD)/5_1_grt.odb
forwarded:
	@for corner in slow fast; do \
		CORNER=$$corner DATABASE=$(DATABASE) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/forwarded.tcl \
			> $(BUILD)/forwarded_$$corner.log 2>&1 || { tail -20 $(BUILD)/forwarded_$$corner.log; exit 1; }; \
		grep "^forwarded" $(BUILD)/forwarded_$$corner.log; \
	done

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
	@for item in signal_layers keep_out_cells pads_north macro_orientation macro_legal supply_pins scan_chains; do \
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

