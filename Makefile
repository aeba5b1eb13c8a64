SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 6
LANE_SIGNOFF_JOBS ?= 4

.PHONY: all ci ci-function ci-function-lane model-test cases bench mutants lock

all: ci

# everything that a landing must pass: the function checks run beside the flow
ci: model-test reset-x reset-x-fails
	@mkdir -p build
	$(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-function-lane > build/ci_function_lane.log 2>&1 & lane_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	wait $$lane_pid; lane_status=$$?; \
	cat build/ci_function.log build/ci_function_lane.log; \
	echo "flow checks exit $$flow_status, function checks exit $$function_status, lane function checks exit $$lane_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0 && test $$lane_status -eq 0

ci-function:
	signoff run signoff/livenza_cabac.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-function-lane:
	signoff run signoff/cabac_lane.toml -j $(LANE_SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_lane

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

lock:
	signoff lock

bench:
	signoff run signoff/livenza_cabac.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/livenza_cabac.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

include flow/flow.mk
include scripts/checks.mk
include flow/a1.mk
include flow/handoff.mk
include flow/growth.mk
include scripts/hold_gap.mk
include scripts/proofs.mk
include scripts/reset_time.mk
include scripts/lanes3.mk

# full rebuild and sign-off of both levels and of revision A1, then the hand-off views of both revisions, outside CI
# Every step runs even when one before it fails, so that one run lists every miss. The steps that need
# the lane's views stop when the lane's flow fails, since each would start the lane's flow again in the
# same folder.
.PHONY: signoff signoff-flow signoff-runs signoff-checks signoff-checks-a0 signoff-checks-a1 signoff-lane signoff-top
SIGNOFF_RUN_JOBS ?= 10

# The lane's sign-off and A1's synthesis run beside the top's flow, and the top's sign-off and A0's
# scripts beside the A1 ECO. The lane is signed off before the top, whose levels item reads its verdict.
signoff:
	@mkdir -p build/logs
	@start=$$(date +%s); status=0; \
	if ! $(MAKE) --no-print-directory lane-abstract; then \
	  status=1; \
	  echo "make signoff: the lane's flow failed, so the top's flow and sign-off, A1 and the hand-off were not run"; \
	  $(MAKE) --no-print-directory signoff-lane SIGNOFF_RUN_JOBS=6 || true; \
	  $(MAKE) --no-print-directory -k reset-x reset-x-fails || true; \
	  echo "make signoff: exit $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	  exit $$status; \
	fi; \
	$(MAKE) --no-print-directory signoff-lane SIGNOFF_RUN_JOBS=6 > build/logs/signoff_lane.log 2>&1 & lane_pid=$$!; \
	$(MAKE) --no-print-directory a1-synth > build/logs/a1_synth.log 2>&1 & synth_pid=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$lane_pid || status=1; wait $$synth_pid || status=1; \
	cat build/logs/signoff_lane.log build/logs/a1_synth.log; \
	{ $(MAKE) --no-print-directory signoff-top; top_status=$$?; \
	  $(MAKE) --no-print-directory -k signoff-checks-a0; test $$top_status -eq 0 -a $$? -eq 0; } > build/logs/signoff_a0.log 2>&1 & a0_pid=$$!; \
	$(MAKE) --no-print-directory a1-final || status=1; \
	wait $$a0_pid || status=1; \
	cat build/logs/signoff_a0.log; \
	$(MAKE) --no-print-directory signoff-a1 || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks-a1 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "make signoff: exit $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status

signoff-flow:
	$(MAKE) --no-print-directory lane-abstract
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory a1-synth
	$(MAKE) --no-print-directory a1-final

signoff-runs:
	$(MAKE) --no-print-directory signoff-lane
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-a1

signoff-lane:
	signoff run signoff/cabac_lane.toml -j $(SIGNOFF_RUN_JOBS) --record --out build/signoff/cabac_lane

signoff-top:
	signoff run signoff/livenza_cabac.toml -j $(SIGNOFF_RUN_JOBS) --record --out build/signoff/livenza_cabac

signoff-checks: signoff-checks-a0 signoff-checks-a1

signoff-checks-a0: SCAN_LANE_ODB = $(LANE_RESULTS)/6_final.odb
signoff-checks-a0: SCAN_TOP_ODB = $(TOP_RESULTS)/6_final.odb
signoff-checks-a0: reset-x reset-x-fails scan-shift scan-shift-fails flat-timing flat-timing-fails check-targets check-targets-fails \
                   gds-xor-fails

# the same scripts on revision A1, each in a folder of its own, and the XOR of the two revisions
.PHONY: checks-a1-reset-scan checks-a1-flat checks-a1-targets
signoff-checks-a1: gds-xor checks-a1-reset-scan checks-a1-flat checks-a1-targets eco-guard-fails

checks-a1-reset-scan:
	$(MAKE) --no-print-directory -k reset-x-top TOP_SOURCES="$(A1_TOP_SOURCES)" RESET_X_DIR=$(CHECKS_DIR)/reset_x_a1 \
	  scan-shift-top SCAN_TOP_ODB=$(A1_RESULTS)/6_final.odb SCAN_TOP_DIR=$(CHECKS_DIR)/scan_top_a1 \
	  SCAN_LANE_ODB=$(LANE_RESULTS)/6_final.odb

checks-a1-flat:
	$(MAKE) --no-print-directory -k flat-timing FLAT_DIR=$(CHECKS_DIR)/flat_timing_a1 \
	  FLAT_TOP_NETLIST=$(A1_SIGNOFF)/layout/final.v FLAT_TOP_SPEF_DIR=$(A1_SIGNOFF)/parasitics

checks-a1-targets:
	$(MAKE) --no-print-directory -k check-targets TARGET_TOP_ODB=$(A1_RESULTS)/6_final.odb IR_TOP_REPORT=$(A1_SIGNOFF)/report.json
