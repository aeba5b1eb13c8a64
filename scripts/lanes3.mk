# the top-level testbench on a three-lane build

LANES3_DIR = $(CHECKS_DIR)/lanes3
LANES3_TEST ?= workload
VERILATOR ?= verilator
LANES3_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-lanes3

# The bench takes LANES from its reference package and the top from its default, so both are
# set to 3 in copies. The package's arrays and the bench's arrays of queues keep four entries, because
# Verilator 5.046 keeps one entry in a queue of a three-entry array that a class method or a task indexes.
# Only the runs workload and room_after_last are written for any lane count.
bench-lanes3:
	mkdir -p $(LANES3_DIR)/src
	sed 's/^  parameter LANES = 4$$/  parameter LANES = 3/' rtl/top/livenza_cabac.v > $(LANES3_DIR)/src/livenza_cabac.v
	sed -e 's/^  localparam int LANES = 4;$$/  localparam int LANES = 3;\n  localparam int LANE_SLOTS = 4;/' \
	  -e 's/\[LANES\]/[LANE_SLOTS]/g' tb/cabac_ref_pkg.sv > $(LANES3_DIR)/src/cabac_ref_pkg.sv
	sed 's/\[LANES\]\[\$$\]/[LANE_SLOTS][$$]/g' tb/livenza_cabac_tb.sv > $(LANES3_DIR)/src/livenza_cabac_tb.sv
	@grep -q "^  parameter LANES = 3$$" $(LANES3_DIR)/src/livenza_cabac.v && \
	  grep -q "^  localparam int LANES = 3;$$" $(LANES3_DIR)/src/cabac_ref_pkg.sv || \
	  { echo "bench-lanes3: FAIL the copies do not set LANES to 3"; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module livenza_cabac_tb \
	  --Mdir $(LANES3_DIR)/obj -o livenza_cabac_tb \
	  $(subst rtl/top/livenza_cabac.v,$(LANES3_DIR)/src/livenza_cabac.v,$(TOP_SOURCES)) macros/*.v \
	  $(LANES3_CELLS) $(LANES3_DIR)/src/cabac_ref_pkg.sv tb/handshake_check.sv $(LANES3_DIR)/src/livenza_cabac_tb.sv > $(LANES3_DIR)/build.log 2>&1 || \
	  { tail -20 $(LANES3_DIR)/build.log; exit 1; }
	$(LANES3_DIR)/obj/livenza_cabac_tb +test=$(LANES3_TEST) +period_ns=1.111 > $(LANES3_DIR)/$(LANES3_TEST).log 2>&1; \
	  status=$$?; grep -E "FIGURE|BENCH|rate|lane [0-9]" $(LANES3_DIR)/$(LANES3_TEST).log | tail -30; \
	  test $$status -eq 0 && grep -q "^BENCH PASS$$" $(LANES3_DIR)/$(LANES3_TEST).log && ! grep -q "BENCH FAIL" $(LANES3_DIR)/$(LANES3_TEST).log
