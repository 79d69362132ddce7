# HDRP block: cases, checks and the physical flow
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all cases model-check test ci signoff power-sources

all: handoff eco1-handoff

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) -m model.selftest

# CHECKS RUN ON EVERY LANDING
test ci:
	bash scripts/ci.sh

include flow/flow.mk
include flow/handoff.mk
include checks.mk
include eco/eco1.mk
include flow/hdrp_1250.mk

# SIGN-OFF FEED POINTS
# Regenerated when the grid changes; the committed file is what sign-off reads.
power-sources: build/hdrp/2_floorplan.odb
	openroad -python -exit scripts/power_sources.py $< signoff/hdrp.sources.toml

# FULL SIGN-OFF
# Rebuilds every stage that changed, then runs the sign-off command and the project's own checks on
# release 1.1, on the release 1.2 ECO made from its database, and on the 1.25 GHz grade. Release 1.1 and the
# grade are built side by side up to the grade's detailed route, each peaking at about 21 GB. The ECO
# routes then run alone, since their region checks alone reached 36.3 GB (1.2) and 38.4 GB (the grade) in
# run route-9.
SIGNOFF_CORES ?= 12

# A configuration with figures in runs/signoff.csv is held to them by the record check. One without is
# recorded by its first run, and make signoff-record NAME=... writes a configuration's figures anew.
recorded = $(shell grep -q '^$(1),' runs/signoff.csv && echo yes)
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(if $(call recorded,$(1)),,--record)

.PHONY: signoff-builds signoff-1.1 signoff-record
signoff:
	$(MAKE) --no-print-directory -j2 signoff-builds
	$(MAKE) --no-print-directory grade-handoff
	$(MAKE) --no-print-directory signoff-1.1
	$(MAKE) --no-print-directory eco1-handoff
	$(call signoff_run,hdrp_eco1)
	$(MAKE) --no-print-directory eco1-checks
	$(call signoff_run,hdrp_1250)
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-compare-models

signoff-builds: final handoff grade-route

signoff-1.1: final handoff
	$(call signoff_run,hdrp)
	$(MAKE) --no-print-directory own-checks

# SAME LAYOUT
# A reading for a release run: BASELINE names the build folder of an earlier run's clone, and releases 1.1
# and 1.2 are compared with their namesakes there (DEF, netlist, SPEF less its date line and GDS less its
# dates). The self-test compares 1.1 with 1.2, which must differ.
.PHONY: same-layout same-layout-selftest
same-layout:
	@test -n "$(BASELINE)" || { echo "same-layout: set BASELINE to an earlier run's build folder"; exit 1; }
	sh scripts/same_layout.sh $(BASELINE)/hdrp build/hdrp build/same_layout/hdrp
	sh scripts/same_layout.sh $(BASELINE)/hdrp_eco1 build/hdrp_eco1 build/same_layout/hdrp_eco1

same-layout-selftest:
	$(call expect_failure,same_layout,DEF DIFFERS,sh scripts/same_layout.sh build/hdrp build/hdrp_eco1 build/same_layout/selftest)

signoff-record:
	@test -f signoff/$(NAME).toml || { echo "signoff-record: no configuration signoff/$(NAME).toml"; exit 1; }
	signoff run signoff/$(NAME).toml -j $(SIGNOFF_CORES) --record
