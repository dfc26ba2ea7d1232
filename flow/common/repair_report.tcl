# buffers added by the placer and the repairs take their supplies
global_connect

# slow-corner timing after detailed placement and timing repair
puts "detailed placement and repair timing (setup at the slow corner, hold at the fast one)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
