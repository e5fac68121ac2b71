SIGNOFF ?= signoff
PYTHON  ?= python3
JOBS    ?= 4

include flow/flow.mk
include flow/top.mk
include checks/checks.mk
include flow/handoff.mk
include flow/integration.mk
include checks/proofs/proofs.mk
include checks/cosim/cosim.mk

.PHONY: all ci test model cases bench quadrant top early check signoff signoff-quadrant signoff-top clean handoff integration-tables

all: quadrant top

# MODEL AND BENCH
test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model:
	$(MAKE) -C model/murphi

bench:
	$(SIGNOFF) run signoff/dcc_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/bench_top
	$(SIGNOFF) run signoff/dcc_quadrant.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/bench_quadrant

# LEVELS
quadrant: dcc_quadrant-reports
top: top-count top-power

# EARLY SIGN-OFF
early: dcc_quadrant-early top-early

# FLOORPLAN AND SCAN TARGETS
check: dcc_quadrant-check dcc_quadrant-check-fault

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
CI_STEPS := test proofs cosim bench quadrant early check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Outside CI: both levels to GDS with the quadrant's views, the sign-off command
# at both levels, then the project's own checks. Every step runs even after a
# failure, and the last line counts them.
SIGNOFF_STEPS := signoff-quadrant signoff-top signoff-checks

signoff-quadrant: dcc_quadrant-gds dcc_quadrant-views
	$(SIGNOFF) run signoff/dcc_quadrant.toml -j $(JOBS) --out build/signoff/dcc_quadrant

signoff-top:
	$(MAKE) --no-print-directory top-gds QUADRANT_VIEWS=$(FLOW_BUILD)/dcc_quadrant/views
	$(SIGNOFF) run signoff/dcc_top.toml -j $(JOBS) --out build/signoff/dcc_top

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/flow build/signoff build/murphi
