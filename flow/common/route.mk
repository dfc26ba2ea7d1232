# global routing
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_pre.tcl
export ROUTE_HOLD_SLACK_MARGIN = 0
