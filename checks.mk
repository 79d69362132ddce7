# INPUTS
# Each check depends on the files that it reads, so the flow's own rules bring them up to date first.
# The databases default to the final one, and another can be named on the command line (CHECK_DB=...).
HDRP_BUILD    ?= build/hdrp
CHECKS_BUILD  := build/checks
CHECK_THREADS := 3
CHECK_TIMEOUT := 900

CHECK_DB      ?= $(HDRP_BUILD)/6_final.odb
SCAN_DB       ?= $(CHECK_DB)
VT_DB         ?= $(CHECK_DB)
CLOCK_DB      ?= $(CHECK_DB)
CLOCK_SPEF    ?= $(if $(filter $(HDRP_BUILD)/6_final.odb,$(CLOCK_DB)),$(HDRP_BUILD)/6_final.spef)
RESET_NETLIST ?= $(HDRP_BUILD)/1_synth.v

# The command and its whole output go to the check's log. The summary lines are shown when it passes,
# and the end of the log when it fails.
define check_logged
	@mkdir -p $(CHECKS_BUILD)/logs
	@echo '$(2)' > $(CHECKS_BUILD)/logs/$(1).log
	@timeout $(CHECK_TIMEOUT) $(2) >> $(CHECKS_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(CHECKS_BUILD)/logs/$(1).log; echo "failed: see $(CHECKS_BUILD)/logs/$(1).log"; exit 1; }
	@grep -E '$(3)' $(CHECKS_BUILD)/logs/$(1).log
endef

.PHONY: own-checks check-scan check-reset check-vt check-clock check-selftest

# The checks run one at a time, so that the machine's thread budget holds under make -j.
.NOTPARALLEL: own-checks
own-checks: check-selftest check-scan check-reset check-vt check-clock check-eco-guards handoff-check \
  handoff-check-selftest check-models-selftest

# SCAN SHIFT
check-scan: $(SCAN_DB)
	$(call check_logged,scan,openroad -python -exit -threads $(CHECK_THREADS) scripts/scan_shift.py \
	  --db $(SCAN_DB) --out $(CHECKS_BUILD)/scan,^(chain|PASS|FAIL|[0-9]+ of|shifted))

# RESET FROM UNKNOWN STATE
check-reset: $(RESET_NETLIST)
	$(call check_logged,reset,python3 scripts/reset_xcheck.py --netlist $(RESET_NETLIST) \
	  --out $(CHECKS_BUILD)/reset,^(xcheck|PASS|FAIL|simulated))

# VT MIX
check-vt: $(VT_DB)
	$(call check_logged,vt,openroad -python -exit scripts/vt_mix.py $(VT_DB),^(LVT|SLVT|RVT|cells|PASS|FAIL))

# CLOCK FIGURES
# Each corner has a session of its own, as the timing views do. The final database is read with its
# extracted parasitics, any other with the platform's wire RC.
clock_figures = env CORNER=$(1) CLOCK_DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) SDC_FILE=constraints/func.sdc \
  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_figures.tcl

check-clock: $(CLOCK_DB) $(CLOCK_SPEF)
	$(call check_logged,clock_slow,$(call clock_figures,slow),^(clock|PASS|FAIL))
	$(call check_logged,clock_fast,$(call clock_figures,fast),^(clock|PASS|FAIL))

# SELF-TEST
# Every check must fail, and for the reason given, on an input broken on purpose and on a missing one.
# The reset check also runs into its time-out.
SELFTEST := $(CHECKS_BUILD)/selftest
MISSING  := $(SELFTEST)/missing.odb

define expect_failure
	@mkdir -p $(CHECKS_BUILD)/logs
	@echo '$(3)' > $(CHECKS_BUILD)/logs/selftest_$(1).log
	@if timeout $(CHECK_TIMEOUT) $(3) >> $(CHECKS_BUILD)/logs/selftest_$(1).log 2>&1; then \
	  echo "$(1): the check passed a broken input"; exit 1; fi
	@grep -q -- '$(2)' $(CHECKS_BUILD)/logs/selftest_$(1).log \
	  || { tail -n 10 $(CHECKS_BUILD)/logs/selftest_$(1).log; echo "$(1): failed, but not with '$(2)'"; exit 1; }
	@echo "$(1): $$(grep -m 1 -- '$(2)' $(CHECKS_BUILD)/logs/selftest_$(1).log)"
endef

$(SELFTEST)/scan_gate.odb $(SELFTEST)/scan_cut.odb $(SELFTEST)/slvt.odb &: $(HDRP_BUILD)/3_place.odb \
    tests/cases/checks/break_design.py
	@mkdir -p $(SELFTEST)
	PLACED_DB=$< BROKEN_DIR=$(SELFTEST) openroad -python -exit tests/cases/checks/break_design.py

$(SELFTEST)/lost_reset.v: $(HDRP_BUILD)/1_synth.v tests/cases/checks/break_netlist.py
	@mkdir -p $(SELFTEST)
	python3 tests/cases/checks/break_netlist.py $< $@

check-selftest: $(SELFTEST)/scan_gate.odb $(SELFTEST)/scan_cut.odb $(SELFTEST)/slvt.odb $(SELFTEST)/lost_reset.v
	$(call expect_failure,scan_gate,FAIL shift,openroad -python -exit -threads $(CHECK_THREADS) \
	  scripts/scan_shift.py --db $(SELFTEST)/scan_gate.odb --out $(SELFTEST)/scan_gate)
	$(call expect_failure,scan_cut,FAIL chain 5,openroad -python -exit scripts/scan_shift.py \
	  --db $(SELFTEST)/scan_cut.odb --out $(SELFTEST)/scan_cut)
	$(call expect_failure,scan_missing,FAIL setup,openroad -python -exit scripts/scan_shift.py \
	  --db $(MISSING) --out $(SELFTEST)/scan_missing)
	$(call expect_failure,reset_lost,FAIL reset,python3 scripts/reset_xcheck.py \
	  --netlist $(SELFTEST)/lost_reset.v --out $(SELFTEST)/reset_lost)
	$(call expect_failure,reset_missing,FAIL setup,python3 scripts/reset_xcheck.py \
	  --netlist $(SELFTEST)/missing.v --out $(SELFTEST)/reset_missing)
	$(call expect_failure,reset_timeout,FAIL time-out,python3 scripts/reset_xcheck.py \
	  --netlist $(SELFTEST)/lost_reset.v --out $(SELFTEST)/reset_timeout --timeout 1)
	$(call expect_failure,vt_slvt,FAIL vt,openroad -python -exit scripts/vt_mix.py $(SELFTEST)/slvt.odb)
	$(call expect_failure,vt_missing,FAIL setup,openroad -python -exit scripts/vt_mix.py $(MISSING))
	$(call expect_failure,clock_no_tree,FAIL clock: no clock tree,env CORNER=slow \
	  CLOCK_DB=$(HDRP_BUILD)/3_place.odb SDC_FILE=constraints/func.sdc openroad -exit -no_splash \
	  scripts/clock_figures.tcl)
	$(call expect_failure,clock_missing,FAIL setup,env CORNER=slow CLOCK_DB=$(MISSING) \
	  SDC_FILE=constraints/func.sdc openroad -exit -no_splash scripts/clock_figures.tcl)
	@echo "check-selftest: every check failed its broken inputs for the expected reason"
