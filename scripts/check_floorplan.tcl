# BLOCK=lane openroad -exit -no_splash scripts/check_floorplan.tcl, from the project's root.
# CHECK_DB may name another database or a DEF, and FLOORPLAN_DB the floorplan of the same run.
set block_name $::env(BLOCK)
set build build/flow/$block_name
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/floorplan.odb"}]
set misses 0

proc miss {message} {
  incr ::misses
  puts "MISS $message"
}

proc pass {message} {
  puts "ok   $message"
}

# flow settings from the block's configuration
set settings [dict create]
set config [open flow/$block_name/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set targets [dict create \
  lane {utilization 58.0 top_layer M6 supply_layer M6 pins {south {rck phy_*} north {ck_core core_* scan_*}}} \
  carnarvon {utilization {} top_layer M7 supply_layer M9 pins {
    south {rck* phy_* scan_in\[[0-9]\] scan_in\[1[0-5]\] scan_out\[[0-9]\] scan_out\[1[0-5]\]}
    north {emu_*}
    west {ring_* rst_* scan_en scan_mode scan_in\[1[6-9]\] scan_in\[2[01]\] scan_out\[1[6-9]\] scan_out\[2[01]\]}}}]
set target [dict get $targets $block_name]

# database, or a DEF on the kit's and the block's LEFs
if {[file extension $database] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if {$block_name eq "carnarvon"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x28.lef
    read_lef build/flow/lane/views/lane.lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# outline against DIE_AREA and CORE_AREA
set die [$block getDieArea]
set core [$block getCoreArea]
set die_found [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_found [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach {name found} [list DIE_AREA $die_found CORE_AREA $core_found] {
  set wanted [dict get $settings $name]
  set same 1
  foreach a $found b $wanted {
    if {abs($a - $b) > 0.3} { set same 0 }
  }
  if {$same} { pass "$name $found" } else { miss "$name is $found, the flow sets $wanted" }
}

# utilization of the floorplan, where the outline is sized, and of the placed cells
# cells and taps over the core less its macros
proc utilization {block} {
  set area 0.0
  set core [$block getCoreArea]
  set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set free [expr {$free - $size}]
    } else {
      set area [expr {$area + $size}]
    }
  }
  return [expr {100.0 * $area / $free}]
}
set placed_utilization [utilization $block]
set wanted [dict get $target utilization]
if {$wanted ne "" && [file exists $floorplan] && [file extension $database] ne ".def"} {
  set database_of_check [ord::get_db]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set found [utilization [[$floorplan_db getChip] getBlock]]
  if {abs($found - $wanted) <= 1.0} {
    pass [format "floorplan utilization %.1f%% (target %.0f%%)" $found $wanted]
  } else {
    miss [format "floorplan utilization %.1f%%, the target is %.0f%%" $found $wanted]
  }
}
if {$placed_utilization <= 70.0} {
  pass [format "placed utilization %.1f%%" $placed_utilization]
} else {
  miss [format "placed utilization %.1f%% leaves too little room for the tree and routing" $placed_utilization]
}

# Placement inside the core and clear of macro keep-outs. A global placement (CHECK_GLOBAL=1) is
# not yet legalized and may leave a cell overhanging the core's edge by a fraction of its width,
# so there a cell counts as outside when its centre is.
set global_placement [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL) == 1}]
set outside 0
set in_keepout 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {$global_placement} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
      incr outside
    }
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macros {
    set keepout [$macro getBBox]
    set halo [$macro getHalo]
    set left [$keepout xMin]
    set bottom [$keepout yMin]
    set right [$keepout xMax]
    set top [$keepout yMax]
    if {$halo ne "NULL"} {
      set left [expr {$left - [$halo xMin]}]
      set bottom [expr {$bottom - [$halo yMin]}]
      set right [expr {$right + [$halo xMax]}]
      set top [expr {$top + [$halo yMax]}]
    }
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      incr in_keepout
    }
  }
}
if {$outside == 0} { pass "every cell inside the core" } else { miss "$outside cells outside the core" }
if {$in_keepout == 0} { pass "no cell in a macro keep-out" } else { miss "$in_keepout cells in macro keep-outs" }

# pin sides
proc side_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict for {side patterns} [dict get $target pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found [side_of $bterm $die]
        if {$found ne $side} {
          incr wrong_side
          if {$wrong_side <= 10} { miss "pin $name is on the $found edge, not the $side" }
        }
      }
    }
  }
}
if {$wrong_side == 0} { pass "pins on their edges" }

# routing and supply layers
set top_layer [[[$block getTech] findLayer [dict get $target top_layer]] getRoutingLevel]
if {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target top_layer]} {
  pass "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"
} else {
  miss "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the plan's top signal layer is [dict get $target top_layer]"
}
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_layer} {
        incr high_pins
      }
    }
  }
}
if {$high_pins == 0} { pass "no signal pin above [dict get $target top_layer]" } else { miss "$high_pins signal pins above [dict get $target top_layer]" }
if {[dict exists $supply_layers [dict get $target supply_layer]]} {
  pass "supply pins on [dict get $target supply_layer]"
} else {
  miss "no supply pin on [dict get $target supply_layer] (found [dict keys $supply_layers])"
}

