# Colfax-L2C build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/colfax_l2c.toml
SIGNOFF_CORES ?= 8

.PHONY: ci bench-signoff unit-tests core-bench model-tests

# Run what continuous integration runs
ci: bench-signoff unit-tests place flow-check

# Check the lock, the design description and the bench, with mutants and coverage
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Run the unit benches
unit-tests: core-bench model-tests
	tests/bch/run.sh
	tests/link/run.sh
	tests/tmr/run.sh

core-bench:
	tests/core/run.sh

model-tests:
	python3 tests/model/run.py

include flow/flow.mk
include model/model.mk

# Rebuild every result to GDS, run signoff in full, then the own checks
# A failing signoff run still leaves its report, and the own checks run after it.
SIGNOFF_OUT := build/signoff/colfax_l2c
.PHONY: signoff signoff-run own-checks check-final-targets check-final-skew check-scan check-reset check-drop
signoff: $(FLOW_OUT)/final.gds timing-final
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)

own-checks: check-final-targets check-final-skew check-scan check-reset check-drop core-bench

check-final-targets: $(FLOW_OUT)/final.odb
	$(FLOW_STAGE) check_final_targets $(FLOW_ODB_PYTHON) flow/check_targets.py $<

check-final-skew: $(FLOW_OUT)/final.odb
	$(FLOW_STAGE) skew_final env FLOW_SKEW_DB=$< FLOW_SKEW_JSON=$(FLOW_OUT)/skew_final.json $(FLOW_OPENROAD) flow/skew.tcl

check-scan: $(FLOW_OUT)/final.odb
	tests/scan/run.sh $<

check-reset: $(FLOW_OUT)/final.odb
	tests/reset/run.sh $(FLOW_OUT)/synth.v
	tests/reset/run.sh $<

# Static drop at 1.25 times the workload's power, with its maps
check-drop: $(FLOW_OUT)/final.odb
	$(FLOW_STAGE) drop_activity flow/drop_activity.sh $< $(FLOW_OUT)/drop
	$(FLOW_STAGE) drop env FLOW_DROP_DB=$< $(FLOW_OPENROAD) flow/drop.tcl
	grep -E "^drop: (VDD|VSS) |^drop: (PASS|FAIL)$$" $(FLOW_OUT)/logs/drop.log
