# reset release timing

RESET_TIME_DIR = $(CHECKS_DIR)/reset_time
RESET_TIME_BAD = $(CHECKS_DIR)/reset_time_bad
RESET_TIME_BENCH = macros/*.v scripts/reset_x.v scripts/reset_time_case.v scripts/reset_time.v
RESET_TIME_SYNC = rtl/lib/sync_2ff.v

.PHONY: reset-time reset-time-fails reset-time-short

# $(call reset_time,sources,directory,plusargs): compile and run, failing unless the harness passes
define reset_time
	@test -n "$(1)" || { echo "reset_time: FAIL no source list"; exit 1; }
	mkdir -p $(2)
	$(IVERILOG) -g2012 -s reset_time -o $(2)/reset_time.vvp $(1) $(RESET_TIME_BENCH)
	$(VVP) -n $(2)/reset_time.vvp $(3) > $(2)/reset_time.log 2>&1; status=$$?; \
	  grep -vE "^reset_time: +([0-9]+|case kind) " $(2)/reset_time.log; \
	  test $$status -eq 0 && grep -q "^reset_time: PASS" $(2)/reset_time.log
endef

reset-time:
	$(call reset_time,$(TOP_SOURCES),$(RESET_TIME_DIR))

# A core reset shorter than four fabric cycles can end before the fabric side has seen it.
reset-time-short:
	$(call reset_time,$(TOP_SOURCES),$(CHECKS_DIR)/reset_time_short,+core_reset_ps=1500)

# The harness must fail on a copy of the RTL whose synchronizers have a third stage.
reset-time-fails:
	mkdir -p $(RESET_TIME_BAD)
	sed -e 's/^  reg first_stage;$$/  reg first_stage;\n  reg middle_stage;/' \
	  -e 's/^    data_out <= first_stage;$$/    middle_stage <= first_stage;\n    data_out <= middle_stage;/' \
	  $(RESET_TIME_SYNC) > $(RESET_TIME_BAD)/sync_2ff.v
	@test $$(grep -c middle_stage $(RESET_TIME_BAD)/sync_2ff.v) -eq 3 || { echo "reset_time: FAIL the patch did not add a stage"; exit 1; }
	$(IVERILOG) -g2012 -s reset_time -o $(RESET_TIME_BAD)/reset_time.vvp \
	  $(subst $(RESET_TIME_SYNC),$(RESET_TIME_BAD)/sync_2ff.v,$(TOP_SOURCES)) $(RESET_TIME_BENCH)
	@if $(VVP) -n $(RESET_TIME_BAD)/reset_time.vvp > $(RESET_TIME_BAD)/reset_time.log 2>&1; then \
	  echo "reset_time: passed synchronizers of three stages"; exit 1; \
	fi
	grep -E "^reset_time: (row|range)|reset_time: FAIL" $(RESET_TIME_BAD)/reset_time.log
	@grep -q "reset_time: FAIL [0-9]* of [0-9]* cases" $(RESET_TIME_BAD)/reset_time.log
