# The kit update's later post-route passes and the frozen flow's second: the post-route ECO stage
# (flow/eco.tcl) on a routed database that a pass has already repaired.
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
    ::kit_post_repair_timing {*}$args
}
source flow/eco.tcl
