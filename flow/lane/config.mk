export DESIGN_NAME = lane
include $(PROJECT_ROOT)/flow/common/settings.mk

LANE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES = \
  $(PROJECT_ROOT)/rtl/common/carnarvon_pkg.sv \
  $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/common/sync_cell.sv \
  $(LANE_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane/flow.sdc

# sizing runs only; the depth itself is the RTL's default
ifneq ($(WRITE_DEPTH),)
export VERILOG_TOP_PARAMS = WRITE_DEPTH $(WRITE_DEPTH)
endif

# Outline. Eight lanes, six 8 um channels and the 12 um gap span 500.6 um of the 520 um die,
# so a lane is 55.08 um wide (54.0 um of rows). At WRITE_DEPTH 52 the scanned netlist and its
# taps take 2,809 um2, which at 58% fills 332 rows (89.64 um).
export DIE_AREA = 0 0 55.08 90.72
export CORE_AREA = 0.54 0.54 54.54 90.18
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/lane/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lane/pdn.tcl

# lanes route M2 to M6 and leave M7 and above to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.66
export PLACE_PINS_ARGS = -min_distance 0.144
