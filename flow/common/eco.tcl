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

# Margins in ps. Flat timing across the hierarchy reads a block's hold a few ps worse than the
# block alone, but most scan links stand within 8 ps of zero at FF, and a margin that wide
# wants thousands of buffers (see the clock settings).
set hold_margin 2
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

# Violations that the route left, from the router's marker list for its end ("DRC"), or, for a
# route taken from a pass as it stood (scripts/flow_stage.sh, ROUTE_FROM_PASS), from the last
# list that one of its passes wrote. Their nets are routed again below.
proc category_markers {category} {
  set markers [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend markers {*}[category_markers $sub]
  }
  return $markers
}
set route_category NULL
set route_pass -1
foreach category [$block getMarkerCategories] {
  set name [$category getName]
  if {$name eq "DRC"} {
    set route_category $category
    set route_pass end
    break
  }
  if {[regexp {^DRC - iter ([0-9]+)$} $name -> pass] && $pass > $route_pass} {
    set route_category $category
    set route_pass $pass
  }
}
set route_markers {}
if {$route_category ne "NULL"} {
  set route_markers [category_markers $route_category]
}
utl::info FLW 969 "[llength $route_markers] routing violations in the router's list for pass $route_pass"

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
utl::info FLW 963 [format "before: setup %.2f ps, hold %.2f ps, margins %s and %s ps, %d pins over the slew limit, %d over the capacitance limit" \
  $setup_before $hold_before $setup_margin $hold_margin $slew_before $capacitance_before]

# Nets named in ECO_ROUTE_NETS are routed again whatever the timing (see below).
set named_names [expr {[info exists ::env(ECO_ROUTE_NETS)] ? $::env(ECO_ROUTE_NETS) : ""}]

# Endpoints named in ECO_HOLD_PINS are held to ECO_HOLD_PIN_MARGIN ps of hold slack, 6 by
# default, rather than to the margin above (see below).
set hold_pin_names [expr {[info exists ::env(ECO_HOLD_PINS)] ? $::env(ECO_HOLD_PINS) : ""}]
set hold_pin_margin 6
if {[info exists ::env(ECO_HOLD_PIN_MARGIN)] && $::env(ECO_HOLD_PIN_MARGIN) ne ""} {
  set hold_pin_margin $::env(ECO_HOLD_PIN_MARGIN)
}

# Nothing to repair: the routed database goes on as it is, fill and wires untouched.
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin
    && $slew_before == 0 && $capacitance_before == 0 && [llength $route_markers] == 0
    && [llength $named_names] == 0 && [llength $hold_pin_names] == 0} {
  utl::info FLW 964 "no endpoint under its margin and no pin over a limit, database kept"
  file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells and connections as routed
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_nets [$net getName] [connections $net]
  }
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first, with 5% to spare for the new nets' extraction. Nets that the
# repair changes are estimated from placement, and the others keep their extraction: the
# global-routing estimate cannot build a tree on a net that the fresh session did not route
# (RSZ-0074).
if {$slew_before > 0 || $capacitance_before > 0} {
  est::set_parasitics_src placement
  repair_design -slew_margin 5 -cap_margin 5 -verbose
}

# On a routed database repair_timing estimates only the nets that it changes, from
# incremental global routing, and keeps the extracted parasitics of all others.
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# The repair above judges the nets that it changes by their global-routing estimate, and the
# extraction after the route can read such an endpoint a few ps worse: on the top, three input
# ports' paths into the lanes' scan inputs that the repair took to +2.0 ps read -1.2, -0.5 and
# -0.4 ps at FF in sign-off (carnarvon-eco-3, carnarvon-signoff-5). Each endpoint named in
# ECO_HOLD_PINS gets buffers of the smallest drive ahead of it, on its own net, until its hold
# slack is at least ECO_HOLD_PIN_MARGIN ps; each buffer adds about 10 ps at FF there.
proc endpoint_hold {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}
set hold_pin_buffers 0
foreach name $hold_pin_names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO_HOLD_PINS names $name, which is no pin of the design"
  }
  set slack [endpoint_hold $pin]
  set added 0
  while {$slack < $hold_pin_margin} {
    if {$added == 3} {
      error [format "%s: hold slack %.2f ps after %d buffers, under its margin of %s ps" $name $slack $added $hold_pin_margin]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_pin -net_name eco_hold_pin_net
    incr added
    set new_slack [endpoint_hold $pin]
    utl::info FLW 954 [format "%s: buffer %d, hold slack %.2f to %.2f ps" $name $added $slack $new_slack]
    set slack $new_slack
  }
  incr hold_pin_buffers $added
}
if {[llength $hold_pin_names] > 0} {
  utl::info FLW 953 "$hold_pin_buffers buffers ahead of [llength $hold_pin_names] endpoints named by ECO_HOLD_PINS"
  if {[worst_slack -max] < $setup_margin} {
    error [format "setup slack %.2f ps under its margin after the buffers ahead of named endpoints" [worst_slack -max]]
  }
}

