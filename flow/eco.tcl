# ECO stage: none is defined for this block yet
error "flow/eco.tcl: no ECO is defined; write the change as its own script on the routed database"
