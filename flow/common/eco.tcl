# Routed database, last repairs: a buffer at each output port that a register drives directly
# (the scan outputs, which the stitch leaves on the last flop) and the hold paths that
# extraction leaves a few ps short. Only new and resized cells move, and only their nets
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
# the extracted parasitics at every corner: read once, the fast corner kept the estimate and
# hold repair saw 1,439 misses where sign-off saw 161
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# the hold margin left after extraction. Flat timing across the hierarchy reads a block's
# hold a few ps worse than the block alone, but most scan links stand within 8 ps of zero
# at FF, and a margin that wide wants thousands of buffers (see the clock settings).
set hold_margin 2

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# output ports driven straight from a register get a buffer beside the port
set port_buffer [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[$bterm getId]"]
  set output [odb::dbNet_create $block "port_net_[$bterm getId]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 960 "$name buffered from [[$driver getInst] getName]"
}

repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net on a new or moved cell are routed again, and those on the cells that
# abut one: a pin beside a new cell can lose its access point under the old wire (DRT-1231)
set dbu [$block getDbUnitsPerMicron]
set bucket_size [expr {2 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
    dict lappend buckets "$bx,[expr {[$box yMin] / $bucket_size}]" $inst
  }
}
set halo [expr {$dbu / 4}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set near [dict create]
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          dict set near [$other getName] $other
        }
      }
    }
  }
  dict set near $name $inst
  dict for {near_name near_inst} $near {
    foreach iterm [$near_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 962 "[llength $changed] cells new or moved"
utl::info FLW 961 "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
