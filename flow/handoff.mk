# resolved constraints for the hand-off
# The project's SDC files measure the mean clock arrival with the sign-off's helper, which an integrator
# does not have, so each mode and corner is written out from the signed-off layout with every value resolved.
HANDOFF_SDC_WORK ?= build/handoff_sdc
HANDOFF_SDC_JOBS ?= 4
HANDOFF_SDC_LANE_VIEWS ?= $(LANE_RESULTS)
HANDOFF_SDC_LANE_NETLIST ?= build/signoff/cabac_lane/layout/final.v
HANDOFF_SDC_LANE_PARASITICS ?= build/signoff/cabac_lane/parasitics
HANDOFF_SDC_TOP_NETLIST ?= build/signoff/livenza_cabac/layout/final.v
HANDOFF_SDC_TOP_PARASITICS ?= build/signoff/livenza_cabac/parasitics
HANDOFF_SDC_A1_NETLIST ?= build/signoff/livenza_cabac_a1/layout/final.v
HANDOFF_SDC_A1_PARASITICS ?= build/signoff/livenza_cabac_a1/parasitics
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_CORNERS = SS TT FF

# $(call handoff_sdc_file,revision,design,mode,corner,netlist variable,parasitics variable)
# The file goes to HANDOFF_SDC_HOME_<revision>/<design>. Folders are expanded when the recipe runs, so
# a revision's folders may be set after this file.
define handoff_sdc_file
.PHONY: handoff-sdc-$(1)-$(2)-$(3)-$(4)
handoff-sdc-$(1)-$(2)-$(3)-$(4):
	@mkdir -p $$(HANDOFF_SDC_WORK)/$(1)/$(2)_$(3)_$(4) $$(HANDOFF_SDC_HOME_$(1))/$(2)
	@export HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_NETLIST=$$($(5)) \
	  HANDOFF_SPEF=$$($(6))/$(4).spef HANDOFF_SDC=constraints/$(2).$(3).sdc HANDOFF_LANE_VIEWS=$$(HANDOFF_SDC_LANE_VIEWS) \
	  HANDOFF_WORK=$$(HANDOFF_SDC_WORK)/$(1)/$(2)_$(3)_$(4) \
	  HANDOFF_OUT=$$(HANDOFF_SDC_HOME_$(1))/$(2)/$(2)_$(3)_$(4).sdc \
	  HANDOFF_RESOLVED=$$(HANDOFF_SDC_HOME_$(1))/$(2)/$(2)_$(3)_$(4).sdc; \
	  work=$$(HANDOFF_SDC_WORK)/$(1)/$(2)_$(3)_$(4); \
	  $$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/handoff_sdc.tcl > $$$$work/write.log 2>&1; \
	  status=$$$$?; tail -n 1 $$$$work/write.log; test $$$$status -eq 0 || exit 1; \
	  $$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/check_handoff_sdc.tcl > $$$$work/check.log 2>&1; \
	  status=$$$$?; tail -n 1 $$$$work/check.log; test $$$$status -eq 0

endef

HANDOFF_SDC_HOME_a0 = $(HANDOFF)
HANDOFF_SDC_HOME_a1 = $(A1_HANDOFF)
HANDOFF_SDC_A0_FILES = $(foreach design,cabac_lane livenza_cabac,$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),handoff-sdc-a0-$(design)-$(mode)-$(corner))))
HANDOFF_SDC_A1_FILES = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),handoff-sdc-a1-livenza_cabac-$(mode)-$(corner)))

$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_file,a0,cabac_lane,$(mode),$(corner),HANDOFF_SDC_LANE_NETLIST,HANDOFF_SDC_LANE_PARASITICS))\
  $(eval $(call handoff_sdc_file,a0,livenza_cabac,$(mode),$(corner),HANDOFF_SDC_TOP_NETLIST,HANDOFF_SDC_TOP_PARASITICS))\
  $(eval $(call handoff_sdc_file,a1,livenza_cabac,$(mode),$(corner),HANDOFF_SDC_A1_NETLIST,HANDOFF_SDC_A1_PARASITICS))))

.PHONY: handoff-sdc handoff-sdc-a1 handoff-sdc-fails

# The parasitics are those that sign-off extracted, so each level's sign-off run comes first.
# The top's sessions take about two minutes each, so the files are made side by side.
handoff-sdc:
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(HANDOFF_SDC_A0_FILES)

handoff-sdc-a1:
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(HANDOFF_SDC_A1_FILES)

# The check must fail on a copy of the lane's resolved file that lacks one output delay.
HANDOFF_SDC_FAILS = $(HANDOFF_SDC_WORK)/fails
handoff-sdc-fails:
	test -f $(HANDOFF)/cabac_lane/cabac_lane_func_SS.sdc || $(MAKE) --no-print-directory handoff-sdc-a0-cabac_lane-func-SS
	mkdir -p $(HANDOFF_SDC_FAILS)
	sed '0,/^set_output_delay /{/^set_output_delay /d}' $(HANDOFF)/cabac_lane/cabac_lane_func_SS.sdc > $(HANDOFF_SDC_FAILS)/cabac_lane_func_SS.sdc
	test $$(diff $(HANDOFF)/cabac_lane/cabac_lane_func_SS.sdc $(HANDOFF_SDC_FAILS)/cabac_lane_func_SS.sdc | grep -c '^< set_output_delay ') -eq 1
	if HANDOFF_LEVEL=cabac_lane HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_NETLIST=$(HANDOFF_SDC_LANE_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SDC_LANE_PARASITICS)/SS.spef HANDOFF_SDC=constraints/cabac_lane.func.sdc \
	  HANDOFF_WORK=$(HANDOFF_SDC_FAILS)/check HANDOFF_RESOLVED=$(HANDOFF_SDC_FAILS)/cabac_lane_func_SS.sdc \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_FAILS)/check.log 2>&1; then \
	  tail -n 1 $(HANDOFF_SDC_FAILS)/check.log; echo "check_handoff_sdc passed a file without one output delay"; exit 1; \
	fi
	tail -n 1 $(HANDOFF_SDC_FAILS)/check.log | grep "^handoff_sdc: FAIL .*endpoints differ"
