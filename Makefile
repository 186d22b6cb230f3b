# Colfax-L2C build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/colfax_l2c.toml
SIGNOFF_CORES ?= 8

.PHONY: ci bench-signoff unit-tests core-bench model-tests

# Run what continuous integration runs, the function checks beside the flow
# With make -j 2 the two halves run side by side, on 6 and 8 threads.
.PHONY: ci-function ci-flow
ci: ci-function ci-flow

ci-function:
	$(MAKE) bench-signoff SIGNOFF_CORES=6
	$(MAKE) unit-tests

ci-flow:
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) check-antenna-strict-test

# Check the lock, the design description and the bench, with mutants and coverage
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Run the unit benches
unit-tests: core-bench model-tests
	tests/opens/run.sh
	tests/bch/run.sh
	tests/link/run.sh
	tests/tmr/run.sh

core-bench:
	tests/core/run.sh

model-tests:
	python3 tests/model/run.py

include flow/flow.mk
include flow/views.mk
include flow/drc.mk
include model/model.mk

# Rebuild every result to GDS, run signoff in full, then the own checks
# A failing signoff run still leaves its report, and the own checks run after it.
# The own checks judge the final database that is there, without redoing the
# stages before it: 'make signoff' builds it first, and a check fails when it
# is missing.
SIGNOFF_OUT := build/signoff/colfax_l2c
FINAL_DB := $(FLOW_OUT)/final.odb
NEED_FINAL = @test -f $(FINAL_DB) || { echo "$@: $(FINAL_DB) is missing; run make gds first"; exit 1; }
.PHONY: signoff signoff-run own-checks check-final-targets check-final-skew check-scan check-reset check-drop check-drop-test check-mbist check-mbist-test
# The flow's own timing and skew reports are made first, and a miss among
# them stops neither sign-off nor the own checks
# The own checks run beside the sign-off run, with their output kept in a log
# that is printed once both have ended.
signoff: $(FLOW_OUT)/final.gds
	status=0; \
	$(MAKE) -k -j 6 timing-route timing-final || status=1; \
	mkdir -p $(FLOW_OUT)/logs; \
	$(MAKE) -k own-checks > $(FLOW_OUT)/logs/own_checks.out 2>&1 & own=$$!; \
	$(MAKE) signoff-run || status=1; \
	wait $$own || status=1; \
	cat $(FLOW_OUT)/logs/own_checks.out; \
	exit $$status

# The full run renews runs/signoff.csv, the record of its main figures, which
# is then committed with the run's record
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)

own-checks: check-final-targets check-final-skew check-scan check-mbist check-reset check-drop check-antenna-strict core-bench

check-final-targets:
	$(NEED_FINAL)
	$(FLOW_STAGE) check_final_targets $(FLOW_ODB_PYTHON) flow/check_targets.py $(FINAL_DB)

check-final-skew:
	$(NEED_FINAL)
	$(FLOW_STAGE) skew_final env FLOW_SKEW_DB=$(FINAL_DB) FLOW_SKEW_SPEF=$(FLOW_OUT)/final_CORNER.spef FLOW_SKEW_JSON=$(FLOW_OUT)/skew_final.json \
	  $(FLOW_OPENROAD) flow/skew.tcl

check-scan:
	$(NEED_FINAL)
	tests/scan/run.sh $(FINAL_DB)

# Memory BIST of all eleven macros on the final netlist, and against a stuck cell
check-mbist:
	$(NEED_FINAL)
	tests/mbist/run.sh $(FINAL_DB)

check-mbist-test:
	$(NEED_FINAL)
	tests/mbist/test_bad.sh $(FINAL_DB)

check-reset:
	$(NEED_FINAL)
	tests/reset/run.sh $(FLOW_OUT)/synth.v
	tests/reset/run.sh $(FINAL_DB)

# Static drop at 1.25 times the workload's power, with its maps
check-drop:
	$(NEED_FINAL)
	$(FLOW_STAGE) drop_activity flow/drop_activity.sh $(FINAL_DB) $(FLOW_OUT)/drop
	$(FLOW_STAGE) drop env FLOW_DROP_DB=$(FINAL_DB) $(FLOW_OPENROAD) flow/drop.tcl
	grep -E "^drop: (VDD|VSS) |^drop: (PASS|FAIL)$$" $(FLOW_OUT)/logs/drop.log

# The drop check's own tests: bad feed points, activity and macro pins, and its maps
check-drop-test:
	$(NEED_FINAL)
	tests/drop/test_bad.sh $(FINAL_DB) $(FLOW_OUT)/drop/workload.saif
	tests/drop/test_map.sh
