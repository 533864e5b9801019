# The kit update's post-route passes: the post-route ECO stage (flow/eco.tcl) on the routed ECO,
# with repair_timing kept from removing buffers.
# Removing a buffer joins its two nets' global routes (GlobalRouter::mergeNetsRouting, called back
# when the database merges the nets). On the routes that this database's guides give, joining them
# stopped the pass with GRT-0703 ("No segment was found in the routing that connects to the pin
# position") in trial kit-5, also after a fresh global route. Every other repair move stays.
# KIT_SETUP_MARGIN, where set, replaces the stage's setup margin (ps): in trial kit-6 the first
# pass estimated +6.0 ps of setup at SS and its extraction after routing gave -22.0 ps, so a
# later pass aims above that gap.
rename repair_timing ::kit_post_repair_timing
proc repair_timing {args} {
    if {[info exists ::env(KIT_SETUP_MARGIN)]} {
        set at [lsearch -exact $args -setup_margin]
        if {$at >= 0} {
            lset args [expr {$at + 1}] $::env(KIT_SETUP_MARGIN)
        }
    }
    ::kit_post_repair_timing -skip_buffer_removal {*}$args
}
source flow/eco.tcl
