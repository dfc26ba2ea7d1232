# DB=routed.odb IN=pins.txt OUT=hits.txt MARGIN=dbu openroad -exit scripts/window_pins_wire.tcl: of the
# pins that scripts/window_pins.tcl lists, those whose net has a wire shape on the side of the edge
# without an access point, within MARGIN of the pin
read_db $::env(DB)
set block [ord::get_db_block]
set margin [expr {int($::env(MARGIN))}]
# records from the first pass: net pin master offset axis cut pin box, aps
set rects [dict create]
set f [open $::env(IN)]
while {[gets $f line] >= 0} {
  regexp {^(\S+) (\S+) \S+ offset (\S+) (\w) cut (\d+) pin (\d+) (\d+) (\d+) (\d+) aps \{?(\d+) (\d+)} $line -> net pin offset axis cut x0 y0 x1 y1 ax ay
  set ex0 [expr {$x0 - $margin}]; set ey0 [expr {$y0 - $margin}]; set ex1 [expr {$x1 + $margin}]; set ey1 [expr {$y1 + $margin}]
  if {$axis eq "x"} {
    if {$ax < $cut} { set ex0 $cut } else { set ex1 $cut }
  } else {
    if {$ay < $cut} { set ey0 $cut } else { set ey1 $cut }
  }
  dict lappend rects $net [list $ex0 $ey0 $ex1 $ey1 $pin]
}
close $f
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set out [open $::env(OUT) w]
set hits [dict create]
dict for {name list} $rects {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach r $list {
        lassign $r x0 y0 x1 y1 pin
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          if {![dict exists $hits "$name $pin"]} {
            dict set hits "$name $pin" 1
            puts $out "$name $pin"
          }
        }
      }
    }
  }
}
close $out
puts "hits [dict size $hits]"
