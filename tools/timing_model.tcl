# The router's timer takes the inputs of a gate that carry one signal as switching together,
# where sign-off times them one by one. The Liberty views of release 1.0 kept up to 14 ps of
# that on the arcs through such gates, so the views are written with inputs timed one by one.
set_joint_inputs 0
