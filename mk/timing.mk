# the project's own timing figures on the final netlists and parasitics, flat across the levels
TIMING_TOP ?= carnarvon
TIMING_TOP_DIR ?= build/flow/$(TIMING_TOP)
TIMING_LANE_DIR ?= build/flow/lane
TIMING_CORNERS = slow fast
TIMING_MODES = func shift
TIMING_LOGS = build/timing/logs/$(TIMING_TOP)
TIMING_STAGE ?= eco
# the lane's stage, for a top whose ECO stage did not complete: the top's layout holds the lane's ECO
TIMING_LANE_STAGE ?= $(TIMING_STAGE)
TIMING_RUN = TIMING_STAGE=$(TIMING_STAGE) TIMING_LANE_STAGE=$(TIMING_LANE_STAGE) TIMING_TOP=$(TIMING_TOP) TIMING_TOP_DIR=$(TIMING_TOP_DIR) TIMING_LANE_DIR=$(TIMING_LANE_DIR) scripts/timing_run.sh

FLAT_SESSIONS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),flat-timing-$(mode)-$(corner)))
CLOCK_SESSIONS = $(addprefix clock-report-,$(TIMING_CORNERS))
GRAY_SESSIONS = $(addprefix gray-report-,$(TIMING_CORNERS))

.PHONY: flat-timing clock-report gray-report slvt-report $(FLAT_SESSIONS) $(CLOCK_SESSIONS) $(GRAY_SESSIONS)
flat-timing: $(FLAT_SESSIONS)
clock-report: $(CLOCK_SESSIONS)

# The page is written from both corners even when one of them misses, and never when a
# session stops before its table.
GRAY_OUT = $(or $(TIMING_OUT),$(if $(filter lane,$(TIMING_TOP)),build/timing/lane/gray,build/timing/gray))
GRAY_PAGE ?= $(if $(filter lane,$(TIMING_TOP)),$(GRAY_OUT)/gray_report.rst,doc/gray_report.rst)
gray-report:
	@$(MAKE) --no-print-directory -k $(GRAY_SESSIONS); status=$$?; \
	python3 scripts/gray_table.py $(GRAY_OUT) $(GRAY_PAGE) || status=1; \
	exit $$status

$(FLAT_SESSIONS): flat-timing-%:
	TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(TIMING_RUN) $(TIMING_LOGS)/flat_$*.log scripts/flat_timing.tcl
$(CLOCK_SESSIONS): clock-report-%:
	TIMING_CORNER=$* $(TIMING_RUN) $(TIMING_LOGS)/clock_$*.log scripts/clock_report.tcl
$(GRAY_SESSIONS): gray-report-%:
	rm -f $(GRAY_OUT)/gray_$*.txt $(GRAY_OUT)/gray_bits_$*.txt $(GRAY_OUT)/gray_inputs_$*.txt
	TIMING_OUT=$(GRAY_OUT) TIMING_CORNER=$* $(TIMING_RUN) $(TIMING_LOGS)/gray_$*.log scripts/gray_report.tcl
slvt-report:
	$(TIMING_RUN) $(TIMING_LOGS)/slvt.log scripts/slvt_report.tcl

# Final files written from a database that is not routed yet, with parasitics estimated from
# placement, to try the scripts early: make timing-dev-inputs DEV_DB=... DEV_LEVEL=lane
DEV_LEVEL ?= lane
.PHONY: timing-dev-inputs
timing-dev-inputs:
	DEV_DB=$(DEV_DB) DEV_OUT=build/timing/dev/$(DEV_LEVEL) openroad -exit -no_splash -threads 4 scripts/timing_dev_inputs.tcl
