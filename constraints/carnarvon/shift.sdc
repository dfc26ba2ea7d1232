source /opt/signoff/sdc.tcl

# clocks, every domain shifts at 100 MHz
create_clock -name ck_core -period 10000 [get_ports ck_core]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rck$lane -period 10000 [get_ports rck$lane]
}
create_clock -name ck_emu -period 10000 [get_ports ck_emu]
create_clock -name ck_ring -period 10000 [get_ports ck_ring]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode, scan on
set_case_analysis 1 [get_ports scan_mode]
# shift mode, scan flops take scan_in
set_case_analysis 1 [get_ports scan_en]

# neighbours on the chip drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# every port has half the period outside, against its own clock
# rck ports and chains
foreach lane {0 1 2 3 4 5 6 7} {
  set bits {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend bits phy_rd_data\[$bit\]
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend bits phy_rd_dbi_n\[$bit\]
  }
  lappend bits phy_rd_valid\[$lane\] scan_in\[[expr {2 * $lane + 1}]\]
  set outside [at_mean_arrival rck$lane]
  set_input_delay {*}$outside -max 5000 [get_ports $bits]
  set_input_delay {*}$outside -min 0 [get_ports $bits]
  set_output_delay {*}$outside -max 5000 [get_ports scan_out\[[expr {2 * $lane + 1}]\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[[expr {2 * $lane + 1}]\]]
}

# ck_core ports and chains
set core_inputs {phy_init_done}
set core_outputs {phy_wr_data[*] phy_wr_dbi_n[*] phy_wr_en[*] phy_ca_*}
foreach chain {0 2 4 6 8 10 12 14 16 17 18 19} {
  lappend core_inputs scan_in\[$chain\]
  lappend core_outputs scan_out\[$chain\]
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set core_outside [at_mean_arrival ck_core]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ck_emu ports and chain
set emu_outside [at_mean_arrival ck_emu]
set emu_inputs [get_ports {emu_req_valid emu_req_data[*] emu_req_last emu_rsp_ready scan_in[20]}]
set emu_outputs [get_ports {emu_req_ready emu_rsp_valid emu_rsp_data[*] emu_rsp_last scan_out[20]}]
set_input_delay {*}$emu_outside -max 5000 $emu_inputs
set_input_delay {*}$emu_outside -min 0 $emu_inputs
set_output_delay {*}$emu_outside -max 5000 $emu_outputs
set_output_delay {*}$emu_outside -min 0 $emu_outputs

# ck_ring ports and chain
set ring_outside [at_mean_arrival ck_ring]
set ring_inputs [get_ports {ring_din[*] ring_shift ring_capture ring_update scan_in[21]}]
set ring_outputs [get_ports {ring_dout[*] scan_out[21]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The resets are asynchronous at the pins and reach only reset synchronizers, so each is
# bounded to 1 ns of data delay and has no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_emu_n rst_ring_n}]
# asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_core_n rst_emu_n rst_ring_n}]

# The clocks stay asynchronous in shift and no chain crosses between them, so the functional
# crossings keep their 1 ns bound and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_emu] -to [get_clocks ck_core]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_emu] -to [get_clocks ck_core]
# asynchronous pair, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_emu]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_emu]
# asynchronous pair, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_ring] -to [get_clocks ck_core]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_ring] -to [get_clocks ck_core]
# asynchronous pair, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_ring]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_ring]

# rck k and ck_core stay asynchronous in shift inside lane k, and no chain crosses between
# them, so the lanes' crossings keep their 1 ns bound and have no hold check.
foreach lane {0 1 2 3 4 5 6 7} {
  # asynchronous pair, as above
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rck$lane] -to [get_clocks ck_core]
  # asynchronous pair, as above
  set_false_path -hold -from [get_clocks rck$lane] -to [get_clocks ck_core]
  # asynchronous pair, as above
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks rck$lane]
  # asynchronous pair, as above
  set_false_path -hold -from [get_clocks ck_core] -to [get_clocks rck$lane]
}
