# hold slack alone and in flat timing

HOLD_GAP_DIR ?= $(CHECKS_DIR)/hold_gap
HOLD_GAP_REPORT ?= build/reports/hold_gap.txt
HOLD_GAP_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
HOLD_GAP_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
HOLD_GAP_TOP_SPEF_DIR ?= $(FLAT_TOP_SPEF_DIR)
HOLD_GAP_LANE_SPEF_DIR ?= $(FLAT_LANE_SPEF_DIR)
HOLD_GAP_STA ?= $(FLAT_STA)
HOLD_GAP_THREADS ?= 1
HOLD_GAP_PARALLEL ?= 2
HOLD_GAP_SESSIONS = func_SS func_FF shift_SS shift_FF
HOLD_GAP_RUNS = $(HOLD_GAP_SESSIONS:%=flat_%) $(HOLD_GAP_SESSIONS:%=lane_%)

.PHONY: hold-gap hold-gap-fails $(HOLD_GAP_RUNS:%=hold-gap-%)

# $(call hold_gap,level,mode,corner,log,more environment)
define hold_gap
HOLD_GAP_LEVEL=$(1) HOLD_GAP_MODE=$(2) HOLD_GAP_CORNER=$(3) HOLD_GAP_OUT=$(basename $(4)) \
  HOLD_GAP_TOP_NETLIST=$(HOLD_GAP_TOP_NETLIST) HOLD_GAP_LANE_NETLIST=$(HOLD_GAP_LANE_NETLIST) \
  HOLD_GAP_TOP_SPEF=$(HOLD_GAP_TOP_SPEF_DIR)/$(3).spef HOLD_GAP_LANE_SPEF=$(HOLD_GAP_LANE_SPEF_DIR)/$(3).spef \
  HOLD_GAP_THREADS=$(HOLD_GAP_THREADS) $(5) \
  $(HOLD_GAP_STA) -no_init -no_splash -exit scripts/hold_gap.tcl > $(4) 2>&1
endef

$(HOLD_GAP_RUNS:%=hold-gap-%): hold-gap-%:
	@mkdir -p $(HOLD_GAP_DIR)
	@echo "hold gap $* started"
	@$(call hold_gap,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(HOLD_GAP_DIR)/$*.log)

# The sessions run on even if one fails, and the table then fails with its reason.
hold-gap:
	@mkdir -p $(HOLD_GAP_DIR) $(dir $(HOLD_GAP_REPORT))
	@rm -f $(HOLD_GAP_REPORT)
	@$(MAKE) --no-print-directory -k -j$(HOLD_GAP_PARALLEL) $(HOLD_GAP_RUNS:%=hold-gap-%); \
	HOLD_GAP_LEVEL=table HOLD_GAP_OUT=$(HOLD_GAP_DIR) HOLD_GAP_REPORT=$(HOLD_GAP_REPORT) HOLD_GAP_SESSIONS="$(HOLD_GAP_SESSIONS)" \
	  $(HOLD_GAP_STA) -no_init -no_splash -exit scripts/hold_gap.tcl > $(HOLD_GAP_DIR)/table.log 2>&1; status=$$?; \
	cat $(HOLD_GAP_DIR)/table.log; \
	test $$status -eq 0 && tail -n 1 $(HOLD_GAP_DIR)/table.log | grep -q '^hold_gap: PASS$$'

# The script must fail on a lane SPEF that is missing, on a table whose session did not load, and on
# a table whose flat session lost one endpoint of lane 1, copied from the sessions of hold-gap.
HOLD_GAP_FAILS_DIR = $(CHECKS_DIR)/hold_gap_fails
HOLD_GAP_NO_SPEF = $(HOLD_GAP_FAILS_DIR)/no_such_lane.spef

# $(call hold_gap_table,directory,sessions,log)
define hold_gap_table
HOLD_GAP_LEVEL=table HOLD_GAP_OUT=$(1) HOLD_GAP_REPORT=$(1)/hold_gap.txt HOLD_GAP_SESSIONS="$(2)" \
  $(HOLD_GAP_STA) -no_init -no_splash -exit scripts/hold_gap.tcl > $(3) 2>&1
endef

hold-gap-fails:
	@rm -rf $(HOLD_GAP_FAILS_DIR)
	@mkdir -p $(HOLD_GAP_FAILS_DIR)/spef $(HOLD_GAP_FAILS_DIR)/lost
	@if $(call hold_gap,lane,func,FF,$(HOLD_GAP_FAILS_DIR)/spef/lane_func_FF.log,HOLD_GAP_LANE_SPEF=$(HOLD_GAP_NO_SPEF)); then \
	  echo "hold_gap: passed with a missing lane SPEF"; exit 1; \
	fi
	tail -n 1 $(HOLD_GAP_FAILS_DIR)/spef/lane_func_FF.log
	@tail -n 1 $(HOLD_GAP_FAILS_DIR)/spef/lane_func_FF.log | grep -q '^hold_gap: FAIL missing.*$(HOLD_GAP_NO_SPEF)'
	@if $(call hold_gap_table,$(HOLD_GAP_FAILS_DIR)/spef,func_FF,$(HOLD_GAP_FAILS_DIR)/spef/table.log); then \
	  echo "hold_gap: tabled a session that did not load"; exit 1; \
	fi
	tail -n 1 $(HOLD_GAP_FAILS_DIR)/spef/table.log
	@tail -n 1 $(HOLD_GAP_FAILS_DIR)/spef/table.log | grep -q '^hold_gap: FAIL lane session func_FF did not load fully'
	cp -r $(HOLD_GAP_DIR)/lane_func_FF $(HOLD_GAP_DIR)/lane_func_FF.log $(HOLD_GAP_DIR)/flat_func_FF.log $(HOLD_GAP_FAILS_DIR)/lost/
	mkdir -p $(HOLD_GAP_FAILS_DIR)/lost/flat_func_FF
	cp $(HOLD_GAP_DIR)/flat_func_FF/clock.tsv $(HOLD_GAP_DIR)/flat_func_FF/ports.tsv $(HOLD_GAP_FAILS_DIR)/lost/flat_func_FF/
	awk -F '\t' '!lost && $$1 ~ /1/ && $$2 == "register" && $$4 == "d" { lost = 1; next } { print }' $(HOLD_GAP_DIR)/flat_func_FF/ends.tsv \
	  > $(HOLD_GAP_FAILS_DIR)/lost/flat_func_FF/ends.tsv
	@if cmp -s $(HOLD_GAP_DIR)/flat_func_FF/ends.tsv $(HOLD_GAP_FAILS_DIR)/lost/flat_func_FF/ends.tsv; then \
	  echo "hold_gap: the deletion changed nothing"; exit 1; \
	fi
	@if $(call hold_gap_table,$(HOLD_GAP_FAILS_DIR)/lost,func_FF,$(HOLD_GAP_FAILS_DIR)/lost/table.log); then \
	  echo "hold_gap: passed a flat session with an endpoint lost"; exit 1; \
	fi
	tail -n 1 $(HOLD_GAP_FAILS_DIR)/lost/table.log
	@tail -n 1 $(HOLD_GAP_FAILS_DIR)/lost/table.log | grep -q '^hold_gap: FAIL.*timed alone only: 1 endpoints with no known reason'
