# Detailed routing of the top. Its first pass took 108 minutes on eight threads and left
# 29,863 violations (carnarvon-route-2), about eight hours in all at the lane's pass ratios,
# longer than a working session. The router therefore writes the database after each pass
# (flow/carnarvon/droute_pre.tcl), so that a run cut short keeps its last finished pass, and
# the stage runs on 14 threads (scripts/flow_stage.sh).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/carnarvon/droute_pre.tcl