# scan: every functional flop is an SDFH whose SE is scan_en and whose SI is stitched
set wrapper_scopes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> scope]} {
    dict set wrapper_scopes $scope 1
  }
}
proc synchronizer_stage {name} {
  return [expr {[regexp {^(.*)\.(stage1|stage2|q|retime1|retime2)(\\?\[[0-9]+\\?\])?\$} $name -> scope]
    && [dict exists $::wrapper_scopes $scope]}]
}
set plain 0
set scan 0
set stitched 0
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer [synchronizer_stage [$inst getName]]
  if {[regexp {^DFFHQN} $master] && !$synchronizer} {
    incr plain
    if {$plain <= 5} { miss "[$inst getName] is a plain $master" }
  }
  if {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr wrong_enable
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
  }
}
if {$plain == 0} { pass "$scan scan flops, no plain functional flop" } else { miss "$plain functional flops are not scan flops" }
if {$wrong_enable == 0} { pass "every SE is driven" } else { miss "$wrong_enable scan flops have no SE net" }
if {$stitched == $scan} { pass "every SI is connected" } else { miss "[expr {$scan - $stitched}] of $scan scan flops have SI open" }

# chains: the clock of each scan_out bit, or the lane whose chain it carries
set chain_plan [dict create \
  lane {0 ck_core 1 rck} \
  carnarvon {16 ck_core 17 ck_core 18 ck_core 19 ck_core 20 ck_emu 21 ck_ring}]
for {set byte 0} {$byte < 8} {incr byte} {
  dict set chain_plan carnarvon [expr {2 * $byte}] lane
  dict set chain_plan carnarvon [expr {2 * $byte + 1}] lane
}
set planned [dict get $chain_plan $block_name]

# the clock port behind a pin, through clock gates and buffers
proc clock_of {iterm} {
  while {[$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      break
    }
  }
  return "none"
}

# each chain back from its scan_out to its scan_in, through scan flops, buffers and lanes
set chains 0
set on_chain {}
set chain_lanes {}
set limit [llength [$block getInsts]]
set outputs [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] ? $bit : [continue]}
}]
foreach bit [lsort -integer $outputs] {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set flops 0
  set clocks {}
  set lanes {}
  set problem ""
  for {set step 0} {$problem eq ""} {incr step} {
    if {$net eq "NULL"} { set problem "is open"; break }
    if {$step > $limit} { set problem "loops"; break }
    set source ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { set source [$port getName] }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$bit\]"} { set problem "starts at $source" }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { set problem "is open at [$net getName]"; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[synchronizer_stage [$inst getName]]} {
      set problem "enters the synchronizer stage [$inst getName]"
    } elseif {[string match SDFH* $master]} {
      incr flops
      if {[dict exists $on_chain $inst]} { set problem "shares [$inst getName] with another chain" }
      dict set on_chain $inst 1
      dict set clocks [clock_of [$inst findITerm CLK]] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "lane" && [regexp {^scan_out\[([01])\]$} [[$driver getMTerm] getName] -> lane_bit]} {
      lappend lanes [list $inst $lane_bit]
      set net [[$inst findITerm "scan_in\[$lane_bit\]"] getNet]
    } else {
      set problem "enters [$inst getName] ($master)"
    }
  }
  if {$problem ne ""} {
    miss "chain $bit $problem"
    continue
  }
  set wanted [expr {[dict exists $planned $bit] ? [dict get $planned $bit] : "none"}]
  if {$wanted eq "lane"} {
    set lane_clock [expr {$bit % 2 ? "rck" : "ck_core"}]
    if {$flops > 0 || [llength $lanes] != 1 || [lindex $lanes 0 1] != $bit % 2} {
      miss "chain $bit is not one lane's chain [expr {$bit % 2}] alone"
      continue
    }
    dict set chain_lanes $bit [lindex $lanes 0 0]
    set clocks [list [clock_of [[lindex $lanes 0 0] findITerm $lane_clock]] 1]
  } elseif {[llength $lanes] > 0 || [dict keys $clocks] ne [list $wanted]} {
    miss "chain $bit has clocks [lsort [dict keys $clocks]] and [llength $lanes] lanes, the plan has $wanted"
    continue
  }
  incr chains
  if {$wanted eq "lane"} {
    puts [format "chain %-3d %-8s through %s" $bit [dict keys $clocks] [[lindex $lanes 0 0] getName]]
  } else {
    puts [format "chain %-3d %-8s %5d flops" $bit [dict keys $clocks] $flops]
  }
}
if {$chains == [dict size $planned]} {
  pass "$chains chains, each in one clock domain, as planned"
} else {
  miss "$chains good chains, the plan has [dict size $planned]"
}
if {[dict size $on_chain] == $scan} {
  pass "every scan flop is on a chain"
} else {
  miss "[expr {$scan - [dict size $on_chain]}] of $scan scan flops are on no chain"
}

if {$block_name eq "carnarvon"} {
  source scripts/check_floorplan_top.tcl
}

puts "check_floorplan $block_name: $misses misses"
if {$misses > 0} {
  exit 1
}
