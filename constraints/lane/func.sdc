source /opt/signoff/sdc.tcl

# clocks
create_clock -name ck_core -period 1250 [get_ports ck_core]
create_clock -name rck -period 1250 [get_ports rck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode, scan off
set_case_analysis 0 [get_ports scan_mode]
# functional mode, shift off
set_case_analysis 0 [get_ports scan_en]

# neighbours on the top drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# phy read on rck
set rck_outside [at_mean_arrival rck]
set phy_read [get_ports {phy_rd_data[*] phy_rd_dbi_n[*] phy_rd_valid}]
set_input_delay {*}$rck_outside -max 440 $phy_read
set_input_delay {*}$rck_outside -min 0 $phy_read

# phy write on ck_core
set core_outside [at_mean_arrival ck_core]
set phy_write [get_ports {phy_wr_data[*] phy_wr_dbi_n[*] phy_wr_en[*]}]
set_output_delay {*}$core_outside -max 440 $phy_write
set_output_delay {*}$core_outside -min 0 $phy_write

# Core-side ports meet the top's per-lane registers in the 12.4 um band between the lanes and
# the data macros. Such a register lies at most about 40 um from a pin (the band and half a
# lane width), which costs 60 ps of buffered wire at SS. With 55 ps clock to output, 25 ps
# setup, 100 ps of ck_core skew across the hierarchy and 60 ps margin, the top keeps 300 ps
# of each cycle.
set core_inputs [get_ports {core_rst_n core_rd_issue core_rd_flush core_wb_* core_wr_* core_cfg_*}]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {core_rd_data[*] core_rd_valid core_rd_error core_train_arrival[*]}]
set_output_delay {*}$core_outside -max 300 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan chain 0 on ck_core, chain 1 on rck
set_input_delay {*}$core_outside -max 625 [get_ports {scan_in[0] scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_mode scan_en}]
set_output_delay {*}$core_outside -max 625 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$rck_outside -max 625 [get_ports {scan_in[1]}]
set_input_delay {*}$rck_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rck_outside -max 625 [get_ports {scan_out[1]}]
set_output_delay {*}$rck_outside -min 0 [get_ports {scan_out[1]}]

# rck and ck_core are asynchronous. Every path between them is a Gray pointer, an elastic
# buffer word read after its pointer is synchronized, or the core reset into the rck reset
# synchronizer, so each is bounded to 1 ns of data delay and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rck] -to [get_clocks ck_core]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks rck] -to [get_clocks ck_core]
# asynchronous pair, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks rck]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks rck]
