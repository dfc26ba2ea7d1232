# Leaves split by macro side. The tree builder clusters sinks by distance alone, so a leaf
# can hold registers on both sides of an SRAM, and its wire then runs round the macro's end
# below M6 (149 ps of clock slew at TT on a leaf of sinks 26 um apart). Each further side of
# such a leaf gets its own copy of the leaf's driver, fed from the driver's input at the same
# depth, ahead of the scan reorder, which follows the leaves.
set block [ord::get_db_block]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc side_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The extra wire that a macro forces on every shortest route between two points: one that
# spans their box in one direction and overlaps it in the other must be passed at an end.
proc side_detour {a b obstacles} {
  lassign $a ax ay
  lassign $b bx by
  set xlo [expr {min($ax, $bx)}]
  set xhi [expr {max($ax, $bx)}]
  set ylo [expr {min($ay, $by)}]
  set yhi [expr {max($ay, $by)}]
  set worst 0
  foreach obstacle $obstacles {
    lassign $obstacle oxlo oylo oxhi oyhi
    if {$oxhi <= $xlo || $oxlo >= $xhi || $oyhi <= $ylo || $oylo >= $yhi} {
      continue
    }
    if {$oylo <= $ylo && $oyhi >= $yhi} {
      set extra [expr {2 * min($ylo - $oylo, $oyhi - $yhi)}]
    } elseif {$oxlo <= $xlo && $oxhi >= $xhi} {
      set extra [expr {2 * min($xlo - $oxlo, $oxhi - $xhi)}]
    } else {
      continue
    }
    set worst [expr {max($worst, $extra)}]
  }
  return $worst
}

# Sides of a set of points, the first point's side first: a point joins the first side whose
# every member it reaches without a detour over the limit, or else starts a side. A point north
# of a macro reaches both of its flanks, but the flanks stay apart.
proc point_sides {points obstacles limit} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set xlo [tcl::mathfunc::min {*}$xs]
  set xhi [tcl::mathfunc::max {*}$xs]
  set ylo [tcl::mathfunc::min {*}$ys]
  set yhi [tcl::mathfunc::max {*}$ys]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle oxlo oylo oxhi oyhi
    if {$oxhi > $xlo && $oxlo < $xhi && $oyhi > $ylo && $oylo < $yhi} {
      lappend near $obstacle
    }
  }
  if {![llength $near]} {
    return [lrepeat [llength $points] 0]
  }
  set sides {}
  set labels {}
  foreach point $points {
    set label 0
    foreach side $sides {
      set together 1
      foreach member $side {
        if {[side_detour $point $member $near] > $limit} {
          set together 0
          break
        }
      }
      if {$together} {
        break
      }
      incr label
    }
    if {$label == [llength $sides]} {
      lappend sides [list $point]
    } else {
      lset sides $label [concat [lindex $sides $label] [list $point]]
    }
    lappend labels $label
  }
  return $labels
}

