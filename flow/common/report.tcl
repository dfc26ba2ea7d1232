# placed database, parasitics from the placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]

# timing at the slow corner, hold at the fast one
set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold_paths.txt

# register to register, where the RTL sets the depth of logic
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 > $out/register_paths.txt

# cells by kind
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 buffers 0 macros 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
dict for {key value} $counts {
  puts $summary "$key $value"
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"

flush $summary

# congestion from a global route of the placed cells
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $out/congestion.rpt
if {[catch {global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $out/congestion.rpt} message]} {
  puts $summary "global_route failed: $message"
}
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts $summary "congested_gcells $overflow"
close $summary
