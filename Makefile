DESIGN := soroti
BUILD ?= build/$(DESIGN)
NUM_THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Thread counts of the layout stages are pinned: a stage repeats exactly only at a fixed count, and
# these are the counts that built the recorded layout (route-14), whatever NUM_THREADS says.
PLACE_THREADS := 4
ROUTE_THREADS := 12
ECO_THREADS := 4
# the sign-off command's jobs: six, since at eight the release's run reached the machine's 47 GB
# (signoff-13); at six its longest DRC deck still starts minutes into the run (signoff-12)
SIGNOFF_THREADS ?= 6

export BUILD NUM_THREADS RTL
export QT_QPA_PLATFORM := offscreen

SETUP := flow/soroti/setup.tcl flow/lib/common.tcl
REPAIR := flow/lib/rc.tcl flow/soroti/repair.tcl
SDC := constraints/func.sdc constraints/scan.sdc constraints/bist.sdc constraints/board.sdc
SYNTH_INPUTS := $(RTL) $(SETUP) flow/lib/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(SETUP) $(SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	flow/soroti/floorplan.tcl flow/soroti/power.tcl
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/place.tcl flow/lib/scan.tcl
GPL_INPUTS := $(BUILD)/2_floorplan.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/global_place.tcl flow/lib/scan.tcl
CTS_INPUTS := $(BUILD)/3_place.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/timing.tcl flow/lib/scan.tcl flow/lib/cts.tcl flow/soroti/clock.tcl
SCAN_HOLD_INPUTS := $(BUILD)/4_cts.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/timing.tcl flow/lib/scan.tcl flow/lib/scan_hold.tcl
SPARES_INPUTS := $(BUILD)/4_scan.odb $(SETUP) flow/lib/scan.tcl flow/lib/spares.tcl
GRT_INPUTS := $(BUILD)/4_spares.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/timing.tcl flow/lib/global_route.tcl flow/lib/decap.tcl flow/lib/block_diodes.tcl
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb $(SETUP) flow/lib/route.tcl flow/lib/block_diodes.tcl
REPAIR_INPUTS := $(BUILD)/5_route.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/timing.tcl flow/lib/route_repair.tcl flow/lib/decap.tcl flow/lib/block_diodes.tcl
ECO_INPUTS := $(BUILD)/5_2_repair.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/timing.tcl flow/lib/extract.tcl \
	flow/lib/extract_db.tcl flow/lib/route_eco.tcl flow/lib/route_eco_round.tcl flow/lib/eco_buffer.tcl \
	flow/lib/block_diodes.tcl
CLOCK_ECO_INPUTS := $(BUILD)/5_3_eco.odb $(SETUP) $(REPAIR) $(SDC) flow/lib/timing.tcl flow/lib/extract.tcl \
	flow/lib/extract_db.tcl flow/lib/eco_buffer.tcl flow/lib/clock_slew.tcl flow/lib/clock_eco.tcl \
	flow/lib/block_diodes.tcl
FINAL_INPUTS := $(BUILD)/5_4_clock.odb $(SETUP) flow/lib/final.tcl
GDS_INPUTS := $(BUILD)/6_final.odb flow/lib/stream.sh flow/lib/fill.py
TOOLS = $(shell $(YOSYS) -V; $(OPENROAD) -version)

# A stage runs when its inputs' contents, or the tools, differ from those its output was built
# from: a hash of both is kept beside the output, so file dates and the build folder's name play
# no part. The GDS logs to 6_final_gds.log, beside the finishing stage's 6_final.log.
define stage
	@mkdir -p $(BUILD)/reports
	@hash=$$( { sha256sum $(2) | cut -d' ' -f1; echo "$(TOOLS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1) is up to date"; \
	else \
		echo "$(1): $(3)"; rm -f $(1).sha256; \
		if $(3) > $(basename $(1))$(if $(filter %.gds,$(1)),_gds).log 2>&1; then \
			echo $$hash > $(1).sha256; \
		else \
			tail -20 $(basename $(1))$(if $(filter %.gds,$(1)),_gds).log; echo "$(1) failed, see $(basename $(1))$(if $(filter %.gds,$(1)),_gds).log"; exit 1; \
		fi; \
	fi
endef

.PHONY: synth floorplan place gpl ci-flow cts scan-hold spares grt route route-repair route-eco clock-eco final picture forwarded clock-report early check-floorplan check-floorplan-faults clean unit bench ci

synth:
	@test -n "$(RTL)" || { echo "design.json names no RTL files"; exit 1; }
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),$(YOSYS) -c flow/lib/synth.tcl)
	@tail -1 $(BUILD)/reports/synth_cells.txt

floorplan: synth
	$(call stage,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/floorplan.tcl)

place: floorplan
	$(call stage,$(BUILD)/3_place.odb,$(PLACE_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/place.tcl)
	@grep "^placed:" $(BUILD)/3_place.log

# legalized global placement without repair, for CI's checks
gpl: floorplan
	$(call stage,$(BUILD)/3_gpl.odb,$(GPL_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/global_place.tcl)

cts: place
	$(call stage,$(BUILD)/4_cts.odb,$(CTS_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/cts.tcl)
	@grep "^cts:" $(BUILD)/4_cts.log

scan-hold: cts
	$(call stage,$(BUILD)/4_scan.odb,$(SCAN_HOLD_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/scan_hold.tcl)
	@grep "^scan_hold:" $(BUILD)/4_scan.log

spares: scan-hold
	$(call stage,$(BUILD)/4_spares.odb,$(SPARES_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/spares.tcl)
	@grep "^spares:\|^decap:" $(BUILD)/4_spares.log

grt: spares
	$(call stage,$(BUILD)/5_1_grt.odb,$(GRT_INPUTS),env NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/global_route.tcl)
	@grep "^grt:" $(BUILD)/5_1_grt.log

route: grt
	$(call stage,$(BUILD)/5_route.odb,$(ROUTE_INPUTS),env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/lib/route.tcl)

route-repair: route
	$(call stage,$(BUILD)/5_2_repair.odb,$(REPAIR_INPUTS),env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/lib/route_repair.tcl)
	@grep "^route_repair:\|^routed:" $(BUILD)/5_2_repair.log

# sizing of the last setup misses on the routed database, and routing of their nets alone
route-eco: route-repair
	$(call stage,$(BUILD)/5_3_eco.odb,$(ECO_INPUTS),env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/lib/route_eco.tcl)

# a buffer before each clock pin over the clock slew limit at the typical corner, and routing of
# the changed nets alone
clock-eco: route-eco
	$(call stage,$(BUILD)/5_4_clock.odb,$(CLOCK_ECO_INPUTS),env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/lib/clock_eco.tcl)
	@grep "^clock_eco:" $(BUILD)/5_4_clock.log

final: clock-eco
	$(call stage,$(BUILD)/6_final.odb,$(FINAL_INPUTS),env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/lib/final.tcl)
	$(call stage,$(BUILD)/6_final.gds,$(GDS_INPUTS),sh flow/lib/stream.sh)

# the small layout picture of the records, from the finishing stage's picture
picture:
	convert $(BUILD)/reports/final.png -resize 560x560 -colors 64 PNG8:runs/final.png

# forwarded clocks against their data at each corner, on the database named by DATABASE
DATABASE ?= $(BUILD)/5_1_grt.odb
forwarded:
	@for corner in slow fast; do \
		CORNER=$$corner DATABASE=$(DATABASE) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/forwarded.tcl \
			> $(BUILD)/forwarded_$$corner.log 2>&1 || { tail -20 $(BUILD)/forwarded_$$corner.log; exit 1; }; \
		grep "^forwarded" $(BUILD)/forwarded_$$corner.log; \
	done

# insertion delay and skew of every register and memory clock pin, one corner a session, on the
# parasitics folder named by CLOCK_SPEF or else on global routes
clock-report:
	@for corner in slow fast; do \
		CORNER=$$corner DATABASE=$(DATABASE) SPEF=$(CLOCK_SPEF) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/clock_report.tcl \
			> $(BUILD)/clock_report_$$corner.log 2>&1 || { tail -20 $(BUILD)/clock_report_$$corner.log; exit 1; }; \
		grep "^clock_report" $(BUILD)/clock_report_$$corner.log; \
	done

# the early sign-off reads the placed database, or with PLACED=gpl the legalized global placement;
# the floorplan check reads the same unless DATABASE names another, as the release's run does
PLACED ?= place
PLACED_DB = $(BUILD)/3_$(PLACED).odb

early: $(PLACED)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(PLACED_DB) --out build/signoff-early

check-floorplan check-floorplan-faults: DATABASE = $(PLACED_DB)
check-floorplan: $(PLACED)
	CHECK_DB=$(DATABASE) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit scripts/check_floorplan.tcl

# the check must fail, item by item, on a database with planted faults
check-floorplan-faults: $(PLACED)
	@if CHECK_DB=$(DATABASE) CHECK_CASE=tests/cases/floorplan_faults.tcl $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit \
		scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_faults.log 2>&1; then \
		echo "the floorplan check passed a faulty database"; exit 1; \
	fi
	@for item in signal_layers keep_out_cells pads_north macro_orientation macro_legal supply_pins scan_chains; do \
		grep -q "^FAIL $$item " $(BUILD)/check_floorplan_faults.log || { echo "fault not found: $$item"; exit 1; }; \
	done
	@echo "the floorplan check fails on every planted fault"

# decap, spares, keep-out and die size, on the database named by DATABASE
.PHONY: check-layout check-layout-faults
check-layout check-layout-faults: DATABASE = $(BUILD)/4_spares.odb
check-layout: spares
	DATABASE=$(DATABASE) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit scripts/check_layout.tcl

check-layout-faults: spares
	@if CHECK_CASE=tests/cases/layout_faults.tcl DATABASE=$(DATABASE) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit \
		scripts/check_layout.tcl > $(BUILD)/check_layout_faults.log 2>&1; then \
		echo "the layout check passed a faulty database"; exit 1; \
	fi
	@for item in decap_share decap_windows spare_share spare_reach keep_out_cells keep_out_wires signal_wires die_size; do \
		grep -q "^FAIL $$item " $(BUILD)/check_layout_faults.log || { echo "fault not found: $$item"; exit 1; }; \
	done
	@echo "the layout check fails on every planted fault"

# the whole sign-off from a clean checkout: every stage, the command, and the own checks with their
# fault runs, then the metal-only change and its own sign-off; every part runs, and the target fails
# if any of them did. SIGNOFF_FLAGS passes --record (or --release) to the release's run.
SIGNOFF_FLAGS ?=
LATE_CHECKS := clock-report check-bd-latency check-antenna
OWN_CHECKS := check-floorplan check-layout sim-scan sim-reset sim-bist
OWN_FAULTS := check-floorplan-faults check-layout-faults check-bd-latency-faults sim-faults pinout-faults \
	check-antenna-faults
.PHONY: signoff signoff-release
# The change is built beside the release's sign-off (its stage reads only the final database), and
# its own sign-off follows the release's, since two sign-offs side by side need more memory than
# the machine has. The change's build runs first in line for the kernel's memory killer: in
# signoff-13 the release's sign-off at eight jobs and the change's stage beside it reached 46 GB and
# the kernel stopped the sign-off. Should the build be stopped so, eco-signoff builds the change
# again after the release's sign-off. The wall time is printed at the end.
signoff: final
	@start=$$(date +%s); status=0; mkdir -p build; rm -f build/eco_build.rc; \
	{ echo 1000 > /proc/self/oom_score_adj; \
		$(MAKE) --no-print-directory eco-design eco-gds > build/eco_build.log 2>&1; echo $$? > build/eco_build.rc; } & \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	wait; tail -3 build/eco_build.log; \
	test "$$(cat build/eco_build.rc 2>/dev/null)" = 0 || echo "the change's stage beside the release's sign-off failed (build/eco_build.log); eco-signoff builds it again"; \
	$(MAKE) --no-print-directory eco-signoff || { echo "eco-signoff failed"; status=1; }; \
	echo "signoff: wall time $$(( ($$(date +%s) - start) / 60 )) min from the final database, status $$status"; \
	exit $$status

# the release: the command runs in the background while the views and the own checks that don't
# read its reports run beside it; the clock report (its parasitics) and the beam-detect latency
# (its bench figure) follow it
signoff-release: final
	@status=0; mkdir -p build; rm -f build/signoff_$(DESIGN).rc; \
	{ $(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff_$(DESIGN).log 2>&1; \
		echo $$? > build/signoff_$(DESIGN).rc; } & \
	$(MAKE) --no-print-directory views || status=1; \
	for check in $(OWN_CHECKS) $(OWN_FAULTS); do \
		$(MAKE) --no-print-directory $$check DATABASE=$(BUILD)/6_final.odb || { echo "$$check failed"; status=1; }; \
	done; \
	wait; tail -5 build/signoff_$(DESIGN).log; \
	test "$$(cat build/signoff_$(DESIGN).rc 2>/dev/null)" = 0 || { echo "the release's sign-off failed, see build/signoff_$(DESIGN).log"; status=1; }; \
	for check in $(LATE_CHECKS); do \
		$(MAKE) --no-print-directory $$check DATABASE=$(BUILD)/6_final.odb CLOCK_SPEF=build/signoff/$(DESIGN)/parasitics \
			|| { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff-early

# unit testbenches of properties the chip ports don't show
unit:
	sh tests/unit/run_front_units.sh
	sh tests/unit/run_back_units.sh
	python3 scripts/fifo_cover.py
	@if python3 scripts/fifo_cover.py --depth 116 > build/fifo_cover_fault.log; then \
		echo "fifo_cover.py passed BEAM_FIFO_DEPTH 116"; exit 1; fi; \
	echo "fifo_cover.py fails at BEAM_FIFO_DEPTH 116: $$(head -1 build/fifo_cover_fault.log)"

# sign-off of the sources: lock, design, bench, mutants and coverage, with BENCH_THREADS cores
BENCH_THREADS ?= $(NUM_THREADS)
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(BENCH_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# the test command: sources and unit tests beside the flow through global placement, its early
# sign-off and the floorplan check, and the antenna check's run on planted faults
ci: bench unit ci-flow check-antenna-faults

ci-flow:
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-faults PLACED=gpl

include model/murphi/model.mk
include mk/views.mk
include eco/eco.mk

# The strict antenna reading of the final GDS, with the memories' and pads' own metal and gates: a
# diode or driver protects a gate only from the layer at which the metal joins it. The fault run
# reads three planted inverters, one bare, one joined to a diode on Metal1 and one joined to it
# only through Metal3, and must fail on the first and the last alone.
ANTENNA := build/antenna
ANTENNA_CASES := bare:-201,-1,2,4 joined:89,-1,302,4 late:379,-1,602,4
.PHONY: check-antenna check-antenna-faults
check-antenna:
	GDS=$(BUILD)/6_final.gds DEF=$(BUILD)/6_final.def ANTENNA_OUT=$(ANTENNA) NUM_THREADS=$(NUM_THREADS) \
		sh scripts/check_antenna.sh

check-antenna-faults:
	@mkdir -p $(ANTENNA)-faults
	klayout -b -r tests/cases/antenna_faults.py -rd cells=$$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
		-rd output=$(ANTENNA)-faults/faults.gds
	@if GDS=$(ANTENNA)-faults/faults.gds TOP=antenna_faults LABELS="$(ANTENNA_CASES)" ANTENNA_OUT=$(ANTENNA)-faults \
		NUM_THREADS=2 sh scripts/check_antenna.sh > $(ANTENNA)-faults/check.log 2>&1; then \
		cat $(ANTENNA)-faults/check.log; echo "the antenna check passed planted faults"; exit 1; \
	fi
	@for case in bare late; do \
		grep -q "^FAIL antenna $$case:" $(ANTENNA)-faults/check.log || { cat $(ANTENNA)-faults/check.log; echo "fault not found: $$case"; exit 1; }; \
	done
	@if grep -q "joined" $(ANTENNA)-faults/check.log; then cat $(ANTENNA)-faults/check.log; echo "the antenna check flagged the joined diode"; exit 1; fi
	@echo "the antenna check fails on the bare and the late-joined gate, and passes the one joined on Metal1"

# beam detect to the first pixel clock edge at the pads: the bench's cycles and the timed pad delays,
# at each corner, on the database named by DATABASE
BD_LATENCY := build/bd-latency
.PHONY: check-bd-latency check-bd-latency-faults
check-bd-latency check-bd-latency-faults: DATABASE = $(BUILD)/6_final.odb
check-bd-latency:
	@mkdir -p $(BD_LATENCY)
	@status=0; for corner in slow fast; do \
		log=$(BD_LATENCY)/check_$$corner.log; \
		CORNER=$$corner DATABASE=$(DATABASE) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit \
			scripts/check_bd_latency.tcl > $$log 2>&1 || status=1; \
		grep "^timing:\|^FIGURE\|^FAIL" $$log; tail -1 $$log; \
	done; exit $$status

# a run of the check that must fail, and the items that must fail in it
define bd_latency_fault
	@if env CORNER=slow DATABASE=$(DATABASE) $(2) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit \
		scripts/check_bd_latency.tcl > $(BD_LATENCY)/faults_$(1).log 2>&1; then \
		echo "the latency check passed fault $(1)"; exit 1; \
	fi
	@for item in $(3); do \
		grep -q "^FAIL $$item " $(BD_LATENCY)/faults_$(1).log || { echo "fault $(1): no FAIL $$item"; exit 1; }; \
	done
endef

# a bench figure at the bench's own limit, an unreadable figure, a missing database, and a slow
# pixel clock pad beside a cut beam-detect path
check-bd-latency-faults:
	@mkdir -p $(BD_LATENCY)
	$(call bd_latency_fault,limit,BENCH_CYCLES=7,bd_latency_ns_C_slow bd_latency_ns_M_slow bd_latency_ns_Y_slow bd_latency_ns_K_slow)
	$(call bd_latency_fault,unread,BENCH_CYCLES=six,bench_cycles)
	$(call bd_latency_fault,missing,BENCH_CYCLES=6 DATABASE=$(BD_LATENCY)/missing.odb,inputs)
	$(call bd_latency_fault,planted,BENCH_CYCLES=6 CHECK_CASE=tests/cases/bd_latency_faults.tcl,bd_latency_ns_C_slow bd_latency_ns_M_slow)
	@grep -q "^PASS bd_latency_ns_Y_slow " $(BD_LATENCY)/faults_planted.log || { echo "fault planted: station Y failed too"; exit 1; }
	@echo "the latency check fails on every fault"

# gate-level simulations of the netlist named by NETLIST: scan shift through every chain, control
# outputs known after reset, memory BIST
NETLIST ?= $(BUILD)/6_final.v
CHAINS ?= $(BUILD)/reports/scan_chains.txt

.PHONY: sim-scan sim-reset sim-bist sim-faults

sim-scan:
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) sh scripts/sim_scan.sh

sim-reset:
	NETLIST=$(NETLIST) sh scripts/sim_reset.sh

sim-bist:
	NETLIST=$(NETLIST) sh scripts/sim_bist.sh

# $(call gate_fault,script,case,line that names the fault)
define gate_fault
	@mkdir -p build/gatesim/faults
	@log=build/gatesim/faults/$(2).log; \
	if NETLIST=$(NETLIST) CHAINS=$(CHAINS) GATESIM=build/gatesim/faults FAULT=tests/cases/$(2).tcl \
		sh scripts/$(1).sh > $$log 2>&1; then \
		echo "$(1) passed the fault case $(2)"; echo FAIL; exit 1; \
	fi; \
	tail -n 1 $$log | grep -qx FAIL || { tail -5 $$log; echo "$(1) did not end in FAIL on $(2)"; echo FAIL; exit 1; }; \
	grep -q '$(3)' $$log || { tail -5 $$log; echo "$(1) failed on $(2), but not on its fault"; echo FAIL; exit 1; }; \
	echo "$(1) fails on $(2): $$(grep -m 1 '$(3)' $$log)"
endef

# every gate-level simulation must fail on a netlist with a planted fault
sim-faults:
	$(call gate_fault,sim_scan,gate_scan_bypass,^chain 1: [0-9]* flops. stitched)
	$(call gate_fault,sim_reset,gate_reset_irq,^IRQ unknown in [1-9])
	$(call gate_fault,sim_bist,gate_bist_stuck_bit,^SRAM 3 .*: fail)
	@echo PASS

# The spares stage run twice from the same database in two build folders whose paths differ in
# length, which moves the process's heap: the two databases must be equal byte for byte. Object
# handles hold heap addresses, so an order taken from them shows here (run signoff-13's record).
REPEAT := build/repeat
.PHONY: check-repeat
check-repeat: scan-hold
	@rm -rf $(REPEAT) && mkdir -p $(REPEAT)/a/soroti $(REPEAT)/a_folder_with_a_much_longer_name/b/soroti
	@for dir in $(REPEAT)/a/soroti $(REPEAT)/a_folder_with_a_much_longer_name/b/soroti; do \
		cp $(BUILD)/4_scan.odb $$dir/ && \
		env BUILD=$$dir NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit flow/lib/spares.tcl \
			> $$dir/spares.log 2>&1 || { tail -5 $$dir/spares.log; echo "check-repeat: the spares stage failed in $$dir"; exit 1; }; \
	done
	@a=$$(sha256sum < $(REPEAT)/a/soroti/4_spares.odb); b=$$(sha256sum < $(REPEAT)/a_folder_with_a_much_longer_name/b/soroti/4_spares.odb); \
	if [ "$$a" = "$$b" ]; then echo "check-repeat: PASS, the spares stage wrote equal databases in both folders"; \
	else echo "check-repeat: FAIL, the spares stage wrote different databases in the two folders"; exit 1; fi
