# CHECK_DB=build/flow/lane/global_placed.odb openroad -exit -no_splash scripts/check_placed.tcl
# Fails on a macro that is placed illegally or an instance whose supply pin is on no supply net.
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "MISS no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set misses 0

proc miss {message} {
  incr ::misses
  puts "MISS $message"
}

# macros inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    miss "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0} {
    miss "macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      miss "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# every supply pin on a net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  miss "[expr {$unconnected - 10}] more supply pins on no supply net"
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances checked, $misses misses"
if {$misses > 0} {
  exit 1
}
