# per-stage cell area by class
.PHONY: growth-table growth-table-lane growth-table-top growth-table-fails

GROWTH_LANE_RESULTS ?= $(LANE_RESULTS)
GROWTH_TOP_RESULTS ?= $(TOP_RESULTS)
GROWTH_DIR ?= build/reports
GROWTH_CHECK = build/growth_check

# $(call growth_table,level,results)
define growth_table
	GROWTH_LEVEL=$(1) GROWTH_RESULTS=$(2) GROWTH_REPORT=$(GROWTH_DIR)/growth_$(1).txt \
	  $(OPENROAD) -exit -no_init flow/scripts/growth_table.tcl > $(GROWTH_CHECK)/growth_$(1).log 2>&1; status=$$?; \
	  cat $(GROWTH_CHECK)/growth_$(1).log; \
	  test $$status -eq 0 && grep -q "^growth_table: PASS $(1)$$" $(GROWTH_CHECK)/growth_$(1).log
endef

growth-table: growth-table-lane growth-table-top

growth-table-lane:
	@mkdir -p $(GROWTH_CHECK)
	$(call growth_table,lane,$(GROWTH_LANE_RESULTS))

growth-table-top:
	@mkdir -p $(GROWTH_CHECK)
	$(call growth_table,top,$(GROWTH_TOP_RESULTS))

# The table must fail on a folder without databases, and on a copy of the lane's databases in which
# one cell of the tree stage has a name that no class knows.
growth-table-fails:
	rm -rf $(GROWTH_CHECK)/empty $(GROWTH_CHECK)/stray
	mkdir -p $(GROWTH_CHECK)/empty $(GROWTH_CHECK)/stray
	cp $(addprefix $(GROWTH_LANE_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb) $(GROWTH_CHECK)/stray/
	printf '%s\n' 'set db [odb::dbDatabase_create]' 'odb::read_db $$db $$::env(STRAY_ODB)' \
	  'set block [[$$db getChip] getBlock]' \
	  'foreach inst [$$block getInsts] { if {[string match hold* [$$inst getName]]} { $$inst rename stray_cell; break } }' \
	  'odb::write_db $$db $$::env(STRAY_ODB)' > $(GROWTH_CHECK)/stray.tcl
	STRAY_ODB=$(GROWTH_CHECK)/stray/4_cts.odb $(OPENROAD) -exit -no_init $(GROWTH_CHECK)/stray.tcl
	for case in empty stray; do \
	  if GROWTH_LEVEL=$$case GROWTH_RESULTS=$(GROWTH_CHECK)/$$case GROWTH_REPORT=$(GROWTH_CHECK)/$$case/growth.txt \
	    $(OPENROAD) -exit -no_init flow/scripts/growth_table.tcl > $(GROWTH_CHECK)/$$case.log 2>&1; then \
	    echo "growth_table passed the $$case case"; exit 1; \
	  fi; \
	  grep "^growth_table: FAIL" $(GROWTH_CHECK)/$$case.log || { echo "growth_table: no FAIL line in the $$case case"; exit 1; }; \
	done
	grep -q "no database" $(GROWTH_CHECK)/empty.log
	grep -q "no class for stray_cell" $(GROWTH_CHECK)/stray.log
