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

.PHONY: all ci test model cases bench bench-random bench-random-fault quadrant top early check signoff signoff-quadrant signoff-top clean handoff integration-tables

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

# RANDOM STARTS
# The bench from all ones and from random power-up states of three seeds
# (checks/random_start.py), and the same from one seed on a copy of the RTL
# whose event queue keeps its entry count through reset, which it must fail
# at the ports: the copy is built without the design's assertions, so that
# the bench's own BENCH FAIL catches it.
RANDOM_START_BUILD  ?= build/random_start
RANDOM_START_MODELS := checks/models/sg13g2_clock_gates.v checks/models/sg13g2_clock_mux.v $(CHECKS_SRAM_MODELS)
RANDOM_START = $(PYTHON) checks/random_start.py $(addprefix --model ,$(RANDOM_START_MODELS)) --jobs $(JOBS)

bench-random:
	$(RANDOM_START) --work $(RANDOM_START_BUILD)/rtl

bench-random-fault:
	rm -rf $(RANDOM_START_BUILD)/fault
	mkdir -p $(RANDOM_START_BUILD)/fault
	cp -r rtl $(RANDOM_START_BUILD)/fault/rtl
	sed -i "s/^      count <= '0;$$/      ;/" $(RANDOM_START_BUILD)/fault/rtl/event_queue.sv
	! cmp -s rtl/event_queue.sv $(RANDOM_START_BUILD)/fault/rtl/event_queue.sv
	$(PYTHON) checks/faults/expect_failure.py --fault "event queue count kept through reset" --expect "BENCH FAIL" \
	  --log $(RANDOM_START_BUILD)/fault/check.log -- \
	  $(RANDOM_START) --no-assert --rtl-dir $(RANDOM_START_BUILD)/fault/rtl --start 1 --work $(RANDOM_START_BUILD)/fault/work

# LEVELS
quadrant: dcc_quadrant-reports
top: top-count top-power

# EARLY SIGN-OFF
early: dcc_quadrant-early top-early

# FLOORPLAN AND SCAN TARGETS
check: dcc_quadrant-check dcc_quadrant-check-fault

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
CI_STEPS := test proofs cosim bench bench-random bench-random-fault quadrant early check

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
