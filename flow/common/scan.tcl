set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in [$block getName]"
}
# a synchronizer wrapper's scope holds only its stages: stage1, then stage2 (or its output q)
# in sync_cell, and stage1, stage2, retime1, retime2 in reset_sync
set ::wrapper_stages {stage1 stage2 q retime1 retime2}
set ::wrapper_scopes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> scope]} {
    dict set ::wrapper_scopes $scope 1
  }
}

proc synchronizer_stage {name} {
  global wrapper_scopes wrapper_stages
  if {![regexp {^(.*)\.([A-Za-z0-9_]+)(\\?\[[0-9]+\\?\])?\$} $name -> scope register]} {
    return 0
  }
  return [expr {[dict exists $wrapper_scopes $scope] && $register in $wrapper_stages}]
}

# Every functional flop becomes an SDFH, which has QN only like DFFHQN. Synchronizer stages
# stay plain, so that no chain passes through a first stage. SI stays open until the chains
# are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master -> size flavour]} {
    continue
  }
  if {[synchronizer_stage [$inst getName]]} {
    incr kept
    continue
  }
  # SDFH has more pins than DFFHQN, so the flop is made anew under its own name
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master scan_$swapped]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::info FLW 903 "scan: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
