# Timing views in the router

# Time the inputs of a gate that share a net one by one
# The router lets such inputs switch together by default, which shortens
# early arcs (an AO331 with A1 and B1 on one net lost 14 ps at SS). Sign-off
# times each input alone, and the views must agree with it.
set_joint_inputs 0

source $::env(VIEW_SCRIPT)
