proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2.0}]

# phy side on the south edge, rck in the middle, read bits west and write bits east
set phy_read [concat [bus_bits phy_rd_data*] [bus_bits phy_rd_dbi_n*] [bus_bits phy_rd_valid]]
set phy_write [concat [bus_bits phy_wr_en*] [bus_bits phy_wr_data*] [bus_bits phy_wr_dbi_n*]]
set_io_pin_constraint -pin_names $phy_read -region bottom:1-[expr {$middle - 2}] -group -order
set_io_pin_constraint -pin_names rck -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names $phy_write -region bottom:[expr {$middle + 2}]-[expr {$width - 1}] -group -order

# core side on the north edge, ck_core in the middle, read return west and write-back east
set core_read [concat [bus_bits core_rd_data*] [bus_bits core_rd_valid] [bus_bits core_rd_error] \
  [bus_bits core_train_arrival*] [bus_bits core_rd_issue] [bus_bits core_rd_flush] [bus_bits core_cfg_rd*]]
set core_write [concat [bus_bits core_wb_*] [bus_bits core_wr_*] [bus_bits core_cfg_wr*] \
  [bus_bits core_rst_n] [bus_bits scan_*]]
set_io_pin_constraint -pin_names $core_read -region top:1-[expr {$middle - 2}] -group -order
set_io_pin_constraint -pin_names ck_core -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names $core_write -region top:[expr {$middle + 2}]-[expr {$width - 1}] -group -order

# the pins themselves are placed after global placement, within these regions
