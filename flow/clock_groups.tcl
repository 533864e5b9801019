# registers of one clock net in groups of at most span um in either direction, by median splits
proc sink_groups {sinks span min_sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {($width <= $span && $height <= $span) || [llength $sinks] < 2 * $min_sinks} {
        return [list $sinks]
    }

    # split at the median across the longer side
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach sink $sinks {
        set point [$sink getAvgXY]
        lappend keyed [list [lindex $point $axis] [[$sink getInst] getName] $sink]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span $min_sinks] \
        [sink_groups [lrange $sorted $half end] $span $min_sinks]]
}

proc group_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# half-perimeter of the pins' bounding box in um
proc half_perimeter {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
