# Pin access crowds M2 and M3 while M4 to M6 stay nearly empty, and detailed routing then
# spends most of its time there. Less of M2 and M3 for global routes moves the longer nets up.
set top $::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$top 0.15

# hold margin for the repair after global routing
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
