# Hold margin for the repair after global routing. On lane-route-1, extraction left 161 scan
# links under 0 ps at FF and 1,069 under 2 ps, and the ECO's buffers for them took half of the
# block's wiring with them. Buffered here, they are routed with everything else.
export ROUTE_HOLD_SLACK_MARGIN = 3
