set_thread_count $::env(THREADS)
set build $::env(BUILD)
read_db $build/3_place.odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# slow and fast corners, repaired together
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_sdc constraints/func.sdc
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4 up, so M5's 19 ohm/um is nearer.
set_wire_rc -clock -layer M5

proc report_slack {stage} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "timing %s, %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner $setup $tns $hold]
    }
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of their registers.
# Each SRAM has its own clock gate beside its clock pin: the gate's clock pin comes off the clock
# before the tree and goes onto the tree afterwards, one gate delay ahead of the register leaves.
# A macro without a gate has its own clock pin taken off and put on a register leaf.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate ne ""} {
            set pin [$gate findITerm CLK]
        }
        dict set srams $pin [[$pin getNet] getName]
        $pin disconnect
    }
}

# clock trees
# With two corners loaded the tree builder finds no master for its dummy loads, so it balances without them.
# The gates' tree is built in clusters of 10 gates within 50 um. The builder's own choice, 4 gates
# within 172 um, gave clk_core leaf nets of 136 um ahead of the gates with 120 ps of slew at SS.
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -macro_clustering_size 10 -macro_clustering_max_diameter 50
puts "clock tree: [expr {[clock seconds] - $start}] s"

# leaves: nets reached from a clock port through tree buffers only, with a register on them
proc clock_leaves {root} {
    set leaves {}
    set nets [list [[ord::get_db_block] findNet $root]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# the leaf's parent: the net ahead of the leaf's driving buffer, or the leaf itself at the root
proc parent_net {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return $leaf
}

# A gate goes on the parent of a leaf, nearest driver first, where that driver is within 60 um and
# the gate's clock pin then sees at most 50 ps at the slow corner, and on the nearest leaf otherwise.
# A parent driven from further off is a trunk, whose far end would give the gate a slow edge.
set reach [expr {60.0 * [$block getDbUnitsPerMicron]}]
dict for {pin root} $srams {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest NULL
    set best 1e12
    set parents {}
    foreach leaf [clock_leaves $root] {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
        set upper [parent_net $leaf]
        set driver [driver_location $upper]
        if {$upper eq $leaf || [llength $driver] != 2} continue
        lassign $driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance <= $reach} {
            dict set parents [$upper getName] $distance
        }
    }
    set inst [$pin getInst]
    set placed 0
    if {![[$inst getMaster] isBlock]} {
        foreach {name distance} [lsort -real -stride 2 -index 1 $parents] {
            $pin connect [$block findNet $name]
            estimate_parasitics -placement
            set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
            set slew [expr {max([$vertex slew_scenes_string rise [list [sta::find_scene slow]] max 0 3],
                                [$vertex slew_scenes_string fall [list [sta::find_scene slow]] max 0 3])}]
            if {$slew <= 50.0} {
                set placed 1
                puts [format "clock: %s/CLK on %s, %.1f um from its driver, %.1f ps of slew" [$inst getName] $name \
                    [expr {$distance / 1000.0}] $slew]
                break
            }
            $pin disconnect
        }
    }
    if {!$placed} {
        $pin connect $nearest
        puts [format "clock: %s/%s on %s, %.1f um from its driver" [$inst getName] [[$pin getMTerm] getName] \
            [$nearest getName] [expr {$best / 1000.0}]]
    }
}

detailed_placement

# gates far from their branch's first buffer
# A gate sits among its own registers, and where no site is free there the legalizer puts the
# branch's first buffer about 19 um away. An ICGx1 driving that wire gives the buffer about 58 ps
# of slew at SS and 42 ps of delay, so such a gate goes one size up. The tree is legalized first,
# so that the leaves and the balance see the buffers where they stay.
set icg2 [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
    set output [$inst findITerm GCLK]
    lassign [$output getAvgXY] found x y
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > 5.0 * [$block getDbUnitsPerMicron]} {
            $inst swapMaster $icg2
            incr upsized
            break
        }
    }
}
puts "clock gates: $upsized ICGx1 to ICGx2, their first buffer over 5 um away"

source flow/clock_leaves.tcl

# Port delays and the gated branches' balance count from the tree's arrivals, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
source constraints/func.sdc
source flow/clock_balance.tcl

source flow/scan_reorder.tcl

detailed_placement
report_slack "clock tree, before repair"

# port delays from the balanced tree's mean arrival
source constraints/func.sdc
report_clock_skew -setup
report_clock_skew -hold
report_slack "clock tree, constraints again"

# timing repair
set start [clock seconds]
repair_timing -setup -repair_tns 100 -verbose
puts "setup repair: [expr {[clock seconds] - $start}] s"
report_slack "setup repair"

# The SRAM pins' 50 ps hold is in their Liberty. The margin covers the spread between the flow's estimate and extraction.
# The scan inputs are static in functional operation, so func.sdc drops their hold check. In shift the
# tester changes them 0 ps after the mean arrival of the clock of each chain's first flop, as func.sdc
# times them, and that flop can sit deep in a gated tree; so their hold check is put back while hold
# is repaired.
set start [clock seconds]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 5 -verbose
set_false_path -hold -from [get_ports {scan_in[*]}]
puts "hold repair: [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_cts.odb
report_slack "clock tree"
report_clock_skew -setup
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# port registers against their clock's mean arrival
proc port_registers {ports} {
    set names {}
    foreach path_end [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [[get_property $path_end endpoint] instance]]
    }
    foreach path_end [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[$start instance] ne "NULL"} {
            lappend names [get_full_name [$start instance]]
        }
    }
    set found {}
    foreach name $names {
        dict set found $name 1
    }
    return $found
}

foreach {clock ports} {clk_dec in_* clk_core eg_* clk_reg reg_*} {
    lassign [::clock_arrival::measure $clock] name pins means
    set names [port_registers $ports]
    dict for {corner mean} $means {
        set worst 0.0
        set worst_pin ""
        set arrivals {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            lappend arrivals [dict get $corners $corner]
            if {![dict exists $names [get_full_name [$pin instance]]]} continue
            set off [expr {abs([dict get $corners $corner] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_pin [get_full_name $pin]
            }
        }
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "clock %s, %s: mean arrival %.1f ps, skew %.1f ps; %d port registers, farthest %.1f ps from the mean (%s)" \
            $clock $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $skew] [dict size $names] [sta::time_sta_ui $worst] $worst_pin]
    }
}

# threshold voltage share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "slvt: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_design_area
