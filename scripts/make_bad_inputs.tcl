# openroad -exit -no_splash scripts/make_bad_inputs.tcl, with GOOD_DB and BAD_DIR set
# Writes damaged copies of a placed lane for the project's checks to fail on.
set good $::env(GOOD_DB)
set bad $::env(BAD_DIR)
file mkdir $bad

# a PHY pin moved to the north edge
read_db $good
set block [ord::get_db_block]
set die [$block getDieArea]
set term [$block findBTerm phy_rd_valid]
foreach pin [$term getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [$box xMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
write_db $bad/pin_north.odb

# one cell's supply pin left open
set inst [lindex [$block getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
write_db $bad/supply_open.odb

# one cell moved with its centre a row beyond the core's east edge
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    $inst setLocation [expr {[$core xMax] + 270}] [$box yMin]
    break
  }
}
write_db $bad/cell_outside.odb

# two links of scan chain 0 swapped, which closes ten flops into a loop
set flops {}
set net [[$block findBTerm "scan_out\[0\]"] getNet]
while {[llength $flops] < 20 && $net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} break
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $driver
    set net [[$driver findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {[llength $flops] < 20} {
  utl::error FLW 930 "scan chain 0 of $good is not stitched"
}
set near [[lindex $flops 9] findITerm SI]
set far [[lindex $flops 19] findITerm SI]
set near_net [$near getNet]
$near connect [$far getNet]
$far connect $near_net
write_db $bad/scan_swapped.odb
write_verilog $bad/scan_swapped.v
