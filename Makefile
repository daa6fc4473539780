# ============================================================================
# Makefile
# Cancale-GCU build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
LEVELS  := gcu_lane cancale_gcu

.PHONY: ci lock bench checks cases model model-test help signoff

help:
	@echo "make ci               CI: lock, design, bench, mutants, lane placement, early checks, floorplan check"
	@echo "make bench            sign-off lock, design and bench groups at both levels"
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make model            run the protocol models (outside CI)"
	@echo "make place LEVEL=...  flow through placement (see flow/flow.mk)"
	@echo "make checks           four-state simulation, fill latency and the scale clamp proof"
	@echo "make signoff          both levels to GDS, full sign-off runs and the project's checks"
	@echo "make handoff          hand-off views in build/handoff from the sign-off databases, read back"
	@echo "make flat             flat timing check alone, from the sign-off databases"

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	model/murphi/run.sh

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------
lock:
	signoff lock

bench:
	signoff run signoff/gcu_lane.toml --only lock,design,bench
	signoff run signoff/cancale_gcu.toml --only lock,design,bench

-include flow/flow.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# The project's own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------
checks:
	scripts/four_state.sh
	scripts/fill_latency.sh
	scripts/scale_clamp.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	signoff run signoff/gcu_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/gcu_lane.ci
	signoff run signoff/cancale_gcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/cancale_gcu.ci
	$(MAKE) checks
	$(MAKE) ci-flow LEVEL=gcu_lane THREADS=$(THREADS)
	signoff run signoff/gcu_lane.toml --early build/gcu_lane/place/gcu_lane.odb
	$(MAKE) lane-views synth LEVEL=cancale_gcu LANE_VIEWS=placed THREADS=$(THREADS)
	signoff run signoff/cancale_gcu.toml --early build/cancale_gcu/synth/cancale_gcu.v \
	  -D lane_views=build/gcu_lane/views_placed

# ----------------------------------------------------------------------------
# Sign-off: both levels rebuilt to GDS, the command at both levels, then the
# project's own checks (scripts/signoff.sh)
# ----------------------------------------------------------------------------
signoff:
	scripts/signoff.sh $(THREADS)
