# sta -no_splash -exit scripts/slvt_report.tcl, from the project's root
# Share of SLVT cells among the standard cells of each level's final netlist: with TIMING_TOP lane
# the lane in TIMING_TOP_DIR, else also the top in TIMING_TOP_DIR and the lane in TIMING_LANE_DIR.
set limit 28.0
set top [expr {[info exists ::env(TIMING_TOP)] ? $::env(TIMING_TOP) : "carnarvon"}]
set top_dir [expr {[info exists ::env(TIMING_TOP_DIR)] ? $::env(TIMING_TOP_DIR) : "build/flow/$top"}]
set lane_dir [expr {[info exists ::env(TIMING_LANE_DIR)] ? $::env(TIMING_LANE_DIR) : "build/flow/lane"}]
set folders [expr {$top eq "lane" ? [list lane $top_dir] : [list lane $lane_dir carnarvon $top_dir]}]
set stages [dict create carnarvon $::env(TIMING_STAGE) lane [expr {$top ne "lane" && [info exists ::env(TIMING_LANE_STAGE)] ? $::env(TIMING_LANE_STAGE) : $::env(TIMING_STAGE)}]]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {L R SL} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release
  }
}
foreach ram {fakeram_256x128 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# each level on its own; the top's lane instances are black boxes and not counted
set misses 0
dict for {level folder} $folders {
  set netlist $folder/[dict get $stages $level].v
  if {![file exists $netlist]} {
    fail "no file $netlist"
  }
  read_verilog $netlist
  if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
    fail "$level does not link: $message"
  }
  set cells 0
  set slvt 0
  set others {}
  foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    } else {
      dict incr others $master
    }
  }
  if {$cells == 0} {
    fail "$level: no standard cells in $netlist"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr misses
  }
  puts [format "slvt %-10s %6d of %6d standard cells, %5.1f%% (limit %.0f%%) %s; not counted: %s" \
    $level $slvt $cells $share $limit $verdict [expr {[dict size $others] ? $others : "none"}]]
}
exit [expr {$misses > 0}]