set side_limit [expr {$::env(CLOCK_SIDE_DETOUR) * [$block getDbUnitsPerMicron]}]
set split_nets 0
set side_copies 0
set moved_sinks 0
foreach driver_inst [$block getInsts] {
  set master [$driver_inst getMaster]
  if {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
    continue
  }
  set gate [string match ICG* [$master getName]]
  set output [$driver_inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  # loads other than the tree builder's dummy loads, which drive nothing
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if {[regexp {^(BUF|INV)} $load_master] && [[$load findITerm Y] getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clocked 1
    }
    lappend loads $iterm
  }
  if {!$clocked || [llength $loads] < 2} {
    continue
  }
  set points [list [side_location $output]]
  foreach iterm $loads {
    lappend points [side_location $iterm]
  }
  set labels [point_sides $points $obstacles $side_limit]
  set sides [dict create]
  set index 0
  foreach label $labels {
    dict lappend sides $label $index
    incr index
  }
  if {[dict size $sides] < 2} {
    continue
  }

  # The driver keeps its own side if it has sinks there, else the largest side, and moves
  # to that side's centre.
  set own [lindex $labels 0]
  if {[llength [dict get $sides $own]] < 2} {
    dict unset sides $own
    set own [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap {label members} $sides {list $label [llength $members]}]]] 0]
    set members [dict get $sides $own]
    set x [expr {[tcl::mathop::+ {*}[lmap i $members {lindex $points $i 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap i $members {lindex $points $i 1}]] / [llength $members]}]
    $driver_inst setLocation [expr {int($x)}] [expr {int($y)}]
    $driver_inst setPlacementStatus PLACED
  }
  set input [$driver_inst findITerm [expr {$gate ? "CLK" : "A"}]]
  dict for {label members} $sides {
    if {$label == $own} {
      continue
    }
    set members [lmap i $members {expr {$i == 0 ? [continue] : $i}}]
    set name [expr {$gate ? "clock_side_gate_$side_copies" : "clock_side_buffer_$side_copies"}]
    set copy [odb::dbInst_create $block $master $name]
    [$copy findITerm [expr {$gate ? "CLK" : "A"}]] connect [$input getNet]
    if {$gate} {
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$driver_inst findITerm $pin] getNet]
      }
    }
    set side_net [odb::dbNet_create $block "clock_side_$side_copies"]
    $side_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $side_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [expr {$gate ? "GCLK" : "Y"}]] connect $side_net
    foreach i $members {
      [lindex $loads [expr {$i - 1}]] connect $side_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap i $members {lindex $points $i 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap i $members {lindex $points $i 1}]] / [llength $members]}]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr side_copies
    incr moved_sinks [llength $members]
  }
  incr split_nets
  utl::info FLW 951 "[$net getName]: [llength $loads] sinks on [dict size $sides] sides of macros, split"
}
utl::info FLW 952 "$split_nets clock nets split by macro side, $side_copies drivers added, $moved_sinks sinks moved"

# scan chains reordered so that each clock leaf's flops follow each other
source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl

# The reorder joins each scan_out port to its last flop's net and can leave the stitch's old
# net, named after the port, behind. It is removed if empty, or renamed, so that the port
# buffers below can give the port a net of its own name.
foreach scan_out [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$scan_out getName] -> bit]} {
    continue
  }
  set stale [[ord::get_db_block] findNet [$scan_out getName]]
  if {$stale eq "NULL" || $stale eq [$scan_out getNet]} {
    continue
  }
  if {[llength [$stale getITerms]] == 0 && [llength [$stale getBTerms]] == 0} {
    odb::dbNet_destroy $stale
  } else {
    utl::warn FLW 965 "[$scan_out getName]: a net of its name with [llength [$stale getITerms]] pins is renamed"
    $stale rename "scan_port_old_$bit"
  }
}
source $::env(PROJECT_ROOT)/flow/common/scan_port_buffer.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM clock pins: each gets a buffer of its own beside its pin, fed from the net of the
# register tree whose arrival suits it (below, once the tree can be timed)
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the distribution's nets take the rule that the tree builder gave the taps' nets
set rule [[lindex [dict values $::tap_nets] 0] getNonDefaultRule]
if {$rule ne "NULL"} {
  foreach net $::distribution_nets {
    $net setNonDefaultRule $rule
  }
}
utl::info FLW 933 "[llength $::distribution_nets] distribution nets, rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
set lanes $::lane_clock_pins
set port_net [$block findNet ck_core]

