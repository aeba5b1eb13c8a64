# revision A1, a metal-only ECO of the routed A0 top
# A1_A0 can name another routed A0 results folder, such as a kept copy of a released one.
A1_A0 ?= $(TOP_RESULTS)
A1_VARIANT ?= a1
A1_RESULTS = $(FLOW_WORK)/results/asap7/livenza_cabac/$(A1_VARIANT)
A1_SOURCE = build/a1
A1_SIGNOFF = build/signoff/livenza_cabac_a1
A1_HANDOFF = $(HANDOFF)/a1
# The ECO's routing holds the clock trunk's wires wider by their rule's extra spacing, and the nets
# that clock the lanes with two free tracks on each side (eco/README.rst, section Clock-net guard);
# 0 routes as the ECO of clean run 6 did.
A1_CLOCK_GUARD ?= 1
# The ECO runs beside the top's sign-off in make signoff, on 4 threads, and repeats exactly only at one count.
A1_THREADS ?= 4
ORFS_A1 = $(ORFS_TOP) FLOW_VARIANT=$(A1_VARIANT) NUM_CORES=$(A1_THREADS)
A1_TOP_SOURCES = $(addprefix $(A1_SOURCE)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
A1_VERILOG = $(addprefix $(A1_SOURCE)/,$(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/lib/*.v)))
# Any change to these scripts runs the ECO again, about 20 minutes with 4 threads (trial a1_n3).
A1_ECO_SCRIPTS = flow/scripts/eco_a1.tcl flow/scripts/eco_a1_taps.py flow/scripts/eco_route.tcl \
                 flow/scripts/eco_drc.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_passes.tcl

.PHONY: a1-source a1-synth a1-eco a1-final signoff-a1 gds-xor a1-views handoff-a1 eco-guard-fails

# patched copies of the RTL, the testbench and the design file
a1-source: $(A1_SOURCE)/design.json

$(A1_SOURCE)/design.json: design.json eco/a1_rtl.patch eco/a1_tb.patch $(wildcard rtl/*/*.v) $(wildcard tb/*)
	rm -rf $(A1_SOURCE)
	mkdir -p $(A1_SOURCE)
	cp -r rtl tb design.json $(A1_SOURCE)/
	patch -p1 -s -d $(A1_SOURCE) < eco/a1_rtl.patch
	patch -p1 -s -d $(A1_SOURCE) < eco/a1_tb.patch
	$(PYTHON) -c "import json, sys; \
	  path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	  move = lambda names: [prefix + '/' + name if name.split('/')[0] in ('rtl', 'tb') else name for name in names]; \
	  design['files'] = move(design['files']); design['bench']['files'] = move(design['bench']['files']); \
	  json.dump(design, open(path, 'w'), indent=2)" $@ $(A1_SOURCE)

# synthesis of the A1 RTL, the reference of the equivalence check
a1-synth: $(A1_RESULTS)/1_2_yosys.v

$(A1_RESULTS)/1_2_yosys.v: $(A1_SOURCE)/design.json | lane-abstract
	$(ORFS_A1) VERILOG_FILES="$(A1_VERILOG)" synth

# the ECO on the routed A0 database, then the flow's final report and GDS
a1-eco: $(A1_RESULTS)/6_1_fill.odb

# The ECO maps the cones of the A1 synthesis, so it runs again when that changes.
$(A1_RESULTS)/6_1_fill.odb: $(A1_ECO_SCRIPTS) $(A1_RESULTS)/1_2_yosys.v | $(A1_A0)/6_final.odb
	$(ORFS_A1) run RUN_SCRIPT=flow/scripts/eco_a1.tcl RUN_LOG_NAME_STEM=eco_a1 ECO_A0=$(A1_A0) ECO_CLOCK_GUARD=$(A1_CLOCK_GUARD)

a1-final: $(A1_RESULTS)/6_final.gds

$(A1_RESULTS)/6_final.gds: $(A1_RESULTS)/6_1_fill.odb $(TOP_KLAYOUT_TECH)
	$(ORFS_A1) do-6_final.sdc do-6_report do-gds

signoff-a1: a1-synth a1-final
	stall_snapshot=$$(awk -F, '$$2 == "stall_snapshot" { print $$3 }' $(A1_RESULTS)/eco_spares.csv); \
	  test -n "$$stall_snapshot" || { echo "signoff-a1: no stall_snapshot in $(A1_RESULTS)/eco_spares.csv"; exit 1; }; \
	  signoff run signoff/livenza_cabac_a1.toml -j $(SIGNOFF_RUN_JOBS) --record --out $(A1_SIGNOFF) \
	  -D rtl=$(A1_SOURCE) -D a0=$(A1_A0) -D a1=$(A1_RESULTS) -D stall_snapshot=$$stall_snapshot

# no change below M1 between the two revisions
gds-xor: a1-final
	mkdir -p $(XOR_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(A1_A0)/6_final.gds $(A1_RESULTS)/6_final.gds livenza_cabac $(XOR_DIR)/a1.rpt

# The guard of the lanes' clock nets must stop on a database in which no net clocks a lane, the lane's own.
ECO_GUARD_DIR = $(CHECKS_DIR)/eco_guard_fails

eco-guard-fails: | $(LANE_RESULTS)/6_final.odb
	mkdir -p $(ECO_GUARD_DIR)
	printf 'read_db %s\nsource flow/scripts/eco_route.tcl\nlane_clock_nets\n' $(LANE_RESULTS)/6_final.odb > $(ECO_GUARD_DIR)/no_lane.tcl
	if $(OPENROAD) -exit -no_init $(ECO_GUARD_DIR)/no_lane.tcl > $(ECO_GUARD_DIR)/no_lane.log 2>&1; then \
	  echo "eco guard: passed a database with no lane"; exit 1; \
	fi
	grep "eco: no clock net reaches a lane" $(ECO_GUARD_DIR)/no_lane.log

# hand-off of A1
# The parasitics are those that the A1 sign-off run extracted for each corner, so that run comes first.
a1-views: $(A1_RESULTS)/livenza_cabac.lef

$(A1_RESULTS)/livenza_cabac.lef: $(A1_RESULTS)/6_final.gds
	$(ORFS_A1) run RUN_SCRIPT=flow/scripts/views.tcl ABSTRACT_STAGE=6_final CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(ORFS_A1) run RUN_SCRIPT=flow/scripts/views.tcl ABSTRACT_STAGE=6_final CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(ORFS_A1) run RUN_SCRIPT=flow/scripts/views.tcl ABSTRACT_STAGE=6_final CORNERS=typical RUN_LOG_NAME_STEM=views_typical

handoff-a1: a1-views
	$(call handoff_level,livenza_cabac,$(A1_RESULTS),$(A1_SIGNOFF),$(A1_HANDOFF))
	cp $(A1_RESULTS)/eco_spares.csv $(A1_HANDOFF)/livenza_cabac/livenza_cabac_eco_spares.csv
	$(MAKE) --no-print-directory handoff-sdc-a1
