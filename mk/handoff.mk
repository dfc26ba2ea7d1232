# hand-off views of both levels, and the whole sign-off of a clean build

HANDOFF_DIR ?= build/handoff
# The stage handed off and signed off: eco (routed and repaired) or final (routed). The lane's
# may differ, for a top whose ECO stage did not complete and whose layout holds the lane's ECO.
HANDOFF_STAGE ?= eco
HANDOFF_LANE_STAGE ?= $(HANDOFF_STAGE)
handoff_stage_lane = $(HANDOFF_LANE_STAGE)
handoff_stage_carnarvon = $(HANDOFF_STAGE)
# readback logs and the mended copies of the kit's Liberty, kept out of the hand-off
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
FLOW_BUILD ?= build/flow
SIGNOFF_DIR ?= build/signoff
HANDOFF_THREADS ?= 2
# --record writes the sign-off runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
HANDOFF_LEVELS = lane carnarvon
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast

.PHONY: carnarvon-views handoff handoff-check signoff
# the top's views describe the stage that is handed off
carnarvon-views: carnarvon-$(HANDOFF_STAGE)
	VIEW_STAGE=$(HANDOFF_STAGE) $(FLOW_STAGE) carnarvon views

# Database, layout, netlist and parasitics of the stage handed off, the abstract and timing
# views, and the constraints of both modes resolved on the handed-off netlist. Every file is
# copied from one that must already exist, so a missing view fails the target.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.odb .gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

$(addprefix $(HANDOFF_DIR)/$(1)/$(1).,odb gds v spef): $(HANDOFF_DIR)/$(1)/$(1).%: $(FLOW_BUILD)/$(1)/$(handoff_stage_$(1)).%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib): $(HANDOFF_DIR)/$(1)/%: $(FLOW_BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(1)_%.sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc \
    $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v .spef) scripts/handoff_sdc.tcl scripts/handoff_load.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=$$@.new openroad -exit -no_splash -threads $(HANDOFF_THREADS) \
	  scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/sdc_$(1)_$$*.log; exit 1; }
	@grep -E "^SLACK" $(HANDOFF_WORK)/logs/sdc_$(1)_$$*.log
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the top's constraints are resolved with the lanes' views of the hand-off
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/carnarvon/carnarvon_%.sdc): $(addprefix $(HANDOFF_DIR)/lane/lane,.lef $(HANDOFF_CORNERS:%=_%.lib))

handoff: $(HANDOFF_LEVELS:%=handoff-%)
	@ls -l $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%)

# Readback of each level as an integrator reads it, a session for each mode and corner and one
# for each mode with all three corners, then the figures against sign-off's report
# (scripts/handoff_check.py). Every session runs even when another fails.
READBACK_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS) all,readback-$(level)-$(mode)-$(corner))))
.PHONY: $(READBACK_SESSIONS) $(HANDOFF_LEVELS:%=handoff-check-%)
$(foreach level,$(HANDOFF_LEVELS),$(eval $(filter readback-$(level)-%,$(READBACK_SESSIONS)): handoff-$(level)))
$(filter readback-carnarvon-%,$(READBACK_SESSIONS)): handoff-lane

$(READBACK_SESSIONS): readback-%:
	@mkdir -p $(HANDOFF_WORK)/logs
	@HANDOFF_LEVEL=$(word 1,$(subst -, ,$*)) HANDOFF_MODE=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_CORNERS="$(patsubst all,$(HANDOFF_CORNERS),$(word 3,$(subst -, ,$*)))" \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) openroad -exit -no_splash -threads $(HANDOFF_THREADS) \
	  scripts/handoff_readback.tcl > $(HANDOFF_WORK)/logs/readback_$(subst -,_,$*).log 2>&1; status=$$?; \
	  grep -E "^(SLACK|VIEWS|FAIL|MISS|Error|\[ERROR)" $(HANDOFF_WORK)/logs/readback_$(subst -,_,$*).log; exit $$status

$(HANDOFF_LEVELS:%=handoff-check-%): handoff-check-%:
	@$(MAKE) --no-print-directory -k $(filter readback-$*-%,$(READBACK_SESSIONS)); status=$$?; \
	python3 scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_WORK)/logs $(SIGNOFF_DIR) $* || status=1; \
	exit $$status
handoff-check: $(HANDOFF_LEVELS:%=handoff-check-%)

# the lane's readback must fail on damaged copies of its hand-off
.PHONY: handoff-check-bad
handoff-check-bad: handoff-check-lane
	scripts/handoff_check_bad.sh $(HANDOFF_DIR) $(HANDOFF_WORK)

# Every level from the committed files to GDS, then the sign-off command on the stage handed off,
# the project's own checks and the hand-off's readback. Each result is printed; the target fails
# if any of them failed. The timing reports run with -k, so that every mode and corner runs even
# when one of them misses.
HANDOFF_CHECKS = TIMING_STAGE=$(HANDOFF_STAGE) TIMING_LANE_STAGE=$(HANDOFF_LANE_STAGE) SCAN_TOP_STAGE=$(HANDOFF_STAGE)
signoff: lane-$(HANDOFF_LANE_STAGE) carnarvon-$(HANDOFF_STAGE) lane-views carnarvon-views
	@failed=0; \
	for step in "signoff run signoff/lane.toml -j 8 $(SIGNOFF_FLAGS) -D stage=$(HANDOFF_LANE_STAGE)" "signoff run signoff/carnarvon.toml -j 8 $(SIGNOFF_FLAGS) -D stage=$(HANDOFF_STAGE)" \
	    "$(MAKE) $(HANDOFF_CHECKS) scan-shift" "$(MAKE) fourstate" "$(MAKE) -k -j4 $(HANDOFF_CHECKS) flat-timing" \
	    "$(MAKE) -k -j2 $(HANDOFF_CHECKS) clock-report" "$(MAKE) -k -j2 $(HANDOFF_CHECKS) gray-report" \
	    "$(MAKE) $(HANDOFF_CHECKS) slvt-report" "$(MAKE) check-floorplan" "$(MAKE) pin-access" \
	    "$(MAKE) -k -j4 handoff-check"; do \
	  echo "== $$step"; \
	  $$step 2>&1 | tail -n 20; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	done; \
	echo "$$failed steps failed"; \
	[ $$failed -eq 0 ]
