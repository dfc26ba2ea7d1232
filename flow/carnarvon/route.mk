# the top's clock nets are routed on M5 and above, as the tree was built for
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/carnarvon/route_pre.tcl
export CLOCK_ROUTING_LAYERS = M5-M7