# Unchanged cells are locked while the new and resized ones are legalized. Cells that the
# database already holds LOCKED keep that status.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
      && [dict get $routed_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on a new, moved or resized cell, and nets whose pins changed
set changed_cells [dict create]
set added_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    dict set changed_cells $name $inst
    incr added_cells
  } elseif {[dict get $routed_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set changed_cells $name $inst
  }
}
set rerouted [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [connections $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    dict set rerouted $name $net
  }
}
set pin_nets [dict size $rerouted]

# Nets that a marker names, "Layer: M2 net_a, net_b", supply nets and other objects apart.
# Each marker's box joins the changed cells' boxes below.
proc add_marker_nets {block markers rerouted} {
  set count 0
  set areas {}
  foreach marker $markers {
    if {![regexp {^Layer: \S+ (.*)$} [$marker getName] -> sources]} {
      error "routing marker '[$marker getName]' names no layer and sources"
    }
    foreach source [split $sources ,] {
      set net [$block findNet [string trim $source]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] $net
      incr count
    }
    set box [$marker getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $rerouted $count $areas]
}
lassign [add_marker_nets $block $route_markers $rerouted] rerouted marker_nets marker_areas
utl::info FLW 960 "$marker_nets nets routed again for [llength $route_markers] routing violations"

# A kept wire on a pin where the router's access points lie outside the routing window stops
# the route (DRT-1231), one pin an attempt, and each attempt starts the route again: on the top
# the scan enables or data pins of three SDFH flops, found 15 to 90 minutes into the route.
# The stops repeat exactly at a fixed thread count, so the nets that an earlier run stopped on
# are given in ECO_ROUTE_NETS and routed again before the route. ECO_PIN_RULES=1 (the top's
# ECO) also routes again the nets of every cell in a row of abutting cells with a changed one,
# whose access points the router picks together (carnarvon-eco-1).
set named_nets 0
foreach name $named_names {
  # the database keeps brackets inside a net's name escaped, and reports print them plain
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO_ROUTE_NETS names $name, which is no net of the database"
  }
  if {![dict exists $rerouted [$net getName]]} {
    dict set rerouted [$net getName] $net
    incr named_nets
  }
}
utl::info FLW 958 "$named_nets nets named by ECO_ROUTE_NETS routed again"

if {[dict size $rerouted] == 0} {
  utl::info FLW 968 "the repairs changed no cell and no connection, database kept"
  file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
set pin_rules [expr {[info exists ::env(ECO_PIN_RULES)] && $::env(ECO_PIN_RULES) == 1}]
set neighbours 0
set neighbour_nets 0
if {$pin_rules} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y cells} $rows {
    set cluster {}
    set cluster_end ""
    set cluster_changed 0
    foreach cell [concat [lsort -integer -index 0 $cells] [list {"" "" ""}]] {
      lassign $cell x0 x1 inst
      if {$x0 eq "" || ($cluster_end ne "" && $x0 > $cluster_end)} {
        if {$cluster_changed} {
          foreach member $cluster {
            if {[dict exists $changed_cells [$member getName]]} {
              continue
            }
            incr neighbours
            foreach iterm [$member getITerms] {
              set net [$iterm getNet]
              if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
                continue
              }
              dict set rerouted [$net getName] $net
              incr neighbour_nets
            }
          }
        }
        set cluster {}
        set cluster_end ""
        set cluster_changed 0
      }
      if {$x0 eq ""} {
        break
      }
      lappend cluster $inst
      if {$cluster_end eq "" || $x1 > $cluster_end} {
        set cluster_end $x1
      }
      if {[dict exists $changed_cells [$inst getName]]} {
        set cluster_changed 1
      }
    }
  }
  utl::info FLW 959 "$neighbour_nets nets on $neighbours cells abutting a changed cell routed again"
}

# The router holds every wire that it reads fixed in its first three passes, each over the whole
# block, so an old wire beside a new pin stays in violation until the fourth. Nets with a wire on
# M1 to M3 or a V1 or V2 via within 0.1 um of a changed cell or a routing marker are routed
# again as well.
proc add_near_nets {block boxes rerouted} {
  set halo [expr {[$block getDbUnitsPerMicron] / 10}]
  set bucket_size [expr {2 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
      for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
        dict lappend buckets "$bx,$by" $area
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $rerouted [$net getName]]} {
      continue
    }
    set near 0
    $paths begin [$net getWire]
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
          set low [expr {[$layer getName] in {M1 M2}}]
        } else {
          set low [expr {[[$shape getTechLayer] getName] in {M1 M2 M3}}]
        }
        if {!$low} {
          continue
        }
        for {set bx [expr {[$shape xMin] / $bucket_size}]} {$bx <= [$shape xMax] / $bucket_size} {incr bx} {
          for {set by [expr {[$shape yMin] / $bucket_size}]} {$by <= [$shape yMax] / $bucket_size} {incr by} {
            if {![dict exists $buckets "$bx,$by"]} {
              continue
            }
            foreach area [dict get $buckets "$bx,$by"] {
              lassign $area x0 y0 x1 y1
              if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                set near 1
              }
            }
          }
        }
      }
    }
    if {$near} {
      dict set rerouted [$net getName] $net
    }
  }
  return $rerouted
}
set boxes $marker_areas
dict for {name inst} $changed_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rerouted [add_near_nets $block $boxes $rerouted]

