# HDRP block: cases, checks and the physical flow
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all cases model-check test ci signoff power-sources

all: handoff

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

# SIGN-OFF FEED POINTS
# Regenerated when the grid changes; the committed file is what sign-off reads.
power-sources: build/hdrp/2_floorplan.odb
	openroad -python -exit scripts/power_sources.py $< signoff/hdrp.sources.toml

# FULL SIGN-OFF
# Rebuilds every stage that changed, then runs the sign-off command and the project's own checks.
SIGNOFF_CORES ?= 12

# The run writes its figures to runs/signoff.csv, which later runs are held to.
signoff: final handoff
	signoff run signoff/hdrp.toml -j $(SIGNOFF_CORES) --record
	$(MAKE) own-checks
