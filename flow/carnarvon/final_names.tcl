# Nets that bear a port's name without carrying that port get a name of their own.
#
# The scan output buffers (flow/common/scan_port_buffer.tcl) move each scan_out port onto a
# new net and leave the chain's last flop on the port's old net, named scan_out[N], where the
# flop's functional loads and repair buffers stay too. In the database the two nets are
# distinct, but write_verilog writes the old net's name as the port's bit, so the netlist
# joined the flop's loads to the port and gave scan_out[16] to scan_out[21] two drivers:
# sign-off's structure check failed on them, its crossing search found a path from the chain's
# end (ck_ring) into u_ring_param_crossing.ring_params (ck_core) through the merged net, and
# the parasitics of 12 nets were only partly annotated (carnarvon-route-4). Renaming the old
# net changes no connection.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net ne "NULL" && [$port_net getId] == [$net getId]} {
    continue
  }
  # scan_out[21] becomes scan_out_internal_21
  if {![regsub {^(.*)\[(\d+)\]$} $name {\1_internal_\2} new]} {
    set new ${name}_internal
  }
  if {[$block findNet $new] ne "NULL"} {
    utl::error FLW 962 "cannot rename net $name: a net $new exists"
  }
  $net rename $new
  utl::info FLW 960 "net $name renamed $new: port $name is on net [expr {$port_net eq "NULL" ? "none" : [$port_net getName]}]"
  incr renamed
}
utl::info FLW 961 "$renamed nets renamed that bore a port's name without carrying the port"
