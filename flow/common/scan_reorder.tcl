set block [ord::get_db_block]

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# What drives a scan net, seen through the buffers and inverters of the placement repairs:
# {port bterm buffers}, {flop inst buffers}, {cell inst buffers} or {open "" buffers}.
proc scan_source {net} {
  set buffers {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $buffers]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFHx* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $buffers]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list cell $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list open "" $buffers]
}

# the clock port behind a clock leaf net
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# old links: the source of every SI
set flops {}
set feeds [dict create]
set old_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source buffers
  if {$kind eq "open" || $kind eq "cell"} {
    utl::error FLW 940 "the SI of [$inst getName] is not fed by a scan flop or a port"
  }
  dict set feeds $inst [list $kind $source]
  foreach buffer $buffers {
    dict set old_buffers $buffer 1
  }
}

# Chains are found from their scan_out ports. A chain that ends at a block's pin belongs to
# that block and is left alone.
set chains {}
set chained [dict create]
foreach scan_out [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$scan_out getName] -> bit]} {
    continue
  }
  lassign [scan_source [$scan_out getNet]] kind source buffers
  if {$kind eq "cell" && [[$source getMaster] isBlock]} {
    continue
  }
  if {$kind ne "flop"} {
    utl::error FLW 941 "[$scan_out getName] is not driven by a scan flop"
  }
  foreach buffer $buffers {
    dict set old_buffers $buffer 1
  }
  set order {}
  while {$kind eq "flop"} {
    if {[dict exists $chained $source]} {
      utl::error FLW 942 "[$source getName] is reached twice from the scan_out ports"
    }
    dict set chained $source $bit
    set order [linsert $order 0 $source]
    lassign [dict get $feeds $source] kind source
  }
  if {[$source getName] ne "scan_in\[$bit\]"} {
    utl::error FLW 943 "the chain ending at scan_out\[$bit\] starts at [$source getName]"
  }
  lappend chains [list $bit $order]
}
foreach inst $flops {
  if {![dict exists $chained $inst]} {
    utl::error FLW 944 "[$inst getName] is on no chain from a scan_in to a scan_out port"
  }
}

# links between two clock leaves
proc scan_leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# the entry nearest to a point, of entries {object x y ...}
proc scan_nearest {entries x y} {
  set best 0
  set best_distance inf
  set position 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}

# Nearest flop first from the scan_in port, but a clock leaf is finished before the chain
# moves on. A link between two leaves can miss hold by the skew between them, while links
# inside a leaf see almost none.
set new_chains {}
foreach chain $chains {
  lassign $chain bit order
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set domains [lsort -unique [lmap leaf [dict keys $groups] {scan_clock_port $leaf}]]
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    utl::error FLW 945 "the chain of scan_in\[$bit\] has flops on clocks {$domains}"
  }

  # The leaf group nearest to the scan_out port is kept for the end of the chain, its flops
  # taken farthest first, so that the last link to the port stays short.
  lassign [scan_centre [$block findBTerm "scan_out\[$bit\]"]] out_x out_y
  set last_leaf ""
  set last_distance inf
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [scan_centre $inst] mx my
      set sum_x [expr {$sum_x + $mx}]
      set sum_y [expr {$sum_y + $my}]
    }
    set count [llength $members]
    set distance [expr {abs($sum_x / $count - $out_x) + abs($sum_y / $count - $out_y)}]
    if {$distance < $last_distance} {
      set last_leaf $leaf
      set last_distance $distance
    }
  }
  set tail {}
  foreach inst [dict get $groups $last_leaf] {
    lassign [scan_centre $inst] mx my
    lappend tail [list $inst [expr {abs($mx - $out_x) + abs($my - $out_y)}]]
  }
  set tail [lmap entry [lsort -real -decreasing -index 1 $tail] {lindex $entry 0}]

  set new_order {}
  lassign [scan_centre [$block findBTerm "scan_in\[$bit\]"]] x y
  set remaining {}
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $last_leaf || [dict size $groups] == 1} {
      lappend remaining [list $inst {*}[scan_centre $inst] $leaf]
    }
  }
  if {[dict size $groups] == 1} {
    set tail {}
  }
  set leaf ""
  while {[llength $remaining]} {
    set candidates [lsearch -all -exact -index 3 $remaining $leaf]
    if {$leaf eq "" || [llength $candidates] == 0} {
      set next [scan_nearest $remaining $x $y]
    } else {
      set next [lindex $candidates [scan_nearest [lmap position $candidates {lindex $remaining $position}] $x $y]]
    }
    lassign [lindex $remaining $next] inst x y leaf
    lappend new_order $inst
    set remaining [lreplace $remaining $next $next]
  }
  lappend new_order {*}$tail
  lappend new_chains [list $bit $order $new_order [dict size $groups] $domains]
}

# new links, straight from QN to SI
foreach chain $new_chains {
  lassign $chain bit order new_order
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {[$scan_out getNet] ne $previous} {
    $scan_out disconnect
    $scan_out connect $previous
  }
}

# Buffers of the old links go once nothing is left on their outputs. A buffer that also
# feeds logic stays.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach buffer [dict keys $old_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ![scan_unloaded $output]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    dict unset old_buffers $buffer
    incr removed
    set changed 1
    foreach net [list $output $input] {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# the links as they are now
foreach chain $new_chains {
  lassign $chain bit order new_order groups domain
  lassign [scan_source [[$block findBTerm "scan_out\[$bit\]"] getNet]] kind source buffers
  set traced {}
  while {$kind eq "flop" && [llength $buffers] == 0 && [llength $traced] <= [llength $new_order]} {
    set traced [linsert $traced 0 $source]
    lassign [scan_source [[$source findITerm SI] getNet]] kind source buffers
  }
  if {$kind ne "port" || [$source getName] ne "scan_in\[$bit\]" || [llength $buffers] > 0} {
    utl::error FLW 946 "the chain ending at scan_out\[$bit\] does not run straight back to scan_in\[$bit\]"
  }
  if {$traced ne $new_order} {
    utl::error FLW 947 "the chain of scan_in\[$bit\] does not hold its reordered flops"
  }
  if {[lsort $traced] ne [lsort $order]} {
    utl::error FLW 948 "the chain of scan_in\[$bit\] holds other flops than before"
  }
  utl::info FLW 949 [format "scan chain %s to %s: %s, %d flops, %d clock leaves, %d links between leaves before and %d after" \
    "scan_in\[$bit\]" "scan_out\[$bit\]" $domain [llength $new_order] $groups \
    [scan_leaf_changes $order] [scan_leaf_changes $new_order]]
}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 926 "[$inst getName] is left with SI open"
  }
}
utl::info FLW 950 "[llength $new_chains] scan chains reordered by clock leaf, $removed link buffers removed"
