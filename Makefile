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

# SIGN-OFF FEED POINTS
# Regenerated when the grid changes; the committed file is what sign-off reads.
power-sources: build/hdrp/2_floorplan.odb
	openroad -python -exit scripts/power_sources.py $< signoff/hdrp.sources.toml

# FULL SIGN-OFF
# Rebuilds every stage that changed, then runs the sign-off command and the project's own checks on
# release 1.1 and on the release 1.2 ECO made from its database. The parts run one after the other: with
# the ECO route's first region check and the router's session beside it, memory in use reached 47.3 of
# 48.3 GB in run route-8, and one such check was stopped for memory in route-7 while other work ran.
# Both sign-off runs write runs/signoff.csv.
SIGNOFF_CORES ?= 12

.PHONY: signoff-1.1
signoff: final handoff
	$(MAKE) --no-print-directory signoff-1.1
	$(MAKE) --no-print-directory eco1-handoff
	signoff run signoff/hdrp_eco1.toml -j $(SIGNOFF_CORES) --record
	$(MAKE) --no-print-directory eco1-checks

# The run writes its figures to runs/signoff.csv, which later runs are held to.
signoff-1.1: final handoff
	signoff run signoff/hdrp.toml -j $(SIGNOFF_CORES) --record
	$(MAKE) --no-print-directory own-checks
