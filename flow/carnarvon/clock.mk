export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/carnarvon/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/carnarvon/cts_post.tcl
export LANE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L

# Clock gates count as macro sinks. Clustered at the default 180 um for a die this wide, their
# tree had 355 um of wire per sink, and balancing delayed the registers by up to 800 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
  -macro_clustering_max_diameter 50 -macro_clustering_size 8

# Placing the SRAMs and the lanes in time (flow/carnarvon/cts_post.tcl). The lanes' registers
# lie 198.5 to 223.2 ps behind their ck_core pin at SS (the lane's clock report on lane-route-1);
# their mean stands for the lane. Each SRAM's buffer is first fed from a net 100 ps ahead of
# the registers' median, up to 150 um away, since the SRAMs in the north-west corner lie over
# 90 um from the nearest ungated net.
export LANE_CORE_LATENCY = 211
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 100
export CLOCK_HANG_RADIUS = 150
# Clock gates, leaf buffers, SRAMs and the lane trunk whose sinks begin more than 10 ps before
# a 70 ps window, which ends at the latest sinks (the 99.5th percentile), get delay buffers of
# about 19 ps each ahead of them, over four passes. Units that end after the window lose such
# buffers, or move to an earlier net up to 60 um away (150 um for an SRAM).
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_DELAY_ESTIMATE = 19
export CLOCK_WINDOW = 70
export CLOCK_MOVE_RADIUS = 60
export CLOCK_UNIT_PASSES = 4
export CLOCK_UNIT_TOLERANCE = 10

# The ck_core distribution (flow/carnarvon/cts_pre.tcl): taps at the centres of 16 register
# groups, each group's registers on its own tap, clock gates cloned where their registers
# span groups.
export CLOCK_TAP_COLUMNS = 8
export CLOCK_TAP_ROWS = 2
export CLOCK_GATE_MIN_GROUP = 8
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_L
# the top's ck_core port registers are trimmed to within 25 ps of their median at SS
export PORT_REGISTER_TOLERANCE = 25

# A clock net whose sinks lie on both sides of a macro, so that a shortest route between two
# of them must pass round its end with more than CLOCK_SIDE_DETOUR um of extra wire, gets a
# driver for each side (flow/carnarvon/cts_post.tcl).
export CLOCK_SIDE_DETOUR = 10
