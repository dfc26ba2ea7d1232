# TIMING_CORNER=slow sta -no_splash -exit scripts/gray_report.tcl, from the project's root
# Delay and skew of every Gray pointer bus at its synchronizer's first stage, for every instance.
set ::env(TIMING_MODE) func
source scripts/timing_load.tcl
set out [out_dir gray]
file mkdir $out
set delay_limit 1000
set skew_limit 150

# buses from the RTL (GRAY_RTL, rtl by default): a sync_cell whose input is a Gray pointer,
# with its width
set rtl [expr {[info exists ::env(GRAY_RTL)] ? $::env(GRAY_RTL) : "rtl"}]
set sources [glob -nocomplain $rtl/lane/*.sv $rtl/top/*.sv]
if {![llength $sources]} {
  fail "no RTL in $rtl/lane or $rtl/top"
}
set modules {}
foreach file $sources {
  set source [open $file]
  set text [read $source]
  close $source
  if {[regexp {(?n)^module\s+(\w+)} $text -> name]} {
    dict set modules $name $text
  }
}
set buses {}
dict for {name text} $modules {
  foreach {-> width sync ports} [regexp -all -inline {sync_cell\s*#\(\s*\.WIDTH\((\d+)\)\s*\)\s*(\w+)\s*\(([^;]*)\);} $text] {
    if {[regexp {\.d\((\w*gray\w*|\{[^{}()]*gray[^{}()]*\})\)} $ports -> pointer]} {
      set pointer [string map {" " "" "{" "" "}" ""} $pointer]
      lappend buses [list $name $sync $pointer $width]
    }
  }
}
if {![llength $buses]} {
  fail "no Gray pointer synchronizer in the RTL of $rtl"
}

# {level path} of every instance of a module, up to the lane or the top
proc scopes {module} {
  global modules
  if {$module in {lane carnarvon}} {
    return [list [list $module ""]]
  }
  set found {}
  dict for {parent text} $modules {
    foreach {-> instance} [regexp -all -inline -line "^\\s*$module\\s+(?:#\\(.*\\)\\s*)?(\\w+)\\s*\\(" $text] {
      foreach scope [scopes $parent] {
        lassign $scope level path
        lappend found [list $level [expr {$path eq "" ? $instance : "$path.$instance"}]]
      }
    }
  }
  return $found
}

# netlist names of the buses' instances at this level
set expected {}
foreach bus $buses {
  lassign $bus module sync pointer width
  foreach scope [scopes $module] {
    lassign $scope level path
    set name [expr {$path eq "" ? $sync : "$path.$sync"}]
    if {$level eq $top} {
      lappend expected [list $name $pointer $width]
    } elseif {$level eq "lane" && $top eq "carnarvon"} {
      foreach lane $lanes {
        lappend expected [list $lane/$name $pointer $width]
      }
    }
  }
}

# first stages in the netlist, by synchronizer and bit
set stages {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)\.stage1(?:\[(\d+)\])?(?:\$.*)?$} $name -> scope bit]} {
    dict lappend stages $scope [list [expr {$bit eq "" ? 0 : $bit}] $name]
  }
}

# every bus of the RTL in the netlist, and every pointer synchronizer of the netlist on a bus
foreach bus $expected {
  lassign $bus name pointer
  if {![dict exists $stages $name]} {
    fail "$name: no first-stage register of the $pointer bus in the netlist (no cell $name.stage1)"
  }
}
set names [lmap bus $expected {lindex $bus 0}]
foreach scope [dict keys $stages] {
  if {[regexp {gray|pointer} [lindex [split $scope /.] end]] && $scope ni $names} {
    fail "$scope: a pointer synchronizer of the netlist on no Gray bus of the RTL in $rtl"
  }
}

proc late {pin edge} {
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    fail "no arrival at [get_full_name $pin] ($arrival)"
  }
  return $arrival
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[llength $clocks] clocks at [get_full_name $pin]"
  }
  return [get_name [lindex $clocks 0]]
}

# Each bit's delay runs from its launch register's clock pin to the first stage's D without the
# clock latency, as the crossing's set_max_delay -ignore_clock_latency counts it. The skew is
# taken over the arrivals at D with the latency, late at this corner, rise and fall.
set misses 0
set rows {}
set details [open $out/gray_bits_$corner.txt w]
puts $details "bus bit launch capture delay_ps arrival_rise_ps arrival_fall_ps"
foreach bus $expected {
  lassign $bus name pointer width
  set bits [lsort -integer -index 0 [dict get $stages $name]]
  set indices [lmap bit $bits {lindex $bit 0}]
  set wanted {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend wanted $bit
  }
  set count_ok [expr {$indices eq $wanted}]
  set delays {}
  set arrivals {}
  set direction ""
  foreach bit $bits {
    lassign $bit index cell
    set capture [sta::find_pin $cell/D]
    set starts [sta::find_fanin_pins [list $capture] 1 1 0 0 0 0]
    if {[llength $starts] != 1} {
      fail "$name bit $index: [llength $starts] start points instead of one register"
    }
    set launch [lindex $starts 0]
    set rise [late $capture rise]
    set fall [late $capture fall]
    set delay [expr {max($rise, $fall) - [late $launch rise]}]
    lappend delays $delay
    lappend arrivals $rise $fall
    set direction "[clock_of $launch]->[clock_of [sta::find_pin $cell/CLK]]"
    puts $details [format "%s %d %s %s %.1f %.1f %.1f" $name $index [get_full_name $launch] $cell $delay $rise $fall]
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set verdicts [lmap ok [list $count_ok [expr {$delay <= $delay_limit}] [expr {$skew <= $skew_limit}]] {
    expr {$ok ? "PASS" : "MISS"}
  }]
  if {"MISS" in $verdicts} {
    incr misses
  }
  lappend rows [list $name $pointer $direction "[llength $bits]/$width" $delay $skew {*}$verdicts]
}
close $details

# table
set table [open $out/gray_$corner.txt w]
puts $table "instance bus clocks bits max_delay_ps skew_ps bits_verdict delay_verdict skew_verdict"
foreach row $rows {
  lassign $row name pointer direction count delay skew count_verdict delay_verdict skew_verdict
  puts $table [format "%s %s %s %s %.1f %.1f %s %s %s" {*}$row]
  puts [format "%-40s %-11s %-16s bits %-5s %s  delay %6.1f ps %s  skew %5.1f ps %s" \
    $name $pointer $direction $count $count_verdict $delay $delay_verdict $skew $skew_verdict]
}
close $table

# inputs of this session, for the generated page
proc describe {kind level path} {
  return "$kind $level [file size $path] [file mtime $path] $path"
}
set inputs [list "top $top" "corner $corner" "mode $mode" "rtl $rtl" "sta [sta::version]" \
  "limits $delay_limit $skew_limit"]
set levels [list $top $top_dir $::env(TIMING_STAGE)]
if {$top eq "carnarvon"} {
  lappend levels lane $lane_dir $lane_stage
}
foreach {level dir stage} $levels {
  lappend inputs [describe netlist $level $dir/$stage.v]
  lappend inputs [describe spef $level $dir/$stage.spef]
  set stamp $dir/$stage.hash
  if {[file exists $stamp]} {
    set source [open $stamp]
    lappend inputs "stamp $level [string trim [read $source]]"
    close $source
  }
}
set record [open $out/gray_inputs_$corner.txt w]
puts $record [join $inputs "\n"]
close $record

puts "gray report $top $corner: [llength $rows] buses, $misses misses (limits $delay_limit ps delay, $skew_limit ps skew), table in $out/gray_$corner.txt"
exit [expr {$misses > 0}]
