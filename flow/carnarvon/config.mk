export DESIGN_NAME = carnarvon
include $(PROJECT_ROOT)/flow/common/settings.mk

export VERILOG_FILES = \
  $(PROJECT_ROOT)/rtl/common/carnarvon_pkg.sv \
  $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/common/sram_256x128.sv \
  $(PROJECT_ROOT)/rtl/common/sram_64x28.sv \
  $(PROJECT_ROOT)/rtl/common/sync_cell.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/carnarvon/flow.sdc

# the lane is hardened on its own and enters as a block with its placed views
export SYNTH_BLACKBOXES = lane
LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow/lane/views
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(RAM_LEFS) $(wildcard $(LANE_VIEWS)/lane.lef)
export ADDITIONAL_LIBS = $(RAM_LIBS)
export ADDITIONAL_SLOW_LIBS = $(RAM_LIBS) $(wildcard $(LANE_VIEWS)/lane_slow.lib)
export ADDITIONAL_FAST_LIBS = $(RAM_LIBS) $(wildcard $(LANE_VIEWS)/lane_fast.lib)

# Die. The lanes and their channels take 500.6 um of the width. The height holds the lanes
# (90.7 um), the return band, the data macro rows (84 um) and the link crossings in the north.
export DIE_AREA = 0 0 520.02 225.18
export CORE_AREA = 1.08 1.08 518.94 224.1
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/carnarvon/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/carnarvon/io.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/carnarvon/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# the top routes signals to M7 and keeps M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# At 0.60, the scheduler's write table stood at 66 to 81% cell area in 10 um bins after the
# tree's hold buffers, against 24% on average over the occupied bins, and global routing
# detoured the clock nets around it: a 111 um clock net got 347 um of guides and a scan link
# went from +15 to -154 ps of hold (carnarvon-grt-1).
export PLACE_DENSITY = 0.50
export PLACE_PINS_ARGS = -min_distance 0.144
# The routed top of release 1.0 had 70 pins over the 320 ps slew limit at SS, up to 402 ps,
# on nets that the repairs had left just under it. Its repairs aim 20% below the limit.
export SLEW_MARGIN = 20
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/carnarvon/synth.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/carnarvon/layer_rc.tcl

# the link pointers' Gray registers and first synchronizer stages are grouped before the
# chains are stitched
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/carnarvon/gray_place.tcl
export GRAY_FANOUT_BUFFER = BUFx2_ASAP7_75t_R
# buffer trees for the nets that the constraints hold by case analysis
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/carnarvon/static_nets.tcl
# the tree stage's port buffers cover the scan_in ports too
export SCAN_IN_PORT_BUFFERS = 1
