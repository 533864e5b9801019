# gated branches against the free registers
# The tree builder hangs each clock gate on a tree of its own and pads the gated branches and the
# free registers towards the slowest branch, so a branch can end up 80 ps either side of its
# clock's free registers. Each round measures every branch's mean arrival at the slow corner. An
# early branch gets a BUFx2 ahead of its gate while it is early by half a buffer's delay or more.
# Up to balance_share early gates on one net within balance_span um of each other share that
# buffer, because one BUFx2 driving seven gates over 26 um gave a gate 82 ps of slew at TT. A late
# branch has its gate's clock pin moved one level up, onto the net ahead of its driving buffer,
# while it is late by more than half of that buffer's stage. The move is made only where that net,
# gate included, spans at most balance_reach um, and it is taken back if the pin then sees more
# than balance_slew ps at the slow corner, because a gate on a trunk gets a slow edge.

source flow/clock_groups.tcl

set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 16.0
set balance_span 10.0
set balance_share 3
set balance_reach 40.0
set balance_slew 40.0

proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name] || [string match INV* $name]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc slow_arrival {pin} {
    set times [dict values [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]]
    if {![llength $times]} {
        return ""
    }
    return [sta::time_sta_ui [dict get [lindex $times 0] slow]]
}

# the tree buffer that drives a gate's clock pin, other than a balance buffer
proc gate_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]] && ![string match clock_balance_* [$driver getName]]} {
                return $driver
            }
        }
    }
    return ""
}

# the gate's clock pin onto the net ahead of its driver, if that net with the gate stays within reach
proc advance_gate {inst driver reach} {
    set clock_pin [$inst findITerm CLK]
    set upper [[$driver findITerm A] getNet]
    if {[half_perimeter [concat [$upper getITerms] [list $clock_pin]]] > $reach} {
        return 0
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    return 1
}

proc slow_slew {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set worst 0.0
    foreach rf {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $rf [list [sta::find_scene slow]] max 0 3])}]
    }
    return $worst
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] [gated_registers $inst]
    }
}

set inserted 0
set moved 0
set refused {}
for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement

    # slow-corner arrival at each register's clock pin, and its clock
    set arrival {}
    set clock_of {}
    foreach clock {clk_core clk_dec clk_reg} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            dict set arrival $inst [sta::time_sta_ui [dict get $corners slow]]
            dict set clock_of $inst $clock
        }
    }

    set under_gate {}
    dict for {gate registers} $gates {
        foreach register $registers {
            dict set under_gate $register 1
        }
    }
    set free {}
    dict for {inst time} $arrival {
        if {![dict exists $under_gate $inst]} {
            dict lappend free [dict get $clock_of $inst] $time
        }
    }

    set early {}
    set late {}
    dict for {gate registers} $gates {
        set times {}
        set clock ""
        foreach register $registers {
            if {[dict exists $arrival $register]} {
                lappend times [dict get $arrival $register]
                set clock [dict get $clock_of $register]
            }
        }
        if {![llength $times] || ![dict exists $free $clock]} continue
        set deficit [expr {[mean [dict get $free $clock]] - [mean $times]}]
        set inst [$block findInst $gate]
        if {$deficit < 0} {
            lappend late [list $inst [expr {-$deficit}]]
            continue
        }
        if {$deficit >= $balance_step / 2} {
            dict lappend early [[[$inst findITerm CLK] getNet] getName] [$inst findITerm CLK]
        }
    }

    # early gates on one net and within balance_span um of each other share a buffer
    set shared 0
    set groups {}
    dict for {net pins} $early {
        foreach group [sink_groups $pins $balance_span 1] {
            for {set first 0} {$first < [llength $group]} {incr first $balance_share} {
                lappend groups [lrange $group $first [expr {$first + $balance_share - 1}]]
            }
        }
    }
    foreach group $groups {
        set loads {}
        foreach pin $group {
            lappend loads [[sta::find_instance [[$pin getInst] getName]] find_pin CLK]
        }
        lassign [group_centre $group] x y
        set name clock_balance_$inserted
        insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects [lindex $loads 0]] \
            -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name $name -net_name ${name}_net
        incr inserted
        incr shared [llength $group]
    }

    # late branches, each with its driver's stage measured before any gate moves
    set moves {}
    foreach item $late {
        lassign $item inst lateness
        set driver [gate_driver $inst]
        if {$driver eq ""} continue
        set stage [expr {[slow_arrival "[$inst getName]/CLK"] - [slow_arrival "[$driver getName]/A"]}]
        if {$lateness > $stage / 2} {
            lappend moves [list $inst $driver]
        }
    }
    set trials {}
    foreach move $moves {
        lassign $move inst driver
        if {[dict exists $refused [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {[advance_gate $inst $driver $balance_reach]} {
            lappend trials [list $inst $net $driver]
        }
    }

    # A move that leaves the gate's clock pin over balance_slew at the slow corner is taken back.
    # A buffer left without loads goes.
    estimate_parasitics -placement
    set advanced 0
    set vacated {}
    foreach trial $trials {
        lassign $trial inst net driver
        if {[slow_slew "[$inst getName]/CLK"] > $balance_slew} {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $net
            dict set refused [$inst getName] 1
            continue
        }
        incr advanced
        incr moved
        dict set vacated [$net getName] [$driver getName]
    }
    dict for {net driver} $vacated {
        set net [$block findNet $net]
        if {$net ne "NULL" && [$net getITermCount] == 1} {
            odb::dbInst_destroy [$block findInst $driver]
            odb::dbNet_destroy $net
        }
    }
    puts "clock balance, round $round: $shared gated branches early, $advanced late ones moved up"
    if {!$shared && !$advanced} break
}
puts "clock balance: $inserted buffers ahead of clock gates, $moved gate moves up the tree"
