# The hardened lane enters as a black box. Its parameters keep their RTL defaults, which its
# views were built with, so they are dropped from the instances, where the timer can't read them.
setparam -unset WRITE_DEPTH -unset GROUPS t:lane

# The lane bus gives every lane its own last-stage registers, which sit at the lane. They share
# their inputs, so synthesis would merge the eight copies into one flop that drives the whole die.
setattr -set keep 1 {lane_bus*/t:$*dff*}
