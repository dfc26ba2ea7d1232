source /opt/signoff/sdc.tcl

# clocks
create_clock -name ck_core -period 1250 [get_ports ck_core]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rck$lane -period 1250 [get_ports rck$lane]
}
create_clock -name ck_emu -period 4000 [get_ports ck_emu]
create_clock -name ck_ring -period 20000 [get_ports ck_ring]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode, scan off
set_case_analysis 0 [get_ports scan_mode]
# functional mode, shift off
set_case_analysis 0 [get_ports scan_en]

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

# phy read and scan chain 1 of lane k on rck k
foreach lane {0 1 2 3 4 5 6 7} {
  set bits {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend bits phy_rd_data\[$bit\]
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend bits phy_rd_dbi_n\[$bit\]
  }
  lappend bits phy_rd_valid\[$lane\]
  set outside [at_mean_arrival rck$lane]
  set_input_delay {*}$outside -max 440 [get_ports $bits]
  set_input_delay {*}$outside -min 0 [get_ports $bits]
  set_input_delay {*}$outside -max 625 [get_ports scan_in\[[expr {2 * $lane + 1}]\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[[expr {2 * $lane + 1}]\]]
  set_output_delay {*}$outside -max 625 [get_ports scan_out\[[expr {2 * $lane + 1}]\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[[expr {2 * $lane + 1}]\]]
}

# phy write and command on ck_core
set core_outside [at_mean_arrival ck_core]
set phy_outputs [get_ports {phy_wr_data[*] phy_wr_dbi_n[*] phy_wr_en[*] phy_ca_*}]
set_output_delay {*}$core_outside -max 440 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs
set_input_delay {*}$core_outside -max 440 [get_ports phy_init_done]
set_input_delay {*}$core_outside -min 0 [get_ports phy_init_done]

# scan chains on ck_core, those of the lanes and the top's own
set core_scan_in {}
set core_scan_out {}
foreach chain {0 2 4 6 8 10 12 14 16 17 18 19} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 625 [get_ports [concat $core_scan_in scan_mode scan_en]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_in scan_mode scan_en]]
set_output_delay {*}$core_outside -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# emulator links on ck_emu
set emu_outside [at_mean_arrival ck_emu]
set emu_inputs [get_ports {emu_req_valid emu_req_data[*] emu_req_last emu_rsp_ready}]
set emu_outputs [get_ports {emu_req_ready emu_rsp_valid emu_rsp_data[*] emu_rsp_last}]
set_input_delay {*}$emu_outside -max 2000 $emu_inputs
set_input_delay {*}$emu_outside -min 0 $emu_inputs
set_output_delay {*}$emu_outside -max 2000 $emu_outputs
set_output_delay {*}$emu_outside -min 0 $emu_outputs
set_input_delay {*}$emu_outside -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$emu_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$emu_outside -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$emu_outside -min 0 [get_ports {scan_out[20]}]

# register ring on ck_ring
set ring_outside [at_mean_arrival ck_ring]
set ring_inputs [get_ports {ring_din[*] ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -max 9000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 9000 [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_dout[*]}]
set_input_delay {*}$ring_outside -max 10000 [get_ports {scan_in[21]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$ring_outside -max 10000 [get_ports {scan_out[21]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[21]}]

# The resets are asynchronous at the pins and reach only reset synchronizers, so each is
# bounded to 1 ns of data delay and has no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_emu_n rst_ring_n}]
# asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_core_n rst_emu_n rst_ring_n}]

# ck_emu and ck_core are asynchronous. Every path between them is a link FIFO Gray pointer,
# a release seen through a synchronizer, or a FIFO word read after its pointer is
# synchronized, so each is bounded to 1 ns of data delay and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_emu] -to [get_clocks ck_core]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_emu] -to [get_clocks ck_core]
# asynchronous pair, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_emu]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_emu]

# ck_ring and ck_core are asynchronous. Every path between them is the parameter handshake
# through synchronizers, or parameters and status held stable while a transfer is open.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_ring] -to [get_clocks ck_core]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_ring] -to [get_clocks ck_core]
# asynchronous pair, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_ring]
# asynchronous pair, as above
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_ring]

# rck k and ck_core are asynchronous inside lane k. Every path between them is the elastic
# buffer's Gray pointers, a word read after its pointer is synchronized, or the core reset into
# the rck reset synchronizer, so each is bounded to 1 ns of data delay and has no hold check,
# as in the lane's own constraints.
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
