# Metal-free hold ECO on the finished database: cells on paths under the hold margin are swapped
# to a slower threshold-voltage flavour of the same cell (SLVT to LVT, LVT to RVT). The flavours
# of an ASAP7 cell share their footprint and pins, so placement, fill and every wire stay as
# routed and only the GDS changes. A swap is kept only if it raises its endpoint's hold slack,
# leaves the worst setup slack at or above the setup margin, and adds no pin over the slew or
# capacitance limit; otherwise the cell gets its old master back.
#
# The top's ECO with hold buffers reroutes the nets round each buffer, and that route stalls on
# the top (carnarvon-eco-1, carnarvon-route-6); this stage needs no route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# margins in ps, as in flow/common/eco.tcl
set hold_margin 2
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
utl::info FLW 970 [format "swap ECO before: setup %.2f ps, hold %.2f ps, margins %s and %s ps, %d pins over the slew limit, %d over the capacitance limit" \
  $setup_before $hold_before $setup_margin $hold_margin $slew_before $capacitance_before]
if {$setup_before < $setup_margin} {
  error "setup slack [format %.2f $setup_before] ps is under its margin before any swap"
}

# the next slower flavour of a standard cell, or "" for none (RVT is the slowest in use)
proc slower_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set candidate ${base}_ASAP7_75t_$next
  if {[[ord::get_db] findMaster $candidate] eq "NULL" || [llength [get_lib_cells -quiet */$candidate]] == 0} {
    return ""
  }
  return $candidate
}

# Path objects do not outlive a change of the netlist, so only endpoints (pins and ports) and
# instances are kept from them.
proc endpoint_hold {end} {
  set ends [find_timing_paths -path_delay min -to $end -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# Cells (as timing objects) that drive a pin of the endpoint's worst hold path, from its start: the launching
# register and the logic and buffers after it. Hardened blocks, macros, and cells without a
# slower flavour are left out.
proc path_cells {end} {
  set ends [find_timing_paths -path_delay min -to $end -group_path_count 1]
  set cells {}
  if {[llength $ends] == 0} {
    return $cells
  }
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    # by object: names with escaped brackets do not resolve in the database
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[lsearch -exact $cells $sta_inst] < 0} {
      lappend cells $sta_inst
    }
  }
  return $cells
}

proc hold_endpoints {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_property $path_end endpoint]
  }
  return $names
}

set swapped [dict create]
set tried 0
set rejected 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [hold_endpoints $hold_margin]
  utl::info FLW 971 "round $round: [llength $ends] endpoints under the hold margin"
  if {[llength $ends] == 0} {
    break
  }
  set round_swaps 0
  set done 0
  foreach end $ends {
    if {[incr done] % 100 == 0} {
      utl::report "  $done endpoints, $round_swaps swaps kept"
    }
    set slack [endpoint_hold $end]
    foreach sta_inst [path_cells $end] {
      if {$slack >= $hold_margin} {
        break
      }
      set inst [sta::sta_to_db_inst $sta_inst]
      set inst_name [$inst getName]
      while {$slack < $hold_margin} {
        set old [[$inst getMaster] getName]
        set new [slower_master $old]
        if {$new eq ""} {
          break
        }
        incr tried
        replace_cell $sta_inst $new
        set new_slack [endpoint_hold $end]
        if {$new_slack > $slack + 0.05 && [worst_slack -max] >= $setup_margin
            && [sta::max_slew_violation_count] <= $slew_before
            && [sta::max_capacitance_violation_count] <= $capacitance_before} {
          if {![dict exists $swapped $inst_name]} {
            dict set swapped $inst_name $old
          }
          set slack $new_slack
          incr round_swaps
        } else {
          replace_cell $sta_inst $old
          incr rejected
          break
        }
      }
    }
  }
  utl::info FLW 972 "round $round: $round_swaps swaps kept"
  if {$round_swaps == 0} {
    break
  }
}

# the swaps, cell by cell, for the record
set report [open $::env(REPORTS_DIR)/eco_swaps.txt w]
dict for {name old} $swapped {
  puts $report "$name $old [[[$block findInst $name] getMaster] getName]"
}
close $report

set left [llength [hold_endpoints $hold_margin]]
utl::info FLW 973 [format "swap ECO after: %d cells swapped (%d tries, %d undone), setup %.2f ps, hold %.2f ps, %d endpoints under the hold margin, %d pins over the slew limit, %d over the capacitance limit" \
  [dict size $swapped] $tried $rejected [worst_slack -max] [worst_slack -min] $left \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
