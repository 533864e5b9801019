set_thread_count $::env(THREADS)
set build $::env(BUILD)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/5_route.odb"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/5_route.spef"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/5_eco.odb"}]
set stem [file rootname [file tail $output]]
file mkdir $build/reports
read_db $input
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# slow and fast corners, as at routing
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "timing %s, %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner $setup $tns $hold]
    }
}

# masters, locations and pins before the repairs
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# A master with the same outline and pin shapes (another threshold voltage, or some drives)
# leaves every wire of the instance in place.
proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}
proc same_pins {old new} {
    set key "$old $new"
    if {![info exists ::same_pins($key)]} {
        set db [ord::get_db]
        set ::same_pins($key) [expr {[pin_shapes [$db findMaster $old]] eq [pin_shapes [$db findMaster $new]]}]
    }
    return $::same_pins($key)
}

# extracted parasitics
# The SPEF comes from a session of its own (flow/report.tcl). OpenRCX rewrites every net's wire in
# tree order, and the detailed router misreads such wires (shorts and off-track shapes), which
# turned an untouched layout into about a million markers. Nothing is extracted here before routing.
# Nets without wires, and nets whose pins changed since the start, are estimated from placement.
# A repair estimates every net that it touches, threshold swaps included, and the extracted view is
# read again after it: on estimates alone a repair that promised +8.1 ps ended at -21.9 ps.
proc annotate {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
    set estimated 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getTermCount] < 2} {
            continue
        }
        set name [$net getName]
        set changed [expr {[$net getWire] eq "NULL" || ![dict exists $::pins_before $name]
            || [dict get $::pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} {
                break
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $::before [$inst getName]]} {
                set changed 1
                break
            }
            set old [lindex [dict get $::before [$inst getName]] 0]
            set changed [expr {$old ne $master && ![same_pins $old $master]}]
        }
        if {$changed} {
            est::estimate_parasitic_net [get_nets $name]
            incr estimated
        }
    }
    return $estimated
}
proc worst_slack {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
    return [expr {min($setup, $hold)}]
}
estimate_parasitics -placement
puts "eco $stem: [annotate] nets without wires, timed on placement estimates"
report_slack "$stem start, extracted"

# slew and capacitance misses against the Liberty limits, at either corner
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
puts "eco $stem start: [electrical_misses] slew and capacitance misses"

set start [clock seconds]
global_route -start_incremental

proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        set box [[sta::sta_to_db_port $pin] getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register and clock gate clock pins over the slew bar
# Sign-off holds register clock pins to 55 ps at TT, and make clock-skew the gates' pins. A pin whose
# driver stands far away is bound by its wire, whose slew at SS is close to that at TT: in run
# rel11-b a BUFx12 25 um from its nine registers gave 69.6 ps at SS and 64.7 ps at TT, and in run
# rel11-d an SRAM gate at the far end of a 60 um leaf-parent net gave 72.3 ps at TT. Register pins
# over 50 ps at SS and gate pins over 52 ps go behind a new buffer, before the repairs, which then
# see the new clock arrivals. Macro clock pins stay out, since each has its own gate beside it.
# The slews are those of the last timing update.
# A clock gate's pin has its own trigger, because each split puts a buffer's delay in front of
# its gate: on rel11-d the splits of 18 gate pins over 50 ps at SS made the latest branches, and
# only one of those pins was over the 55 ps bar at TT. A wire-bound gate pin reads up to 0.93 of
# its SS slew at TT, and the kit update, which keeps the tree, raised gate pins by up to 11.5% at
# TT on rel11-d, so 52 ps at SS keeps a gate under 55 ps at TT after the update.
proc clock_pin_slews {limit gate_limit} {
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/CLK]
        set slew [get_property $pin slew_max]
        if {$slew > [expr {[string match ICG* [$master getName]] ? $gate_limit : $limit}]} {
            dict lappend over [[$iterm getNet] getName] [list $pin $slew]
        }
    }
    return $over
}
set clock_slew_limit 50.0
set clock_gate_slew_limit 52.0
set clock_split 0
set clock_over [clock_pin_slews $clock_slew_limit $clock_gate_slew_limit]

