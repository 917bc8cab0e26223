# hand-off views of the final database, written into $(BUILD)/views
VIEWS = $(BUILD)/views
VIEW_TOP := soroti_chip
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func scan bist

.PHONY: views do-views pinout pinout-faults

# GDS, netlists, parasitics and abstract, then one session for each corner's timing model and
# each mode's constraints, since a session keeps what it has read
define write_views
	@test -f $(BUILD)/6_final.odb -a -f $(BUILD)/6_final.gds || { echo "views: no final database or GDS in $(BUILD)"; exit 1; }
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(VIEW_TOP).gds
	@VIEWS=$(VIEWS) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/views.tcl > $(BUILD)/views.log 2>&1 \
		|| { tail -20 $(BUILD)/views.log; echo "views: netlists, parasitics or abstract failed, see $(BUILD)/views.log"; exit 1; }
	@grep "^views:" $(BUILD)/views.log
	@for corner in $(VIEW_CORNERS); do \
		log=$(BUILD)/views_liberty_$$corner.log; \
		VIEWS=$(VIEWS) CORNER=$$corner $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/view_liberty.tcl > $$log 2>&1 \
			|| { tail -20 $$log; echo "views: timing model at $$corner failed, see $$log"; exit 1; }; \
		grep "^views:" $$log; \
	done
	@for mode in $(VIEW_MODES); do \
		log=$(BUILD)/views_sdc_$$mode.log; \
		VIEWS=$(VIEWS) MODE=$$mode $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/lib/view_sdc.tcl > $$log 2>&1 \
			|| { tail -20 $$log; echo "views: constraints of $$mode failed, see $$log"; exit 1; }; \
		grep "^views:" $$log; \
	done
	@DATABASE=$(BUILD)/6_final.odb OUTPUT=$(VIEWS)/pinout.rst $(OPENROAD) -no_init -exit scripts/pinout.tcl > $(BUILD)/views_pinout.log 2>&1 \
		|| { tail -20 $(BUILD)/views_pinout.log; exit 1; }
	@grep "^pinout:" $(BUILD)/views_pinout.log
	@for view in $(VIEW_TOP).gds $(VIEW_TOP).lef $(VIEW_TOP).v $(VIEW_TOP).pg.v pinout.rst \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)_$(corner).spef $(VIEW_TOP)_$(corner).lib) \
		$(foreach mode,$(VIEW_MODES),$(VIEW_TOP)_$(mode).sdc); do \
		test -s $(VIEWS)/$$view || { echo "views: $$view missing or empty"; exit 1; }; \
	done
	@ls -l $(VIEWS)
endef

views: final
	$(write_views)

# the views of the databases already in $(BUILD), without the chain that builds them
do-views:
	$(write_views)

# the pinout table of the integration notes, from the database named by DATABASE
pinout: DATABASE = $(BUILD)/6_final.odb
pinout:
	DATABASE=$(DATABASE) OUTPUT=doc/pinout.rst $(OPENROAD) -no_init -exit scripts/pinout.tcl

# the pinout must fail, and write nothing, on a missing database and on pads or chains that it
# cannot classify
pinout-faults: DATABASE = $(BUILD)/6_final.odb
pinout-faults:
	@mkdir -p $(BUILD)/pinout_faults
	@rm -f $(BUILD)/pinout_faults/pinout.rst
	@if DATABASE=$(BUILD)/pinout_faults/missing.odb OUTPUT=$(BUILD)/pinout_faults/pinout.rst $(OPENROAD) -no_init -exit \
		scripts/pinout.tcl > $(BUILD)/pinout_faults/missing.log 2>&1; then \
		echo "the pinout passed a missing database"; exit 1; \
	fi
	@grep -q "no database at" $(BUILD)/pinout_faults/missing.log || { echo "missing database: no message"; exit 1; }
	@if DATABASE=$(DATABASE) OUTPUT=$(BUILD)/pinout_faults/pinout.rst CHECK_CASE=tests/cases/pinout_faults.tcl \
		$(OPENROAD) -no_init -exit scripts/pinout.tcl > $(BUILD)/pinout_faults/planted.log 2>&1; then \
		echo "the pinout passed planted faults"; exit 1; \
	fi
	@for fault in pad_TDO pad_BD_C pad_IRQ "chain 2"; do \
		grep -q "^pinout: cannot classify: $$fault " $(BUILD)/pinout_faults/planted.log || { echo "fault not found: $$fault"; exit 1; }; \
	done
	@test ! -e $(BUILD)/pinout_faults/pinout.rst || { echo "the pinout wrote a table despite its faults"; exit 1; }
	@grep -h "pinout:" $(BUILD)/pinout_faults/missing.log $(BUILD)/pinout_faults/planted.log
	@echo "the pinout fails on every planted fault"
