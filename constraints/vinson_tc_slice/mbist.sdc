# MBIST runs at the core clock with the ports of functional operation, and the collar select is timed in
# both modes, so the two modes share their constraints
source constraints/vinson_tc_slice/func.sdc
