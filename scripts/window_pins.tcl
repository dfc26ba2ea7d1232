# DB=routed.odb OUT=pins.txt openroad -exit scripts/window_pins.tcl: every pin of a routed net that an
# edge of the detailed router's routing windows in its first three passes (7 gcells, offsets 0, -2
# and -5 gcells) crosses with all of its stored access points on one side
read_db $::env(DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set xstep [expr {[lindex $xs 1] - [lindex $xs 0]}]
set ystep [expr {[lindex $ys 1] - [lindex $ys 0]}]
puts "gcell [lindex $xs 0] $xstep [lindex $ys 0] $ystep counts [llength $xs] [llength $ys]"
set size 7
set offsets {0 -2 -5}
# boundaries crossing [lo, hi] strictly, for one offset
proc crossings {lo hi origin step size offset} {
  set period [expr {$step * $size}]
  set base [expr {$origin + $step * $offset}]
  set k [expr {int(ceil(double($lo - $base) / $period))}]
  set found {}
  for {} {1} {incr k} {
    set b [expr {$base + $k * $period}]
    if {$b >= $hi} break
    if {$b > $lo} { lappend found $b }
  }
  return $found
}
set flagged [dict create]
set pins 0
set report [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set aps [$iterm getPrefAccessPoints]
    if {[llength $aps] == 0} continue
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    set cell [$inst getBBox]
    set orient [$inst getOrient]
    set points {}
    foreach ap $aps {
      lassign [$ap getPoint] px py
      set x [expr {$orient in {MY R180} ? [$cell xMax] - $px : [$cell xMin] + $px}]
      set y [expr {$orient in {MX R180} ? [$cell yMax] - $py : [$cell yMin] + $py}]
      lappend points [list $x $y]
    }
    incr pins
    foreach offset $offsets {
      foreach axis {x y} {
        if {$axis eq "x"} {
          set cuts [crossings [$box xMin] [$box xMax] [lindex $xs 0] $xstep $size $offset]
          set index 0
        } else {
          set cuts [crossings [$box yMin] [$box yMax] [lindex $ys 0] $ystep $size $offset]
          set index 1
        }
        foreach cut $cuts {
          set below 0
          set above 0
          foreach point $points {
            if {[lindex $point $index] < $cut} { incr below } else { incr above }
          }
          if {$below == 0 || $above == 0} {
            dict set flagged [$net getName] 1
            puts $report "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] offset $offset $axis cut $cut pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] aps $points"
          }
        }
      }
    }
  }
}
close $report
puts "pins [set pins] flagged nets [dict size $flagged]"
