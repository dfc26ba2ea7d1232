source $::env(PROJECT_ROOT)/flow/common/route_pre.tcl

# The tree was built and placed in time with M5's resistance, but global routing put most
# of the clock wire on M2 to M4. A scan link with 15 ps of hold at FF on placement parasitics
# then missed by 154 ps on the global routes' parasitics.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