# Balance against the registers. On the first tree the SRAMs, hung on the nearest leaf, came
# 0 to 140 ps after the registers' median (and delayed that leaf's registers), the lanes'
# registers 100 ps before it, and the registers themselves spread over 120 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# every net of the ungated tree below a root net, with its driver: {net driver_iterm}
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# the median late arrival at the clock pins of the top's own registers on ck_core
set arrivals {}
foreach pin [all_registers -rise_clock ck_core -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master eq "lane" || [string match fakeram* $master]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] < 100} {
  utl::error FLW 934 "only [llength $arrivals] registers of ck_core are timed after the tree"
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 935 [format "ck_core registers: %d, arrival %.1f to %.1f ps, median %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median]

# the tree net, of those driven within a radius, whose driver's arrival is nearest a goal
proc nearest_arrival {nets x y radius goal} {
  set best ""
  set best_error inf
  foreach entry $nets {
    lassign $entry net driver arrival dx dy
    if {abs($dx - $x) + abs($dy - $y) > $radius} {
      continue
    }
    if {abs($arrival - $goal) < $best_error} {
      set best $entry
      set best_error [expr {abs($arrival - $goal)}]
    }
  }
  return $best
}

proc timed_tree_nets {root} {
  set timed {}
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    # the lane trunk, the SRAM buffers and the delay buffers are what is being placed in
    # time, never a source
    if {[regexp {^(lane_trunk_|sram_clock_buffer_|clock_delay_buffer_)} [[$driver getInst] getName]]} {
      continue
    }
    set pin [sta_pin $driver]
    if {$pin eq ""} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lassign [pin_location $driver] dx dy
    lappend timed [list $net $driver $arrival $dx $dy]
  }
  return $timed
}

set radius [expr {$::env(CLOCK_HANG_RADIUS) * $micron}]
set move_radius [expr {$::env(CLOCK_MOVE_RADIUS) * $micron}]
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

# SRAMs: a buffer beside each pin, fed from a net of the register tree that brings the SRAM
# in early, to be delayed below with the rest
# SRAM buffers hang only on nets that drive no register. A net with buffers on it is never a
# unit below, so registers on it would stay the SRAM lead ahead of the rest (four registers of
# tap 13 at 350 ps against 427 ps for the next).
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst root_name
  if {$root_name ne [$port_net getName]} {
    utl::error FLW 931 "[$inst getName] was clocked from $root_name, not from [$port_net getName]"
  }
  set pin [$inst findITerm clk]
  lassign [pin_location $pin] x y
  set sources [lmap entry [timed_tree_nets $port_net] {expr {[drives_registers [lindex $entry 0]] ? [continue] : $entry}}]
  set choice [nearest_arrival $sources $x $y $radius [expr {$median - $::env(SRAM_CLOCK_LEAD)}]]
  if {$choice eq ""} {
    utl::error FLW 931 "no ungated net of ck_core within $::env(CLOCK_HANG_RADIUS) um of [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [lindex $choice 0]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr index
}

# Units placed in time as a whole: each clock gate and each leaf buffer of the ungated tree,
# each SRAM buffer, and the lane trunk. A unit whose sinks begin before the window ending at
# the latest sinks gets delay buffers ahead of it, as far as its own latest sink allows. A
# unit that ends after the window loses such buffers, or else moves to an earlier net nearby.
# Such a move loads that net and delays its other loads, so each net takes one a pass.
proc unit_sinks {inst} {
  set sinks {}
  set pending [list [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]]
  while {[llength $pending]} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [$load findITerm Y]
      } elseif {[string match ICG* $master]} {
        lappend pending [$load findITerm GCLK]
      } elseif {$master eq "lane"} {
        lappend sinks [list $iterm $::env(LANE_CORE_LATENCY)]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend sinks [list $iterm 0]
      }
    }
  }
  return $sinks
}

# earliest, mean and latest arrival over a unit's sinks
proc unit_span {sinks} {
  set values {}
  foreach sink $sinks {
    lassign $sink iterm offset
    set arrival [late_arrival [sta_pin $iterm]]
    if {$arrival ne ""} {
      lappend values [expr {$arrival + $offset}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

set units {}
set unit_names [dict create]
foreach net [concat [list $port_net] [lmap entry [tree_nets $port_net] {lindex $entry 0}]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $unit_names [$inst getName]]} {
      continue
    }
    dict set unit_names [$inst getName] 1
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend units [list $inst $iterm $move_radius]
    } elseif {[regexp {^(lane_trunk_root|sram_clock_buffer_)} [$inst getName]]} {
      lappend units [list $inst $iterm $radius]
    } elseif {[regexp {^(BUF|INV)} $master] && ![string match lane_trunk_* [$inst getName]]} {
      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set leaf 1
      foreach load [$output getITerms] {
        # the tree builder's dummy loads have no output net and drive nothing
        set driven [[$load getInst] findITerm [expr {[string match ICG* [[[$load getInst] getMaster] getName]] ? "GCLK" : "Y"}]]
        if {![$load isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]] &&
            $driven ne "NULL" && [$driven getNet] ne "NULL"} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend units [list $inst $iterm $move_radius]
      }
    }
  }
}
set units [lmap unit $units {list {*}$unit [unit_sinks [lindex $unit 0]]}]

