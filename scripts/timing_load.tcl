# Sourced by the timing scripts in sta, from the project's root. Reads one level flat at one
# corner in one mode: TIMING_TOP (carnarvon or lane), TIMING_CORNER (slow or fast), TIMING_MODE
# (func or shift), and the final netlist and SPEF in TIMING_TOP_DIR and, for the top, TIMING_LANE_DIR.
set top [expr {[info exists ::env(TIMING_TOP)] ? $::env(TIMING_TOP) : "carnarvon"}]
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set top_dir [expr {[info exists ::env(TIMING_TOP_DIR)] ? $::env(TIMING_TOP_DIR) : "build/flow/$top"}]
set lane_dir [expr {[info exists ::env(TIMING_LANE_DIR)] ? $::env(TIMING_LANE_DIR) : "build/flow/lane"}]
# the lane's stage, when it differs from the top's (TIMING_LANE_STAGE)
set lane_stage [expr {[info exists ::env(TIMING_LANE_STAGE)] ? $::env(TIMING_LANE_STAGE) : $::env(TIMING_STAGE)}]

proc out_dir {name} {
  global top
  if {[info exists ::env(TIMING_OUT)]} {
    return $::env(TIMING_OUT)
  }
  return [expr {$top eq "lane" ? "build/timing/lane/$name" : "build/timing/$name"}]
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  return $path
}

# libraries, all three flavours
set corner_tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
# The kit has two releases of some FF libraries; the flow's own are named by release.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {L R SL} {
  dict for {group release} $releases {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release]
  }
}
if {$top eq "carnarvon"} {
  foreach ram {fakeram_256x128 fakeram7_64x28} {
    read_liberty [need $platform/lib/NLDM/$ram.lib]
  }
}

# netlists, the lane's module in place of its black box
read_verilog [need $top_dir/$::env(TIMING_STAGE).v]
if {$top eq "carnarvon"} {
  read_verilog [need $lane_dir/$lane_stage.v]
}
# A port of an instance that its module lacks is only a warning to the linker, and would
# leave a net open, so every warning of the link fails the load.
sta::redirect_string_begin
set error [catch {link_design -no_black_boxes $top} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$error} {
  fail "$top does not link: $message"
}
if {![sta::network_is_linked]} {
  fail "$top does not link"
}
if {[string match *Warning* $warnings]} {
  fail "$top links with warnings"
}

# lane instances, against the top's RTL
set lanes {}
if {$top eq "carnarvon"} {
  set source [open rtl/top/carnarvon.sv]
  set expected [regexp -all -line {^\s*lane\s+u_\w+\s*\(} [read $source]]
  close $source
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "lane"} {
      if {[$instance is_leaf] || ![llength [get_cells -quiet [get_full_name $instance]/*]]} {
        fail "[get_full_name $instance] is a leaf cell or empty, not the lane's netlist"
      }
      lappend lanes [get_full_name $instance]
    }
  }
  if {[llength $lanes] != $expected || $expected == 0} {
    fail "[llength $lanes] lane instances in the netlist, $expected in the RTL"
  }
}

# parasitics, the lane's once for each instance
proc read_parasitics {} {
  global top_dir lane_dir lane_stage lanes
  read_spef [need $top_dir/$::env(TIMING_STAGE).spef]
  foreach lane $lanes {
    read_spef -path $lane [need $lane_dir/$lane_stage.spef]
  }
}
read_parasitics

# constraints on the built tree
set ::clock_tree_built 1
source constraints/$top/$mode.sdc
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the SPEF, and such a load is timed wrongly until the SPEF is
# read again.
read_parasitics

# every driver with a load must be annotated
proc loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  regexp {^Found \d+ (\w+)} $line -> section
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially"} {
    incr partial
    if {$partial <= 10} {
      puts "MISS parasitics of the net of $name miss some of its pins"
    }
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name not found"
  }
  if {[loads $pin] > 0} {
    incr bare
    if {$bare <= 10} {
      puts "MISS no parasitics on the net of $name"
    }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the parasitic annotation report was not understood"
}
if {$bare > 0 || $partial > 0} {
  fail "$bare loaded nets without parasitics, $partial partly annotated"
}
# Properties queried pin by pin have been seen without arrivals on the flat design, so every
# arrival is found first.
sta::worst_slack_cmd max
puts "loaded $top $mode $corner from [expr {$top eq "lane" ? $top_dir : "$top_dir and $lane_dir"}]: [sta::network_leaf_instance_count] cells, [llength $lanes] lanes, $unannotated unannotated drivers without loads"
