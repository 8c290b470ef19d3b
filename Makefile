# Skiffwake-PUR

SIGNOFF_CONFIG := signoff/skiffwake.toml
BENCH_CHECKS   := lock,design,bench,mutants,coverage
BENCH_OUT      := build/signoff-bench
BENCH_CORES    ?= 8
PYTHON3        ?= python3

.DEFAULT_GOAL := bench
.PHONY: bench model-test cases ci

# testbench runs on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_CORES) --only $(BENCH_CHECKS) --out $(BENCH_OUT)

# reference model tests
model-test:
	$(PYTHON3) -m pytest -q model/tests

# bench cases from the reference model
cases:
	$(PYTHON3) tests/gen_cases.py

# Run each step in turn, so that the log reads in order and the first failure
# stops the run. The layout steps come from the flow include below.
ci:
	@echo "ci: reference model tests"
	$(MAKE) --no-print-directory model-test
	@echo "ci: exception table on its fixture"
	$(MAKE) --no-print-directory exception-table-test
	@echo "ci: wide-line space check and antenna measure on drawn layouts"
	$(MAKE) --no-print-directory layout-check-tests
	@echo "ci: bench cases"
	$(MAKE) --no-print-directory cases
	@echo "ci: committed cases equal the generated ones"
	git diff --exit-code --stat -- tests/cases
	@echo "ci: bench runs"
	$(MAKE) --no-print-directory bench
	@echo "ci: long bench runs"
	$(MAKE) --no-print-directory bench-long
	@echo "ci: long run on a mutated copy of the RTL"
	$(MAKE) --no-print-directory bench-long-mutant
	@echo "ci: bench on a copy of the RTL with a load enable forced to 1"
	$(MAKE) --no-print-directory enable-mutant
	@echo "ci: synthesis, floorplan and global placement"
	$(MAKE) --no-print-directory place
	@echo "ci: floorplan and scan targets"
	$(MAKE) --no-print-directory flowcheck
	@echo "ci: early sign-off on the placed design"
	$(MAKE) --no-print-directory early
	@echo "ci: equivalence of the placed netlist"
	$(MAKE) --no-print-directory equivalence
	@echo "ci: passed"

# Flow targets: synth, floorplan, place, flowcheck, early, signoff and the
# equivalence check. The layout flow reads the tool commands itself, so those
# are read here only when the flow is absent.
-include flow/flow.mk
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
-include tools/tools.mk
endif
-include tools/sim.mk

# Back-end stages: clock tree, routing, ECO, GDS and sign-off
-include flow/backend.mk

# Hand-off views of the final database
-include flow/views.mk

# Own checks on the gate-level design
-include scripts/checks.mk
