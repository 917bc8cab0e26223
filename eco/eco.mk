# metal-only change after release: sticky FIFO-underrun flag on IRQ_STATUS bit 0, from spares
ECO ?= $(BUILD)/eco
ECO_PATCH := eco/underrun_flag.patch
ECO_RTL = $(addprefix $(ECO)/src/,$(RTL))
PYTHON_EXE ?= python3

.PHONY: eco-synth eco-design eco eco-gds eco-xor eco-xor-fault eco-report eco-gatesim eco-layout eco-scan eco-signoff

# the patched RTL, synthesized as the release was, for equivalence with the change's netlist
eco-synth:
	@rm -rf $(ECO)/src/rtl && mkdir -p $(ECO)/src $(ECO)/synth
	cp -r rtl $(ECO)/src/
	patch -s -p1 -d $(ECO)/src < $(ECO_PATCH)
	$(call stage,$(ECO)/synth/1_synth.v,$(ECO_RTL) $(SETUP) flow/lib/synth.tcl $(ECO_PATCH),env BUILD=$(ECO)/synth RTL="$(ECO_RTL)" $(YOSYS) -c flow/lib/synth.tcl)
	@tail -1 $(ECO)/synth/reports/synth_cells.txt

# the patched model and bench, with the flag test among the bench's runs
eco-design: eco-synth
	@rm -rf $(ECO)/src/model $(ECO)/src/tb
	cp -r model tb $(ECO)/src/
	patch -s -p1 -d $(ECO)/src < eco/underrun_flag_model.patch
	patch -s -p1 -d $(ECO)/src < eco/underrun_flag_bench.patch
	$(PYTHON) eco/design.py design.json $(ECO)/src $(ECO)/design.json

# spares rewired on the released routed database, and only the touched nets routed again; an
# attempt whose routes leave a marker on the change, or a changed net over the antenna ratio, is
# made again, with the released nets that the marker names routed again too, or else without the
# spares concerned. On route-7t's layout the markers went 5, 11, 4, 2, 2 and 0 in six attempts (eco-5), so the
# stage makes up to eight. On route-8's layout it stalled on one marker against a clock net's patch,
# which the routing session didn't hold; it now reads the released patches from the DEF.
eco: $(BUILD)/6_final.odb
	@mkdir -p $(ECO)
	$(call stage,$(ECO)/7_eco.odb,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(SETUP) eco/eco.tcl eco/locate.tcl eco/route.tcl,sh -c 'rm -f $(ECO)/avoid.txt $(ECO)/reroute.txt $(ECO)/7_eco_route.log; for attempt in 1 2 3 4 5 6 7 8; do env NUM_THREADS=$(ECO_THREADS) ECO_BUILD=$(ECO) OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit eco/eco.tcl && exit 0; done; exit 1')
	@grep "^eco:" $(ECO)/7_eco.log

# The change's GDS is the released one with the top cell's wiring on Metal1 to Metal5 streamed
# from the change's DEF, the released seal ring, and metal fill redone around the changed wires.
# It is streamed again only when its inputs' content changes, as a stage of the flow is.
eco-gds: eco
	$(call stage,$(ECO)/7_eco.gds,$(ECO)/7_eco.def $(BUILD)/6_final.gds $(BUILD)/6_merged.gds $(BUILD)/sealring.gds \
		eco/stream.sh eco/fill.py,env ECO=$(ECO) BUILD=$(BUILD) PYTHON_EXE=$(PYTHON_EXE) sh eco/stream.sh)
	@grep "^eco fill:" $(ECO)/7_eco_gds.log

# every layer below Metal1 that the kit's layer table names equals the released GDS
eco-xor: eco-gds
	NUM_THREADS=$(NUM_THREADS) $(PYTHON_EXE) eco/xor_base.py $(BUILD)/6_final.gds $(ECO)/7_eco.gds > $(ECO)/xor_base.log 2>&1; \
		status=$$?; grep "^xor:\|^FAIL" $(ECO)/xor_base.log; tail -1 $(ECO)/xor_base.log; exit $$status

# the XOR must fail on a copy of the change's GDS with one Activ shape added
eco-xor-fault: eco-gds
	$(PYTHON_EXE) tests/cases/eco_base_fault.py $(ECO)/7_eco.gds $(ECO)/7_eco_fault.gds
	@if NUM_THREADS=$(NUM_THREADS) $(PYTHON_EXE) eco/xor_base.py $(BUILD)/6_final.gds $(ECO)/7_eco_fault.gds \
		> $(ECO)/xor_base_fault.log 2>&1; then \
		echo "the XOR passed a GDS with a changed base layer"; exit 1; \
	fi
	@grep -q "^FAIL Activ.drawing 1/0: 1 differences" $(ECO)/xor_base_fault.log || { tail -5 $(ECO)/xor_base_fault.log; \
		echo "the XOR failed, but not on the planted Activ shape"; exit 1; }
	@rm -f $(ECO)/7_eco_fault.gds
	@echo "the XOR fails on the planted base-layer change"

# slack of the changed paths, setup at the slow corner and hold at the fast one
eco-report: eco
	@for corner in slow fast; do \
		CORNER=$$corner ECO_BUILD=$(ECO) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit eco/report.tcl \
			> $(ECO)/report_$$corner.log 2>&1 || { tail -20 $(ECO)/report_$$corner.log; exit 1; }; \
		grep "^eco_report" $(ECO)/report_$$corner.log; \
	done

# the chip testbench and the flag test on the change's netlist
eco-gatesim: eco
	OUT=$(ECO)/gatesim sh eco/run_flag_tests.sh $(ECO)/7_eco.v

# decap, spares, keep-out, signal layers and die size on the change's database
eco-layout: eco
	$(MAKE) --no-print-directory check-layout DATABASE=$(ECO)/7_eco.odb

# scan shift through every chain of the change's netlist: the chains keep their released lengths
eco-scan: eco
	NETLIST=$(ECO)/7_eco.v CHAINS=$(BUILD)/reports/scan_chains.txt GATESIM=$(ECO)/gatesim sh scripts/sim_scan.sh

# the change's sign-off: the command on its own configuration in the background, and beside it the
# XOR, its fault run, the slack of the changed paths, the flag tests, the layout check and the
# scan shift on its netlist; every part runs, and the target fails if any of them did.
# SIGNOFF_FLAGS passes --record (or --release) to its run, as to the release's
eco-signoff: eco-design eco-gds
	@status=0; mkdir -p build; rm -f build/signoff_soroti_eco.rc; \
	{ $(SIGNOFF) run signoff/soroti_eco.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS) > build/signoff_soroti_eco.log 2>&1; \
		echo $$? > build/signoff_soroti_eco.rc; } & \
	for check in eco-xor eco-xor-fault eco-report eco-gatesim eco-layout eco-scan; do \
		$(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	wait; tail -5 build/signoff_soroti_eco.log; \
	test "$$(cat build/signoff_soroti_eco.rc 2>/dev/null)" = 0 || { echo "the change's sign-off failed, see build/signoff_soroti_eco.log"; status=1; }; \
	exit $$status
