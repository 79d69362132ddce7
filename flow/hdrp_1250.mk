# RELEASE 1.3, THE 1.25 GHZ GRADE
# Release 1.2's patched sources, implemented afresh at 800 ps in release 1.1's outline and pins. The grade
# runs the stages of flow.mk in its own build folder, with the settings below given on make's command line.
GRADE_BUILD     := build/hdrp_1250
GRADE_SRC       := $(GRADE_BUILD)/src
GRADE_PERIOD_PS := 800
GRADE_RTL_FILES  = $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/*.sv)))

# SOURCES
# A copy of release 1.2's patched sources whose design file carries the grade's period, so that the bench,
# and with it the activity for power and IR drop, runs at 800 ps.
.PHONY: grade-src
grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(ECO1_SRC)/applied
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_BUILD)
	@cp -r $(ECO1_SRC) $(GRADE_SRC)
	@rm $(GRADE_SRC)/applied
	$(PYTHON) scripts/set_period.py $(ECO1_SRC)/design.json $(GRADE_PERIOD_PS) > $@

# SETTINGS
# The timing ECO repairs hold to the 8 ps goal and the 3.7 ps that an SLVT swap on a shared D-pin driver
# was seen to take from that endpoint at FF. Its route is eco/route.tcl's, on the opened nets alone, with
# the router's session and the region checks in sessions one after the other.
GRADE_ECO_HOLD_MARGIN := 12
GRADE_FINAL_HOLD := 8
# Clock-pin slew at TT at global route. Its limit is 60 ps after extraction, and route-3 saw a pin rise by
# at most 2.2 ps from this estimate to extraction. In route-9 the band gates' leaf net, which the leaf span
# cut leaves whole because its sinks are clock gates, read 55.7 ps here.
GRADE_GRT_CLOCK_SLEW_TARGET := 57
GRADE_SETTINGS = HDRP_BUILD=$(GRADE_BUILD) \
  GRT_CLOCK_SLEW_TARGET=$(GRADE_GRT_CLOCK_SLEW_TARGET) \
  RTL_FILES="$(GRADE_RTL_FILES)" \
  CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) \
  SDC_PERIOD_PS=$(GRADE_PERIOD_PS) \
  ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) \
  ECO_ROUTE_SCRIPT=eco/route.tcl \
  ECO_ROUTE_SESSIONS=separate \
  ECO_ROUTE_INPUTS="eco/wires.tcl eco/route_check.tcl eco/route.tcl" \
  FINAL_INPUT=5_7_eco_route

# STAGES
# Each stage of the grade is made by flow.mk in a make of its own. SDC_PERIOD_PS is also set in the
# environment, so that every reading of constraints/func.sdc in the grade's folder sees 800 ps.
GRADE_STAGES := synth floorplan place cts-tree cts grt route eco final worst-paths ci-flow
.PHONY: $(addprefix grade-,$(GRADE_STAGES))

$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-src
	@SDC_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) --no-print-directory $(GRADE_SETTINGS) $*

# HOLD AFTER EXTRACTION
# As in the release 1.2 ECO, one hold round on the extracted wires of the ECO's route, and a second route.
ifeq ($(HDRP_BUILD),$(GRADE_BUILD))
GRADE_HOLD_ENV = $(CORNER_ENV) \
  ECO_SPEF=$(GRADE_BUILD)/5_3_eco_route.spef \
  ECO_HOLD_MARGIN=$(GRADE_FINAL_HOLD) \
  INPUT_DB=$(GRADE_BUILD)/5_3_eco_route.odb \
  OUTPUT_DB=$(GRADE_BUILD)/5_4_eco_hold.odb

$(GRADE_BUILD)/stamps/eco_hold: $(GRADE_BUILD)/5_3_eco_route.spef FORCE
	$(call stamp,$(GRADE_BUILD)/5_3_eco_route.odb $(GRADE_BUILD)/5_3_eco_route.spef flow/load.tcl flow/reports.tcl flow/repair.tcl flow/eco_guards.tcl eco/eco_common.tcl eco/eco_hold.tcl constraints/func.sdc,$(GRADE_HOLD_ENV))

$(GRADE_BUILD)/5_4_eco_hold.odb: $(GRADE_BUILD)/stamps/eco_hold
	$(call logged,$(GRADE_BUILD)/logs/5_4_eco_hold.log,$(GRADE_HOLD_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) eco/eco_hold.tcl)
	@grep -E "^eco" $(GRADE_BUILD)/logs/5_4_eco_hold.log

GRADE_HOLD_ROUTE_ENV = $(STA_ENV) REPORT_DIR=$(GRADE_BUILD)/reports ECO_ROUTE_SESSIONS=$(ECO_ROUTE_SESSIONS)

$(GRADE_BUILD)/stamps/eco_hold_route: $(GRADE_BUILD)/5_4_eco_hold.odb FORCE
	$(call stamp,$(GRADE_BUILD)/5_4_eco_hold.odb flow/load.tcl eco/wires.tcl eco/route_check.tcl eco/route.tcl,$(GRADE_HOLD_ROUTE_ENV))

$(GRADE_BUILD)/5_5_eco_route.odb: $(GRADE_BUILD)/stamps/eco_hold_route
	$(call logged,$(GRADE_BUILD)/logs/5_5_eco_route.log,$(GRADE_HOLD_ROUTE_ENV) INPUT_DB=$(GRADE_BUILD)/5_4_eco_hold.odb \
	  OUTPUT_DB=$@ openroad -exit -no_splash -threads $(ROUTE_THREADS) eco/route.tcl)
	@grep -E "^(eco route|detailed route)" $(GRADE_BUILD)/logs/5_5_eco_route.log

# SETUP AFTER THE ECO'S ROUTES
# In route-9 the ECO's new wires took setup at SS from +16.3 ps on their estimate to -4.0 ps once extracted.
# A second pass of the timing ECO on the extracted wires swaps cells on the worst paths to SLVT, which keeps
# every wire, and repairs hold to the 8 ps goal. A net it opens is routed by eco/route.tcl.
GRADE_SETUP_ENV = $(CORNER_ENV) \
  ECO_SPEF=$(GRADE_BUILD)/5_5_eco_route.spef \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(GRADE_FINAL_HOLD) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  INPUT_DB=$(GRADE_BUILD)/5_5_eco_route.odb \
  OUTPUT_DB=$(GRADE_BUILD)/5_6_eco_setup.odb

$(GRADE_BUILD)/stamps/eco_setup: $(GRADE_BUILD)/5_5_eco_route.spef FORCE
	$(call stamp,$(GRADE_BUILD)/5_5_eco_route.odb $(GRADE_BUILD)/5_5_eco_route.spef flow/load.tcl flow/reports.tcl flow/repair.tcl flow/eco_guards.tcl flow/eco.tcl constraints/func.sdc,$(GRADE_SETUP_ENV))

$(GRADE_BUILD)/5_6_eco_setup.odb: $(GRADE_BUILD)/stamps/eco_setup
	$(call logged,$(GRADE_BUILD)/logs/5_6_eco_setup.log,$(GRADE_SETUP_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/eco.tcl)
	@grep -E "^eco" $(GRADE_BUILD)/logs/5_6_eco_setup.log

$(GRADE_BUILD)/stamps/eco_setup_route: $(GRADE_BUILD)/5_6_eco_setup.odb FORCE
	$(call stamp,$(GRADE_BUILD)/5_6_eco_setup.odb flow/load.tcl eco/wires.tcl eco/route_check.tcl eco/route.tcl,$(GRADE_HOLD_ROUTE_ENV))

$(GRADE_BUILD)/5_7_eco_route.odb: $(GRADE_BUILD)/stamps/eco_setup_route
	$(call logged,$(GRADE_BUILD)/logs/5_7_eco_route.log,$(GRADE_HOLD_ROUTE_ENV) INPUT_DB=$(GRADE_BUILD)/5_6_eco_setup.odb \
	  OUTPUT_DB=$@ openroad -exit -no_splash -threads $(ROUTE_THREADS) eco/route.tcl)
	@grep -E "^(eco route|detailed route)" $(GRADE_BUILD)/logs/5_7_eco_route.log
endif

# FINAL FILES, HAND-OFF AND READINGS
GRADE_MAKE = SDC_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) --no-print-directory $(GRADE_SETTINGS) \
  CHECKS_BUILD=$(GRADE_BUILD)/checks
.PHONY: grade grade-handoff grade-hold-causes grade-compare-models

grade: grade-src
	$(GRADE_MAKE) final

grade-handoff: grade
	$(GRADE_MAKE) handoff

grade-hold-causes: grade-src
	$(GRADE_MAKE) hold-causes

# The grade's pins must equal release 1.2's, and its arcs are compared with 1.2's views.
grade-compare-models: grade-handoff eco1-handoff
	$(GRADE_MAKE) compare-models BASELINE_VIEWS=$(ECO1_BUILD)/handoff

# Slew of the pins near the limit at global route against the extracted wires of the grade's first route.
.PHONY: grade-slew-gap
grade-slew-gap: grade-src
	$(GRADE_MAKE) slew-gap

.PHONY: grade-high-fanout grade-chain-ends grade-extracted-clock
grade-high-fanout: grade-src
	$(GRADE_MAKE) high-fanout

grade-chain-ends: grade-src
	$(GRADE_MAKE) chain-ends

grade-extracted-clock: grade-src
	$(GRADE_MAKE) extracted-clock

# OWN CHECKS ON THE GRADE
# The floorplan check holds the grade to release 1.1's die and core, with the utilization ceiling of the
# plan in place of the 52% rule of the RTL freeze. The reset check runs on the grade's final netlist as on
# the 1.2 ECO's.
GRADE_UTILIZATION_CEILING := 0.58
.PHONY: grade-checks grade-check-reset grade-check-floorplan grade-check-floorplan-selftest
.NOTPARALLEL: grade-checks
grade-checks: grade-check-floorplan-selftest grade-check-floorplan grade-check-reset grade
	$(GRADE_MAKE) check-scan check-vt check-clock handoff-check

grade-check-reset: grade
	$(call check_logged,grade_reset_pulse,python3 scripts/reset_xcheck.py --netlist $(GRADE_BUILD)/6_final.v \
	  --out $(GRADE_BUILD)/checks/reset_pulse --reset-edges 1 --after-pulse --stitched,^(xcheck|PASS|FAIL|simulated))
	$(call check_logged,grade_reset,python3 scripts/reset_xcheck.py --netlist $(GRADE_BUILD)/6_final.v \
	  --out $(GRADE_BUILD)/checks/reset --stitched,^(xcheck|PASS|FAIL|simulated))

GRADE_CHECK_FLOORPLAN = $(CHECK_FLOORPLAN) --outline-of build/hdrp/2_floorplan.odb --ceiling $(GRADE_UTILIZATION_CEILING)

grade-check-floorplan: grade build/hdrp/2_floorplan.odb
	$(call check_logged,grade_floorplan,$(GRADE_CHECK_FLOORPLAN) --floorplan $(GRADE_BUILD)/2_floorplan.odb \
	  --placed $(GRADE_BUILD)/6_final.odb,^(FAIL|NOTE|floorplan check))

# The grade's two rules must fail on a ceiling below the grade's cells and on a die moved by one site.
grade-check-floorplan-selftest: grade build/hdrp/2_floorplan.odb tests/cases/floorplan/move_die.py
	@mkdir -p $(SELFTEST) $(CHECKS_BUILD)/logs
	openroad -python -exit tests/cases/floorplan/move_die.py build/hdrp/2_floorplan.odb $(SELFTEST)/moved_die.odb \
	  > $(CHECKS_BUILD)/logs/move_die.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/logs/move_die.log; exit 1; }
	$(call expect_failure,grade_ceiling,FAIL utilization ceiling,$(CHECK_FLOORPLAN) --outline-of build/hdrp/2_floorplan.odb \
	  --ceiling 0.40 --floorplan $(GRADE_BUILD)/2_floorplan.odb --placed $(GRADE_BUILD)/6_final.odb)
	$(call expect_failure,grade_outline,FAIL die equals the released one,$(CHECK_FLOORPLAN) \
	  --outline-of $(SELFTEST)/moved_die.odb --ceiling $(GRADE_UTILIZATION_CEILING) \
	  --floorplan $(GRADE_BUILD)/2_floorplan.odb --placed $(GRADE_BUILD)/6_final.odb)