# ECO_FULL_ROUTE=1 routes every signal net again from the global route's guides. A route that
# reads kept wires can stop on their pins (DRT-1231) or stall on violations that the first
# passes, which hold those wires fixed, never reach.
if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) == 1} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set rerouted [$net getName] $net
    }
  }
  utl::info FLW 957 "every signal net routed again from the guides"
}

dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 962 [format "%d cells added, %d resized or moved" $added_cells \
  [expr {[dict size $changed_cells] - $added_cells}]]
utl::info FLW 961 "[dict size $rerouted] nets routed again, $pin_nets of them on changed pins"
global_route -end_incremental

# ECO_ROUTE_END_ITERATION caps the router's passes: a route that has not converged by then
# ends with its violations and the stage fails, rather than running its remaining passes.
set route_args {}
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}

# One detailed route of the nets in rerouted, whose wires are destroyed; the router's count of
# violations at its end is returned.
proc route_nets {block rerouted route_args} {
  # The router reads an old wire of a net with a non-default rule (the clock tree's) with the
  # rule's double spacing on every segment, the tapers at the pins included, and on the lane
  # marked 484 violations against the rails that no pass cleared. Nets that keep their wires lose
  # the rule for the route and get it back after it. Their wires are written back as tapered,
  # with the same shapes (the rule keeps the default width).
  set ruled_nets [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
      dict set ruled_nets [$net getName] [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  # Detailed routing can stop on a pin that has no access point inside a routing window
  # (DRT-1231), on a net that kept its wire, away from the change. The wires of the nets on the
  # named pins are destroyed as well and the route is run again in the same session, which
  # reads the destroyed wires, at most four times in all.
  set attempt 1
  while {1} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt == 4} {
      error $message
    }
    foreach {match pin} $pins {
      if {[string match PIN/* $pin]} {
        set term [$block findBTerm [string range $pin 4 end]]
      } else {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which is no pin of a net in the database"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $ruled_nets [$net getName]]} {
        $net setNonDefaultRule [lindex [dict get $ruled_nets [$net getName]] 1]
        dict unset ruled_nets [$net getName]
      }
      utl::info FLW 965 "attempt $attempt: [$net getName] routed again for $pin"
    }
    incr attempt
  }
  dict for {name entry} $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  return [list [drt::detailed_route_num_drvs] $attempt]
}
lassign [route_nets $block $rerouted $route_args] violations attempts
utl::info FLW 966 "detailed route: $violations violations after $attempts attempts"

# The router does no work from its fourth pass on, once its passes that rip up every net in a
# window are over (carnarvon-eco-1, carnarvon-route-6, carnarvon-eco-2), while a route of the
# nets at its markers and near them, started again, goes on repairing (carnarvon-eco-2). Up to
# ECO_ROUTE_ROUNDS routes in all (one by default) run in the same session, each on the nets that
# the markers of the one before name and the nets with a low wire within 0.1 um of a marker.
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] && $::env(ECO_ROUTE_ROUNDS) ne "" ? $::env(ECO_ROUTE_ROUNDS) : 1}]
for {set round 2} {$violations > 0 && $round <= $rounds} {incr round} {
  set markers {}
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      set markers [category_markers $category]
    }
  }
  if {[llength $markers] == 0} {
    error "the route left $violations violations and no marker list to route again from"
  }
  lassign [add_marker_nets $block $markers [dict create]] next marker_nets areas
  set next [add_near_nets $block $areas $next]
  dict for {name net} $next {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 955 "round $round: [dict size $next] nets routed again, $marker_nets of them at [llength $markers] routing violations"
  lassign [route_nets $block $next $route_args] violations attempts
  utl::info FLW 956 "round $round: $violations violations after $attempts attempts"
}
# a route that ends with violations is kept beside the results for a look, never as the stage's
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_1_eco_unclean.odb
  error "detailed route left $violations violations"
}
# A clean route is kept as well before the checks that follow: in carnarvon-eco-2's second
# round the session stopped right after a clean route on 'invalid command name "iif"', whose
# source is not found, and the route was lost. A failing check prints its Tcl trace.
write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb
proc checked {script} {
  if {[catch {uplevel 1 $script} result]} {
    puts "check failed: $::errorInfo"
    error $result
  }
  return $result
}
if {![checked {design_is_routed}]} {
  error "detailed route left nets without wires"
}

set antennas [checked {check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log}]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after the route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# slack and limits with the new nets' parasitics estimated; the final report extracts them
utl::info FLW 967 [format "after: setup %.2f ps, hold %.2f ps, %d pins over the slew limit, %d over the capacitance limit" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
