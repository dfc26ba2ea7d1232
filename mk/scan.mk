# scan shift simulation of the stitched netlists, every chain at both levels
SCAN_DIR ?= build/scan-shift
SCAN_LANE_DB ?= build/flow/lane/eco.odb
SCAN_TOP_STAGE ?= eco
SCAN_TOP_DB ?= build/flow/carnarvon/$(SCAN_TOP_STAGE).odb
SCAN_SHIFT = scripts/scan_shift.py

# database, netlist
define scan_netlist
	@mkdir -p $(dir $(2))
	openroad -exit -no_splash <(echo 'read_db $(1); write_verilog $(2)') > $(2).log 2>&1 || (tail -5 $(2).log; false)
endef

.PHONY: scan-shift scan-shift-lane scan-shift-carnarvon ci-scan-shift

scan-shift: scan-shift-lane scan-shift-carnarvon

scan-shift-lane: lane-eco
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/lane.v)
	$(SCAN_SHIFT) lane $(SCAN_DIR)/lane.v --out $(SCAN_DIR)/lane

# the lanes are instances of the lane's own stitched netlist
scan-shift-carnarvon: scan-shift-lane carnarvon-$(SCAN_TOP_STAGE)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_DIR)/carnarvon.v)
	$(SCAN_SHIFT) carnarvon $(SCAN_DIR)/carnarvon.v $(SCAN_DIR)/lane.v --out $(SCAN_DIR)/carnarvon

ci-scan-shift: lane-global
	$(call scan_netlist,build/flow/lane/global_placed.odb,build/ci/scan-shift/lane.v)
	$(SCAN_SHIFT) lane build/ci/scan-shift/lane.v --out build/ci/scan-shift/lane