# The kit update's sign-off compares the clock tree with the frozen one, so there it stays.
if {[info exists ::env(ECO_KEEP_CLOCK_TREE)] && $::env(ECO_KEEP_CLOCK_TREE) eq "1"} {
    puts "eco $stem: [dict size $clock_over] clock nets with register clock pins over $clock_slew_limit ps or gate clock pins over $clock_gate_slew_limit ps at SS, tree kept"
    set clock_over {}
}
# Pins far apart get a buffer each: one buffer midway between two SRAM gates 39 um apart would
# leave both on long wires. A group is every pin within 15 um of its first, in order of x.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {net_name pins} $clock_over {
    set placed {}
    foreach pin $pins {
        lassign [pin_xy [lindex $pin 0]] x y
        lappend placed [list {*}$pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set placed [lsort -real -index 2 $placed]
    while {[llength $placed]} {
        lassign [lindex $placed 0] seed_pin seed_slew seed_x seed_y
        set group {}
        set rest {}
        foreach pin $placed {
            lassign $pin load slew x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 15.0} {
                lappend group $pin
            } else {
                lappend rest $pin
            }
        }
        set placed $rest
        set loads [lmap pin $group {lindex $pin 0}]
        set worst [tcl::mathfunc::max {*}[lmap pin $group {lindex $pin 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 3}]] / [llength $group]}]
        # Behind a delay or balance buffer of the tree stage, the new buffer takes that buffer's
        # input and its place in the branch, so that the branch keeps its depth: on rel11-d three
        # splits behind delaybuf_4 made the latest two groups of branches, about 38 ps late. It
        # stands midway between the bypassed buffer and the pins, to keep the new branch of the
        # buffer's input net short.
        set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        set from $net_name
        set driver [$net getFirstOutput]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        # (a buffer left without loads would stay in the tree, so its net must keep one)
        if {$driver ne "NULL" && [regexp {^(delaybuf_|clock_balance_)} [[$driver getInst] getName]]
                && [string match BUF* [[[$driver getInst] getMaster] getName]] && $sinks > [llength $loads]} {
            set input [[$driver getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set upper [$input getNet]
                set bypassed [[$driver getInst] getBBox]
                set x [expr {($x + ([$bypassed xMin] + [$bypassed xMax]) / 2.0 / $dbu) / 2}]
                set y [expr {($y + ([$bypassed yMin] + [$bypassed yMax]) / 2.0 / $dbu) / 2}]
                set from "[$upper getName] (ahead of [[$driver getInst] getName])"
            }
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
            -location [list $x $y] -buffer_name eco_clock_$clock_split -net_name eco_clock_net_$clock_split
        # the new buffer's input moves ahead of the bypassed one
        if {$from ne $net_name} {
            set buffer_input [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
            set buffer_input [$buffer_input findITerm A]
            $buffer_input disconnect
            $buffer_input connect $upper
        }
        puts [format "eco %s: clock net %s, %d clock pins up to %.1f ps at SS behind eco_clock_%d at (%.1f, %.1f) um on %s" \
            $stem $net_name [llength $loads] $worst $clock_split $x $y $from]
        incr clock_split
    }
}
if {$clock_split} {
    puts "eco $stem: [annotate] nets estimated after $clock_split clock leaf splits"
    report_slack "$stem after clock leaf splits, extracted where unchanged"
    set left [clock_pin_slews $clock_slew_limit $clock_gate_slew_limit]
    puts "eco $stem: [dict size $left] clock nets with register clock pins over $clock_slew_limit ps or gate clock pins over $clock_gate_slew_limit ps at SS left"
}

# repairs, until timing and the electrical limits are met or a round gains nothing
# Run route-6 ended routing with 8 pins up to 14 ps over the 320 ps slew limit at SS and 9 pins
# 1 ps over at FF, with every slack met, so a round also starts on slew and capacitance misses.
# The margins are those of the global-route repair (flow/route.tcl).
# A pass with a raised setup margin (eco/kit_post.tcl) also repeats its rounds until the setup
# slack with unchanged nets extracted reaches 10 ps: the kit update's third pass on release 1.1's
# frozen database estimated +25.3 ps, read +1.4 ps with unchanged nets extracted, stopped, and
# gave -2.5 ps once routed.
set setup_target [expr {[info exists ::env(KIT_SETUP_MARGIN)] ? 10.0 : 0.0}]
set slack [worst_slack]
set misses [electrical_misses]
proc setup_slack {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}
for {set round 1} {$round <= 3 && ($slack < 0 || [setup_slack] < $setup_target || $misses > 0)} {incr round} {
    repair_design -slew_margin 20 -cap_margin 10
    # Removing a buffer joins its two nets' global routes, which on a routed database's guides
    # stopped the kit update's passes with GRT-0703 (trial kit-5, and its first pass on release
    # 1.1's frozen database), so buffers stay.
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
    # the scan inputs' hold as in shift (see flow/cts.tcl)
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    repair_timing -hold -hold_margin 5 -verbose
    set_false_path -hold -from [get_ports {scan_in[*]}]
    report_slack "$stem round $round, estimated"
    puts "eco $stem round $round: [annotate] nets estimated"
    report_slack "$stem round $round, extracted where unchanged"
    set now [electrical_misses]
    puts "eco $stem round $round: $now slew and capacitance misses"
    if {[worst_slack] <= $slack && $now >= $misses} {
        break
    }
    set slack [expr {max($slack, [worst_slack])}]
    set misses [expr {min($misses, $now)}]
}

# Pins still over the slew limit on the extracted parasitics: repair_design judges a net by its
# own estimate, and the scan-enable net of route-6's parser stage FIFO (85 loads behind the
# scan_en port's BUFx16f) stayed 1 ps over at FF. The loads of such a net that lie farther from the
# driver than its median load go behind a new buffer placed at their centre.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}
set split 0
set split_nets {}
foreach name [slew_violators] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    dict set split_nets [get_full_name [get_nets -of_objects $pin]] $name
}
dict for {net_name name} $split_nets {
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        puts "eco $stem: slew miss at $name on net $net_name with no single driving pin, left"
        continue
    }
    lassign [pin_xy $driver] dx dy
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lassign [pin_xy $load] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    if {[llength $far] < 2} {
        puts "eco $stem: slew miss at $name on net $net_name of [llength $loads] loads, left"
        continue
    }
    set sx 0
    set sy 0
    foreach load $far {
        set sx [expr {$sx + [lindex $load 2]}]
        set sy [expr {$sy + [lindex $load 3]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {double($sx) / [llength $far] / $dbu}]
    set y [expr {double($sy) / [llength $far] / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -load_pins [lmap load $far {lindex $load 1}] \
        -location [list $x $y] -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    puts [format "eco %s: net %s split, %d of %d loads behind eco_slew_%d at (%.1f, %.1f) um" \
        $stem $net_name [llength $far] [llength $loads] $split $x $y]
    incr split
}
if {$split} {
    puts "eco $stem: [annotate] nets estimated after $split splits"
    report_slack "$stem after splits, extracted where unchanged"
    puts "eco $stem after splits: [electrical_misses] slew and capacitance misses"
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set swapped 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        incr added
        dict set moved $name 1
        continue
    }
    lassign [dict get $before $name] old_master location orient
    set same_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
    if {$old_master ne $master} {
        if {$same_place && [same_pins $old_master $master]} {
            incr swapped
            continue
        }
        incr resized
        dict set moved $name 1
    } elseif {!$same_place} {
        dict set moved $name 1
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

# nets with new, removed, resized or moved pins lose their wires
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$dirty} {
            break
        }
        set dirty [dict exists $moved [[$iterm getInst] getName]]
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
puts [format "eco %s: %d cells added, %d resized, %d swaps in place, %d removed, %d moved, %d nets to route again" \
    $stem $added $resized $swapped $removed [expr {[dict size $moved] - $added - $resized}] [llength $rerouted]]
set file [open $build/reports/${stem}_nets.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file

# The incremental global route destroys the detailed wires of every net that it was told of, in-place
# swaps too. The wires that stay valid are detached while it runs.
set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        $wire detach
        lappend held $net $wire
    }
}
set report $build/reports/${stem}_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
# Nets that keep their wires keep the guides of the frozen global route too. Where flow/eco_route.tcl
# holds them as special wiring it takes the guides off while they are held, and a net named in a
# marker is released in the next try and may be moved within them. Where much of the die is routed
# again (over 5% of the nets) they stay ordinary: the kit update's trials cleared their guides, and
# both stopped in the second pass with DRT-1231 (a pin without access point) on SE and SI pins of
# replaced scan flops. Nets with wires but no guides are the likely cause; a trial with the guides
# kept has not run yet.
foreach {net wire} $held {
    $wire attach $net
}
if {[file exists $report]} {
    error "eco $stem: the incremental global route overflows, see $report"
}
puts "eco $stem repairs and global route: [expr {[clock seconds] - $start}] s"

# Pin access is found here, while every net is still ordinary: the router stops on a special net's
# pin when it stores access points. It keeps its view of the nets for the rest of a session, so the
# route runs in a session of its own.
set start [clock seconds]
pin_access
puts "eco $stem pin access: [expr {[clock seconds] - $start}] s"
write_db $build/${stem}_repair.odb
