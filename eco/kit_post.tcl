# The kit update's second post-route pass: the post-route ECO stage (flow/eco.tcl) on the routed
# ECO, with repair_timing kept from removing buffers.
# Removing a buffer joins its two nets' global routes (GlobalRouter::mergeNetsRouting, called back
# when the database merges the nets). On the routes that this database's guides give, joining them
# stopped the pass with GRT-0703 ("No segment was found in the routing that connects to the pin
# position") in trial kit-5, also after a fresh global route. Every other repair move stays.
rename repair_timing ::kit_post_repair_timing
proc repair_timing {args} {
    ::kit_post_repair_timing -skip_buffer_removal {*}$args
}
source flow/eco.tcl