# arrivals at every sink of ck_core, the lanes' registers counted through LANE_CORE_LATENCY
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock ck_core -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {$master eq "lane"} {
      if {[get_property $pin lib_pin_name] ne "ck_core"} {
        continue
      }
      set arrival [expr {$arrival + $::env(LANE_CORE_LATENCY)}]
    }
    lappend arrivals $arrival
  }
  return [lsort -real $arrivals]
}

proc register_spread {label arrivals} {
  set count [llength $arrivals]
  utl::info FLW 937 [format "%s: %d sinks, %.1f ps to %.1f ps, 1%% at %.1f, 99%% at %.1f" $label $count \
    [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count - 1 - $count / 100}]]]
}

# hook scripts run inside a procedure, so the buffer count is global
set ::clock_delay_index 0
proc delay_unit {input count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  lassign [pin_location $input] x y
  if {[$input getNet] eq "NULL"} {
    utl::error FLW 929 "[[$input getInst] getName] lost its clock net"
  }
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master "clock_delay_buffer_$::clock_delay_index"]
    set net [odb::dbNet_create $block "clock_delay_$::clock_delay_index"]
    $net setSigType CLOCK
    incr ::clock_delay_index
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
}

# takes out the delay buffers nearest a unit, where a pass overshot
proc undelay_unit {input count} {
  for {set step 0} {$step < $count} {incr step} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_buffer_* [[$driver getInst] getName]]} {
      return $step
    }
    set buffer [$driver getInst]
    set net [$input getNet]
    $input connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return $count
}

