# TIMING_CORNER=slow TIMING_MODE=func sta -no_splash -exit scripts/flat_timing.tcl, from the project's root
# Writes setup and hold slack of one mode and corner into TIMING_OUT and fails on any violation.
source scripts/timing_load.tcl
set out [out_dir flat]/${mode}_$corner
file mkdir $out

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# The top's SDC bounds each lane's rck crossings, which lie inside the lanes, so the top's own
# sign-off sees no path through them. Here, with both netlists read, each must bound real paths.
set failed 0
if {$top eq "carnarvon"} {
  foreach lane {0 1 2 3 4 5 6 7} {
    foreach {from to} [list rck$lane ck_core ck_core rck$lane] {
      set paths [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1]]
      if {$paths == 0} {
        puts "MISS exception $from to $to bounds no path in $mode"
        set failed 1
      } else {
        puts "exception $from to $to bounds $paths endpoints in $mode"
      }
    }
  }
}

# slack summary
set line "flat $top $mode $corner"
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {$wns > 1e9} {
    fail "no $check path in $mode at $corner"
  }
  append line [format " %s WNS %.1f TNS %.1f" $check $wns $tns]
  if {$wns < 0} {
    set failed 1
  }
}
set verdict [expr {$failed ? "MISS" : "PASS"}]
puts "$line ps $verdict"
set summary [open $out/summary.txt w]
puts $summary "$line ps $verdict"
close $summary
exit $failed
