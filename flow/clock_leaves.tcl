# long leaves
# The tree builder closes a gated branch's leaves by sink count alone, so a leaf can run 70 um
# among its registers, and its driver can sit 25 um away from them. A leaf over clock_leaf_limit um
# is split into groups no wider than clock_leaf_span um. Where a buffer drives the leaf, the other
# groups get buffers of their own off that buffer's input, so the leaf keeps its depth and its
# arrival, and the buffer moves to its own group's centre. It moves there too when it sits more
# than clock_leaf_offset um from its registers' centre. Only a gate that drives its registers
# directly gets one buffer per group below it.

source flow/clock_groups.tcl

set clock_leaf_limit 40.0
set clock_leaf_span 20.0
set clock_leaf_offset 10.0
set clock_leaf_buffer BUFx12_ASAP7_75t_L

# a buffer beside the leaf driver, off the same input, for a group of its registers
proc leaf_sibling {driver group name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    lassign [group_centre $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach sink $group {
        $sink disconnect
        $sink connect $net
    }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {!([string match clkbuf_* [$inst getName]] || [string match ICG* $name])} continue
    set output [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set sinks {}
    set registers 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
            set registers 0
        }
        lappend sinks $iterm
    }
    if {!$registers || [llength $sinks] < 2} continue
    lassign [group_centre $sinks] x y
    lassign [[$inst findITerm $output] getAvgXY] found driver_x driver_y
    set offset [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {[half_perimeter [concat $sinks [$inst findITerm $output]]] > $clock_leaf_limit
            || ($output eq "Y" && $offset > $clock_leaf_offset)} {
        lappend leaves [list $inst $net $sinks]
    }
}

set added 0
set split 0
foreach leaf $leaves {
    lassign $leaf driver net sinks
    set groups [sink_groups $sinks $clock_leaf_span 1]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        foreach group $groups {
            set pins {}
            foreach sink $group {
                lappend pins [[sta::find_instance [[$sink getInst] getName]] find_pin [[$sink getMTerm] getName]]
            }
            lassign [group_centre $group] x y
            set name clock_leaf_$added
            insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
            incr added
        }
        continue
    }

    # the driver keeps the largest group and moves to its centre
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    lassign [group_centre [lindex $groups 0]] x y
    $driver setLocation $x $y
    foreach group [lrange $groups 1 end] {
        leaf_sibling $driver $group clock_leaf_$added
        incr added
    }
    incr split
}
puts "clock leaves: [llength $leaves] leaves over $clock_leaf_limit um or $clock_leaf_offset um off, $split split or moved, $added buffers"
