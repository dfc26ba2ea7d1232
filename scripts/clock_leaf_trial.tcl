# Trial of a clock-leaf ECO, run once by hand (carnarvon-clock-leaf-trial); no target runs it.
# It moves the leaf clock buffers that fed register clock pins over 60 ps at TT on the ECO
# stage of carnarvon-eco-3 (a probe in OpenSTA with sign-off's extraction) to the centre of
# their sinks, legalizes them with every other cell locked, routes their nets again and writes
# the database for sign-off's clocks check. Run through the flow's make with a results folder
# of its own that holds the ECO stage's database as 6_final.odb and .sdc:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/carnarvon/config.mk WORK_HOME=TRIAL \
#     PROJECT_ROOT=$PWD NUM_CORES=12 "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*" \
#     LANE_VIEWS=$PWD/build/flow/lane/views RUN_SCRIPT=$PWD/scripts/clock_leaf_trial.tcl \
#     RUN_LOG_NAME_STEM=trial run
# The names are the probe's; clkbuf_leaf_24_ck_ring_regs, which stands at its sinks' centre
# and drives 15 of them, is left out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set names {
  {clkbuf_1_0_0_ck_emu}
  {clkbuf_1_1_0_ck_emu}
  {clkbuf_4_15_0_u_ring_param_crossing.ring_status_clock}
  {clkbuf_1_0__f_clock_tap_4_out}
  {clkbuf_1_0__f_u_sched.write_table.slot_entry\[16\].entry_clock}
  {clkbuf_2_3_0_u_sched.write_table.slot_entry\[17\].entry_clock}
  {clkbuf_2_2_0_u_sched.write_table.slot_entry\[20\].entry_clock}
  {clkbuf_2_2_0_u_sched.write_table.slot_entry\[23\].entry_clock}
  {clkbuf_2_3_0_u_sched.write_table.slot_entry\[27\].entry_clock}
  {clkbuf_2_3_0_u_sched.write_table.slot_entry\[31\].entry_clock}
  {clkbuf_2_2_0_u_sched.write_table.slot_entry\[34\].entry_clock}
  {clkbuf_1_0__f_u_sched.write_table.slot_entry\[48\].entry_clock}
}
remove_fillers
global_route -start_incremental
set moved {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set out [[$inst findITerm Y] getNet]
  set xs 0; set ys 0; set n 0
  foreach it [$out getITerms] {
    if {[$it getInst] eq $inst} continue
    set b [[$it getInst] getBBox]
    set xs [expr {$xs + ([$b xMin] + [$b xMax]) / 2}]
    set ys [expr {$ys + ([$b yMin] + [$b yMax]) / 2}]
    incr n
  }
  set b [$inst getBBox]
  set x [expr {$xs / $n - ([$b xMax] - [$b xMin]) / 2}]
  set y [expr {$ys / $n - ([$b yMax] - [$b yMin]) / 2}]
  puts "TRIAL move $name from [$inst getLocation] to $x $y over $n sinks"
  $inst setLocation $x $y
  lappend moved $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set nets [dict create]
foreach inst $moved {
  puts "TRIAL placed [$inst getName] at [$inst getLocation]"
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "TRIAL [dict size $nets] nets routed again"
global_route -end_incremental
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $nets [$net getName]]} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/trial_drc.rpt -verbose 1 -droute_end_iter 10
foreach entry $ruled { [lindex $entry 0] setNonDefaultRule [lindex $entry 1] }
puts "TRIAL violations [drt::detailed_route_num_drvs]"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/trial.odb