estimate_parasitics -placement
set arrivals [sink_arrivals]
register_spread "ck_core before the units are placed in time" $arrivals
set count [llength $arrivals]
set late_edge [lindex $arrivals [expr {$count - 1 - $count / 200}]]
set window_start [expr {$late_edge - $::env(CLOCK_WINDOW)}]
set tolerance $::env(CLOCK_UNIT_TOLERANCE)
set step_delay $::env(CLOCK_DELAY_ESTIMATE)
for {set pass 1} {$pass <= $::env(CLOCK_UNIT_PASSES)} {incr pass} {
  set timed [timed_tree_nets $port_net]
  set taken [dict create]
  set inserted 0
  set delayed 0
  set moved 0
  set undone 0
  foreach unit $units {
    lassign $unit inst input unit_radius sinks
    set span [unit_span $sinks]
    if {$span eq ""} {
      continue
    }
    lassign $span earliest mean latest
    if {$latest > $late_edge + $tolerance} {
      set excess [expr {int(ceil(($latest - $late_edge - $tolerance / 2.0) / $step_delay))}]
      set removed [undelay_unit $input $excess]
      if {$removed > 0} {
        incr undone $removed
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set now [late_arrival [sta_pin $driver]]
      lassign [pin_location $input] x y
      set own [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
      set choices {}
      foreach candidate $timed {
        lassign $candidate net
        if {$net ne $own && $net ne [$input getNet] && ![dict exists $taken $net]} {
          lappend choices $candidate
        }
      }
      set goal [expr {$now - ($latest - $late_edge)}]
      set choice [nearest_arrival $choices $x $y $unit_radius $goal]
      if {$choice ne "" && [lindex $choice 2] < $now - $tolerance} {
        $input connect [lindex $choice 0]
        dict set taken [lindex $choice 0] 1
        incr moved
      }
    } elseif {$earliest < $window_start - $tolerance} {
      set shift [expr {min($late_edge - $latest, $window_start - $earliest)}]
      set buffers [expr {int(round($shift / $step_delay))}]
      if {$buffers * $step_delay > $late_edge - $latest + $tolerance / 2.0} {
        incr buffers -1
      }
      if {$buffers >= 1} {
        delay_unit $input $buffers
        incr inserted $buffers
        incr delayed
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 936 [format "pass %d: window %.1f to %.1f ps; %d buffers ahead of %d units, %d taken out, %d units moved earlier" \
    $pass $window_start $late_edge $inserted $delayed $undone $moved]
  register_spread "ck_core after pass $pass" [sink_arrivals]
}

# Port registers. The top's ck_core registers that meet a port (the command registers and
# the ends of the top's scan chains, which func mode times too) must lie within 62.5 ps of
# their mean at every corner, while the window above is wider. Each one more than
# PORT_REGISTER_TOLERANCE from their median gets delay buffers of its own ahead of its clock
# pin if early, or moves to an earlier net nearby if late.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in {ck_core ck_emu ck_ring} ||
        [string match rck* $name]} {
      continue
    }
    # through buffers only, to the register that meets the port
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        if {[$iterm isOutputSignal] != $output} {
          continue
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set next [$inst findITerm [expr {$output ? "A" : "Y"}]]
          if {[$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master] &&
                  ($output || [[$iterm getMTerm] getName] in {D SI})} {
          dict set found [$inst getName] [$inst findITerm CLK]
        }
      }
    }
  }
  set pins {}
  foreach iterm [dict values $found] {
    set clocks [get_property [sta_pin $iterm] clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq "ck_core"} {
      lappend pins $iterm
    }
  }
  return $pins
}

set port_pins [lmap iterm [port_registers] {expr {[late_arrival [sta_pin $iterm]] eq "" ? [continue] : $iterm}}]
set values [lsort -real [lmap iterm $port_pins {late_arrival [sta_pin $iterm]}]]
set port_median [lindex $values [expr {[llength $values] / 2}]]
utl::info FLW 944 [format "ck_core port registers: %d, %.1f to %.1f ps, median %.1f ps" \
  [llength $values] [lindex $values 0] [lindex $values end] $port_median]
set tolerance $::env(PORT_REGISTER_TOLERANCE)
set trimmed 0
foreach iterm $port_pins {
  set arrival [late_arrival [sta_pin $iterm]]
  if {$arrival < $port_median - $tolerance} {
    delay_unit $iterm [expr {int(round(($port_median - $arrival) / $step_delay))}]
    incr trimmed
  } elseif {$arrival > $port_median + $tolerance} {
    lassign [pin_location $iterm] x y
    set goal [expr {$port_median - ($arrival - [late_arrival [sta_pin [[$iterm getNet] getFirstOutput]]])}]
    set choice [nearest_arrival [timed_tree_nets $port_net] $x $y $move_radius $goal]
    if {$choice ne ""} {
      $iterm connect [lindex $choice 0]
      incr trimmed
    }
  }
}
estimate_parasitics -placement
set values [lsort -real [lmap iterm $port_pins {late_arrival [sta_pin $iterm]}]]
utl::info FLW 944 [format "ck_core port registers after %d trims: %.1f to %.1f ps" $trimmed [lindex $values 0] [lindex $values end]]

foreach entry $::macro_clock_pins {
  set inst [lindex $entry 0]
  utl::info FLW 938 [format "%s clk at %.1f ps" [$inst getName] [late_arrival [sta_pin [$inst findITerm clk]]]]
}
foreach lane $lanes {
  utl::info FLW 939 [format "%s ck_core at %.1f ps" [$lane getName] [late_arrival [sta_pin [$lane findITerm ck_core]]]]
}

source $::env(PROJECT_ROOT)/flow/common/cts_post.tcl
