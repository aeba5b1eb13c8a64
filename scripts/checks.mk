IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
CHECKS_DIR = build/checks
SCAN_LANE_ODB ?= build/orfs/results/asap7/cabac_lane/base/3_place.odb
SCAN_TOP_ODB ?= build/orfs/results/asap7/livenza_cabac/base/3_place.odb

.PHONY: checks checks-fails reset-x reset-x-top reset-x-lane reset-x-fails
.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-fails check-targets check-targets-fails ir-share

checks: reset-x scan-shift

checks-fails: reset-x-fails scan-shift-fails

# four-state reset

TOP_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LANE_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cabac_lane.json'))['files']))")

# $(call reset_x,harness,sources,directory): compile and run, failing unless the harness passes
define reset_x
	@test -n "$(2)" || { echo "reset_x: FAIL no source list"; exit 1; }
	mkdir -p $(3)
	$(IVERILOG) -g2012 -s reset_x_$(1) -o $(3)/$(1).vvp $(2) macros/*.v scripts/reset_x.v
	$(VVP) -n $(3)/$(1).vvp > $(3)/$(1).log 2>&1; status=$$?; cat $(3)/$(1).log; \
	  test $$status -eq 0 && grep -q "^reset_x: PASS" $(3)/$(1).log
endef

reset-x: reset-x-top reset-x-lane

RESET_X_DIR = $(CHECKS_DIR)/reset_x

reset-x-top:
	$(call reset_x,top,$(TOP_SOURCES),$(RESET_X_DIR))

reset-x-lane:
	$(call reset_x,lane,$(LANE_SOURCES),$(RESET_X_DIR))

# Both harnesses must fail on a copy of the return queue whose ret_valid flop has lost its reset, and
# the top's on a copy of the lane control whose copying flop has lost its reset, where the lane must
# still be loading when it should have restored its first set from the slot.
RESET_BAD = $(CHECKS_DIR)/reset_x_bad
QUEUE = rtl/lane/lane_return_queue.v
CONTROL = rtl/lane/lane_control.v

# $(call reset_x_fails,harness,sources,file,case,pattern): the same with the file replaced by its
# patched copy RESET_BAD/case.v, failing unless the harness fails and prints the pattern
define reset_x_fails
	@test -n "$(2)" || { echo "reset_x: FAIL no source list"; exit 1; }
	$(IVERILOG) -g2012 -s reset_x_$(1) -o $(RESET_BAD)/$(1)_$(4).vvp \
	  $(subst $(3),$(RESET_BAD)/$(4).v,$(2)) macros/*.v scripts/reset_x.v
	@if $(VVP) -n $(RESET_BAD)/$(1)_$(4).vvp > $(RESET_BAD)/$(1)_$(4).log 2>&1; then \
	  echo "reset_x: the $(1) harness passed the case $(4)"; exit 1; \
	fi
	grep -E "$(5)|FAIL" $(RESET_BAD)/$(1)_$(4).log
	@grep -qE "$(5)" $(RESET_BAD)/$(1)_$(4).log
endef

reset-x-fails:
	mkdir -p $(RESET_BAD)
	sed '/^      ret_valid <= 1.b0;$$/d' $(QUEUE) > $(RESET_BAD)/queue_ret_valid.v
	@if cmp -s $(QUEUE) $(RESET_BAD)/queue_ret_valid.v; then echo "reset_x: FAIL the patch of ret_valid changed nothing"; exit 1; fi
	sed '/^      copying <= 1.b0;$$/d' $(CONTROL) > $(RESET_BAD)/control_copying.v
	@if cmp -s $(CONTROL) $(RESET_BAD)/control_copying.v; then echo "reset_x: FAIL the patch of copying changed nothing"; exit 1; fi
	$(call reset_x_fails,top,$(TOP_SOURCES),$(QUEUE),queue_ret_valid,MISS ret0?_valid)
	$(call reset_x_fails,lane,$(LANE_SOURCES),$(QUEUE),queue_ret_valid,MISS ret0?_valid)
	$(call reset_x_fails,top,$(TOP_SOURCES),$(CONTROL),control_copying,MISS lane 0 state 1 after its START from the snapshot)

# scan shift on the placed netlists

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	scripts/scan_shift.sh lane $(SCAN_LANE_ODB) $(CHECKS_DIR)/scan_lane

# The top shifts its own two chains and the sixteen lane chains through the lane netlist of
# scan-shift-lane, which must come from the lane database whose views the top was placed with.
SCAN_TOP_DIR = $(CHECKS_DIR)/scan_top

scan-shift-top: scan-shift-lane
	SCAN_LANE_DIR=$(CHECKS_DIR)/scan_lane scripts/scan_shift.sh top $(SCAN_TOP_ODB) $(SCAN_TOP_DIR)

# The check must fail on the lane with two scan inputs of chain 0 swapped, and with the scan enable
# of one flop of chain 3 left open.
scan-shift-fails:
	mkdir -p $(CHECKS_DIR)
	for case in "swap:on no traced chain" "enable:FAIL chain 3,"; do \
	  damage=$${case%%:*}; expected=$${case#*:}; \
	  if scripts/scan_shift.sh lane $(SCAN_LANE_ODB) $(CHECKS_DIR)/scan_$$damage $$damage > $(CHECKS_DIR)/scan_$$damage.log 2>&1; then \
	    echo "scan_shift: passed the lane with damage $$damage"; exit 1; \
	  fi; \
	  grep "FAIL" $(CHECKS_DIR)/scan_$$damage.log; \
	  grep -q "$$expected" $(CHECKS_DIR)/scan_$$damage.log || exit 1; \
	done

# targets on the routed levels, with the drop of both levels against the specification's 2.5%
TARGET_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
TARGET_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
IR_LANE_REPORT ?= build/signoff/cabac_lane/report.json
IR_TOP_REPORT ?= build/signoff/livenza_cabac/report.json

check-targets: ir-share
	CHECK_LEVEL=lane CHECK_ODB=$(TARGET_LANE_ODB) CHECK_CONFIG=$(LANE_CONFIG) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_ODB=$(TARGET_TOP_ODB) CHECK_CONFIG=$(TOP_CONFIG) CHECK_LANE_ODB=$(TARGET_LANE_ODB) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ir-share:
	$(PYTHON) scripts/ir_share.py $(IR_LANE_REPORT) $(IR_TOP_REPORT)

# The checks must fail on a copy of the routed top with one cell moved into the keep-out, an M4 wire
# across it and a spare flop on a clock net of its own, and on sign-off reports whose drops add up to
# more than 2.5%.
TARGETS_BAD = $(CHECKS_DIR)/targets_bad

check-targets-fails:
	mkdir -p $(TARGETS_BAD)
	CHECK_ODB=$(TARGET_TOP_ODB) BAD_ODB=$(TARGETS_BAD)/top.odb $(OPENROAD) -exit -no_init scripts/damage_top.tcl
	@if CHECK_LEVEL=top CHECK_ODB=$(TARGETS_BAD)/top.odb CHECK_CONFIG=$(TOP_CONFIG) CHECK_LANE_ODB=$(TARGET_LANE_ODB) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(TARGETS_BAD)/top.log 2>&1; then \
	  echo "check_floorplan passed a top with a cell in the keep-out"; exit 1; \
	fi
	grep "FAIL: .* in the keep-out" $(TARGETS_BAD)/top.log
	grep "FAIL: .* below M6 cross the keep-out" $(TARGETS_BAD)/top.log
	grep "FAIL: .* spare flops clocked by nets with no working flop" $(TARGETS_BAD)/top.log
	$(PYTHON) -c "import json, sys; report = {'checks': {'ir': {'figures': {'ir_drop_pct': {'value': float(sys.argv[2])}}}}}; json.dump(report, open(sys.argv[1], 'w'))" $(TARGETS_BAD)/lane.json 0.9
	$(PYTHON) -c "import json, sys; report = {'checks': {'ir': {'figures': {'ir_drop_pct': {'value': float(sys.argv[2])}}}}}; json.dump(report, open(sys.argv[1], 'w'))" $(TARGETS_BAD)/top.json 1.7
	@if $(PYTHON) scripts/ir_share.py $(TARGETS_BAD)/lane.json $(TARGETS_BAD)/top.json > $(TARGETS_BAD)/ir.log 2>&1; then \
	  echo "ir_share passed drops of 0.9% and 1.7%"; exit 1; \
	fi
	grep "FAIL" $(TARGETS_BAD)/ir.log

# flat timing of the top with its lanes

FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_FAILS_DIR = $(CHECKS_DIR)/flat_timing_fails
FLAT_TOP_NETLIST ?= build/signoff/livenza_cabac/layout/final.v
FLAT_LANE_NETLIST ?= build/signoff/cabac_lane/layout/final.v
FLAT_TOP_SPEF_DIR ?= build/signoff/livenza_cabac/parasitics
FLAT_LANE_SPEF_DIR ?= build/signoff/cabac_lane/parasitics
FLAT_STA ?= sta
FLAT_THREADS ?= 2
FLAT_PARALLEL ?= 4
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing flat-timing-fails $(FLAT_SESSIONS:%=flat-session-%)

# $(call flat_session,mode,corner,log,more environment)
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(2).spef FLAT_LANE_SPEF="$(FLAT_LANE_SPEF_DIR)/$(2).spef" \
  FLAT_OUT=$(basename $(3)) FLAT_THREADS=$(FLAT_THREADS) $(4) \
  $(FLAT_STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(3) 2>&1
endef

$(FLAT_SESSIONS:%=flat-session-%): flat-session-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing $* started"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/$*.log)

# The table is read from each log's figures and its last line, which alone says PASS or FAIL.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -k -j$(FLAT_PARALLEL) $(FLAT_SESSIONS:%=flat-session-%); \
	printf '%-9s %-6s %10s %10s %10s %10s %10s %10s %8s\n' session result "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
	  "lane hold" "insertion" seconds; \
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_DIR)/$$session.log; \
	  awk -v session=$$session 'BEGIN { result = "none" } \
	    /^flat_timing: figures / { for (i = 5; i <= NF; i++) { split($$i, pair, "="); value[pair[1]] = pair[2] } } \
	    { last = $$0 } \
	    END { if (last ~ /^flat_timing: (PASS|FAIL)( |$$)/) { split(last, word, " "); result = word[2] } \
	      printf "%-9s %-6s %10s %10s %10s %10s %10s %10s %8s\n", session, result, value["setup_wns"], value["setup_tns"], \
	        value["hold_wns"], value["hold_tns"], value["lane_hold"], value["lane_insertion"], value["seconds"] }' $$log 2> /dev/null \
	    || printf '%-9s %-6s\n' $$session none; \
	  tail -n 1 $$log 2> /dev/null | grep -q '^flat_timing: PASS' || failed=1; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  tail -n 1 $(FLAT_DIR)/$$session.log 2> /dev/null | grep '^flat_timing: FAIL' | sed "s/^/$$session: /"; \
	done; \
	test $$failed -eq 0

# The script must fail on constraints with a clk_core period of 800 ps, on a lane SPEF that is missing,
# and on lane constraints whose ring inputs ask a hold budget of 200 ps.
FLAT_BAD_SDC = $(FLAT_FAILS_DIR)/period_800.sdc
FLAT_BAD_BUDGET = $(FLAT_FAILS_DIR)/ring_hold_200.sdc
FLAT_NO_SPEF = $(FLAT_FAILS_DIR)/no_such_lane.spef
FLAT_BAD_LANES = $(FLAT_LANE_SPEF_DIR)/SS.spef $(FLAT_LANE_SPEF_DIR)/SS.spef $(FLAT_NO_SPEF) $(FLAT_LANE_SPEF_DIR)/SS.spef

# flat_fails_case: mode, corner, log name, settings, what it passed, the line it must end with
define flat_fails_case
@if $(call flat_session,$(1),$(2),$(FLAT_FAILS_DIR)/$(3).log,$(4)); then \
  echo "flat_timing: passed $(5)"; exit 1; \
fi
tail -n 1 $(FLAT_FAILS_DIR)/$(3).log
@tail -n 1 $(FLAT_FAILS_DIR)/$(3).log | grep -q '$(6)'
endef

flat-timing-fails:
	@mkdir -p $(FLAT_FAILS_DIR)
	@rm -f $(FLAT_NO_SPEF)
	sed 's/^set core_period 1111$$/set core_period 800/' constraints/livenza_cabac.func.sdc > $(FLAT_BAD_SDC)
	@if cmp -s constraints/livenza_cabac.func.sdc $(FLAT_BAD_SDC); then echo "flat_timing: the period patch changed nothing"; exit 1; fi
	$(call flat_fails_case,func,SS,period,FLAT_SDC=$(FLAT_BAD_SDC),with a period of 800 ps,^flat_timing: FAIL.*setup WNS -)
	$(call flat_fails_case,func,SS,spef,FLAT_LANE_SPEF="$(FLAT_BAD_LANES)",with a missing lane SPEF,^flat_timing: FAIL.*missing.*$(FLAT_NO_SPEF))
	sed 's/^set ring_hold .*$$/set ring_hold 200/' constraints/cabac_lane.func.sdc > $(FLAT_BAD_BUDGET)
	@if cmp -s constraints/cabac_lane.func.sdc $(FLAT_BAD_BUDGET); then echo "flat_timing: the budget patch changed nothing"; exit 1; fi
	$(call flat_fails_case,func,FF,budget,FLAT_LANE_SDC=$(FLAT_BAD_BUDGET),lane ring inputs against a budget of 200 ps,^flat_timing: FAIL.*ring inputs reach .* before its budget of 200 ps)

# base layers of two revisions

.PHONY: gds-xor-fails
XOR_DIR = $(CHECKS_DIR)/gds_xor
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The XOR must fail on a copy of A0 with one inverter of the top moved by one site, and a read error
# does not count as that failure.
gds-xor-fails:
	mkdir -p $(XOR_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_move_cell.py $(TOP_RESULTS)/6_final.gds $(XOR_DIR)/moved.gds livenza_cabac
	if $(KLAYOUT_PYTHON) scripts/gds_xor.py $(TOP_RESULTS)/6_final.gds $(XOR_DIR)/moved.gds livenza_cabac $(XOR_DIR)/moved.rpt; then \
	  echo "gds_xor: FAIL passed a copy with a moved cell"; exit 1; \
	else \
	  grep "^FAIL: .*below M1 differ" $(XOR_DIR)/moved.rpt; \
	fi
