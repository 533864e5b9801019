set failures 0

proc check {name body} {
    global failures
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: $result"
        incr failures
    } else {
        puts "PASS $name: $result"
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc level_of {inst level} {
    return [expr {$level in [split [$inst getName] ./]}]
}

# the floorplan stage's own database, for the utilization it was sized at
if {[info exists ::env(FLOORPLAN_DB)]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set dbu [$floorplan_block getDbUnitsPerMicron]
    set floorplan_area 0.0
    set macro_area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set floorplan_area [expr {$floorplan_area + $area}]
        }
    }
    set box [$floorplan_block getCoreArea]
    set floorplan_core [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    odb::dbDatabase_destroy $floorplan_db
}

set kit $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
        read_lef $kit/lef/$ram.lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(PLACED_DB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

check utilization {
    if {![info exists floorplan_core]} {
        error "no floorplan database"
    }
    set percent [expr {100.0 * ($floorplan_area + $macro_area) / $floorplan_core}]
    if {abs($percent - 56.0) > 1.0} {
        error [format "%.2f%% at floorplan, 56%% +-1 wanted" $percent]
    }
    format "%.2f%% at floorplan (cells %.0f um2, macros %.0f um2, core %.0f um2)" $percent $floorplan_area $macro_area $floorplan_core
}

check outline {
    set width [um [$core dx]]
    set height [um [$core dy]]
    set aspect [expr {$width / $height}]
    if {abs($aspect - 1.6) > 0.01} {
        error [format "aspect %.3f, 1.6 wanted" $aspect]
    }
    set sites [expr {$width / 0.054}]
    set rows [expr {$height / 0.27}]
    if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
        error [format "core %.3f x %.3f um is off the 0.054 x 0.27 um grid" $width $height]
    }
    format "core %.3f x %.3f um, aspect %.3f, long edges north and south" $width $height $aspect
}

# the macro row, west to east, with its orientations
set row {
    u_tag   fakeram7_64x256 MY
    u_state fakeram_256x128 R0
    u_bank0 fakeram_256x128 MY
    u_bank1 fakeram_256x128 R0
    u_bank2 fakeram_256x128 MY
    u_bank3 fakeram_256x128 R0
    u_link  fakeram7_256x32 MY
    u_key   fakeram_256x128 R0
}
set macros {}
foreach {level master orient} $row {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [level_of $inst $level]} {
            dict set macros $level $inst
        }
    }
}

check macros {
    if {[dict size $macros] != 8} {
        error "found [dict size $macros] of the 8 macros"
    }
    set previous_x -1
    foreach {level master orient} $row {
        set inst [dict get $macros $level]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            error "$level is [$inst getOrient], only R0 and MY are allowed"
        }
        if {[$inst getOrient] ne $orient} {
            error "$level is [$inst getOrient], $orient faces its channel"
        }
        if {[$box xMin] <= $previous_x} {
            error "$level is out of the west-to-east order"
        }
        if {[$box yMin] != [$core yMin]} {
            error "$level is not flush with the south core edge"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$level is outside the core"
        }
        if {![$inst isFixed]} {
            error "$level is not fixed"
        }
        set previous_x [$box xMax]
    }
    set gaps {}
    set levels [dict keys $macros]
    for {set i 1} {$i < 8} {incr i} {
        set west [[dict get $macros [lindex $levels [expr {$i - 1}]]] getBBox]
        set east [[dict get $macros [lindex $levels $i]] getBBox]
        lappend gaps [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
    }
    foreach i {0 2 4 6} {
        if {[lindex $gaps $i] < 8.0 || [lindex $gaps $i] > 12.0} {
            error "channel [expr {$i / 2}] is [lindex $gaps $i] um, about 10 wanted"
        }
    }
    foreach i {1 3 5} {
        if {[lindex $gaps $i] < 2.0} {
            error "pairs are [lindex $gaps $i] um apart, 2 wanted"
        }
    }
    format "8 in order, R0/MY facing their channels, flush south; gaps %s um" [join $gaps " "]
}

check keep-outs {
    set halos 0
    dict for {level inst} $macros {
        if {[$inst getHalo] eq "NULL"} {
            error "$level has no halo"
        }
        incr halos
    }
    foreach rowobj [$block getRows] {
        set box [$rowobj getBBox]
        dict for {level inst} $macros {
            set macro_box [$inst getBBox]
            if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
                error "row [$rowobj getName] runs under $level"
            }
        }
    }
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        }
    }
    if {$soft < 4} {
        error "$soft soft blockages, one at each of the 4 channel mouths wanted"
    }
    format "%d macro halos, no row under a macro, %d soft blockages at channel mouths" $halos $soft
}

# port sides, as the specification gives them
set sides {
    west  {in_* clk_dec rst_dec_n}
    east  {eg_*}
    north {reg_* clk_reg rst_reg_n clk_core rst_core_n scan_* test_mode}
}

check pins {
    set counts {west 0 east 0 north 0}
    set edge [expr {[$block getDbUnitsPerMicron] / 2}]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        set wanted ""
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set wanted $side
                }
            }
        }
        if {$wanted eq ""} {
            error "$name has no side in the specification"
        }
        set pins [$term getBPins]
        if {![llength $pins]} {
            error "$name is not placed"
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y <= [$die yMin] + $edge} {
            set side south
        } elseif {$y >= [$die yMax] - $edge} {
            set side north
        } elseif {$x <= [$die xMin] + $edge} {
            set side west
        } elseif {$x >= [$die xMax] - $edge} {
            set side east
        } else {
            set side inside
        }
        if {$side ne $wanted} {
            error "$name is on the $side edge, $wanted wanted"
        }
        dict incr counts $side
    }
    set clock [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set offset [um [expr {([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {abs($offset) > 2.0} {
        error [format "clk_core is %.2f um from the centre of the north edge" $offset]
    }
    format "west %d, east %d, north %d, south 0; clk_core %.2f um from the north centre" \
        [dict get $counts west] [dict get $counts east] [dict get $counts north] $offset
}

# scan chains, followed through buffers from scan_in[i] to scan_out[i]
proc next_element {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([regexp {^D[HL]Lx} $master] && $pin eq "D")} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set found [next_element [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

proc reaches_port {net port} {
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
}

proc scan_out_of {net} {
    foreach term [$net getBTerms] {
        return [$term getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set found [scan_out_of [[[$iterm getInst] findITerm Y] getNet]]
            if {[string match scan_out* $found]} {
                return $found
            }
        }
    }
    return ""
}

check chains {
    set lengths {}
    set on_chain {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL"} {
            error "no scan_in\[$chain\]"
        }
        set net [$term getNet]
        set flops 0
        while {[set element [next_element $net]] ne "NULL"} {
            set inst [$element getInst]
            if {[dict exists $on_chain $inst]} {
                error "chain $chain loops at [$inst getName]"
            }
            dict set on_chain $inst $chain
            if {[string match SDF* [[$inst getMaster] getName]]} {
                incr flops
                set net [[$inst findITerm QN] getNet]
            } else {
                set net [[$inst findITerm Q] getNet]
            }
        }
        if {[scan_out_of $net] ne "scan_out\[$chain\]"} {
            error "chain $chain does not end on scan_out\[$chain\]"
        }
        lappend lengths $flops
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
            if {![dict exists $on_chain $inst]} {
                error "[$inst getName] is on no chain"
            }
            if {![reaches_port [[$inst findITerm SE] getNet] scan_en]} {
                error "SE of [$inst getName] is not on scan_en"
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]] && ![reaches_port [[$inst findITerm SE] getNet] test_mode]} {
            error "SE of clock gate [$inst getName] is not on test_mode"
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        error "chains of $shortest to $longest flops"
    }
    format "16 chains of %d to %d flops hold all %d scan flops; scan_en on every SE, test_mode on every clock gate" $shortest $longest $scan_flops
}

# Each mode's SDC is run in an interpreter of its own, with its commands reduced to what
# names a clock or a port delay, so that the clocks come from the files as written.
proc port_delay_clocks {file} {
    set reader [interp create]
    $reader eval {
        set clock_ports {}
        set output_clocks {}
        set input_clocks {}
        proc unknown {args} {
            return ""
        }
        proc source {args} {
            return ""
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc get_ports {args} {
            return [concat {*}[lsearch -all -inline -not -glob $args -*]]
        }
        proc create_clock {args} {
            global clock_ports
            set name ""
            set ports {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                switch -- [lindex $args $i] {
                    -name { set name [lindex $args [incr i]] }
                    -period - -waveform - -comment { incr i }
                    -add {}
                    default { set ports [concat $ports [lindex $args $i]] }
                }
            }
            foreach port $ports {
                dict lappend clock_ports [expr {$name eq "" ? $port : $name}] $port
            }
        }
        proc set_output_delay {args} {
            port_delay output_clocks {*}$args
        }
        proc set_input_delay {args} {
            port_delay input_clocks {*}$args
        }
        proc port_delay {table args} {
            upvar #0 $table delays
            set clock ""
            set add 0
            set sides {max min}
            set words {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                switch -- [lindex $args $i] {
                    -clock { set clock [lindex $args [incr i]] }
                    -reference_pin { incr i }
                    -add_delay { set add 1 }
                    -max { set sides max }
                    -min { set sides min }
                    default {
                        if {![string match -* [lindex $args $i]] || [string is double [lindex $args $i]]} {
                            lappend words [lindex $args $i]
                        }
                    }
                }
            }
            foreach pattern [lindex $words end] {
                foreach side $sides {
                    if {$add && [dict exists $delays $pattern $side]} {
                        dict lappend delays $pattern $side $clock
                    } else {
                        dict set delays $pattern $side [list $clock]
                    }
                }
            }
        }
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    $reader eval $text
    set result [list [$reader eval {set clock_ports}] [$reader eval {set output_clocks}] [$reader eval {set input_clocks}]]
    interp delete $reader
    return $result
}

# clocks that an SDC gives one port, from patterns that treat brackets as bus indices
proc clocks_of_port {delay_clocks port} {
    set clocks {}
    dict for {pattern sides} $delay_clocks {
        if {$pattern ne $port && ![string match [string map {[ {\[} ] {\]}} $pattern] $port]} continue
        dict for {side names} $sides {
            lappend clocks {*}$names
        }
    }
    return [lsort -unique $clocks]
}

# a clock pin back to its port, through the tree's buffers and the clock gates
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "the clock of [$inst getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "the clock of [$inst getName] passes $master"
        }
    }
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# the element that drives a scan output, back through buffers
proc chain_end {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "no $port"
    }
    set net [$term getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The stitcher orders flops by domain, so the first chains start and end on decoder flops and the
# last ends on register-port flops. The SDCs time each scan input and output against a clock of
# their own choosing, and nothing else ties the two together.
if {[info exists ::env(SCAN_SDC)]} {
    set scan_sdc $::env(SCAN_SDC)
} else {
    set scan_sdc [lsort [glob -directory [file join [file dirname [file normalize [info script]]] .. constraints] *.sdc]]
}

check scan-domains {
    set ends {}
    set starts {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set last [chain_end "scan_out\[$chain\]"]
        if {$last eq "NULL" || [$last findITerm CLK] eq "NULL"} {
            error "scan_out\[$chain\] is not driven by a flop or a latch"
        }
        dict set ends $chain [list [$last getName] [clock_port_of $last]]
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "no scan_in\[$chain\]"
        }
        set first [next_element [$term getNet]]
        if {$first eq "NULL"} {
            error "scan_in\[$chain\] reaches no flop or latch"
        }
        dict set starts $chain [list [[$first getInst] getName] [clock_port_of [$first getInst]]]
    }
    set problems {}
    foreach file $scan_sdc {
        lassign [port_delay_clocks $file] clock_ports output_clocks input_clocks
        set name [file tail $file]
        dict for {chain end} $ends {
            lassign $end inst port
            set port_clocks [lmap clock [clocks_of_port $output_clocks "scan_out\[$chain\]"] {
                expr {[dict exists $clock_ports $clock] ? [dict get $clock_ports $clock] : "virtual $clock"}
            }]
            if {![llength $port_clocks]} {
                lappend problems "scan_out\[$chain\] has no output delay in $name"
            } elseif {$port_clocks ne [list $port]} {
                lappend problems "scan_out\[$chain\] is timed on [join $port_clocks {, }] in $name, chain $chain ends on $port ($inst)"
            }
        }
        dict for {chain start} $starts {
            lassign $start inst port
            set port_clocks [lmap clock [clocks_of_port $input_clocks "scan_in\[$chain\]"] {
                expr {[dict exists $clock_ports $clock] ? [dict get $clock_ports $clock] : "virtual $clock"}
            }]
            if {![llength $port_clocks]} {
                lappend problems "scan_in\[$chain\] has no input delay in $name"
            } elseif {$port_clocks ne [list $port]} {
                lappend problems "scan_in\[$chain\] is timed on [join $port_clocks {, }] in $name, chain $chain starts on $port ($inst)"
            }
        }
    }
    if {[llength $problems]} {
        error "[lindex $problems 0] ([llength $problems] mismatches)"
    }
    set summary {}
    foreach {side table} [list end $ends start $starts] {
        set chains_of {}
        dict for {chain element} $table {
            dict lappend chains_of [lindex $element 1] $chain
        }
        set parts {}
        dict for {port chains} $chains_of {
            set first [lindex $chains 0]
            set final [lindex $chains end]
            if {[llength $chains] > 2 && $final - $first + 1 == [llength $chains]} {
                lappend parts "chains $first to $final"
            } else {
                lappend parts "[expr {[llength $chains] > 1 ? "chains" : "chain"}] [join $chains { and }]"
            }
            lset parts end "[lindex $parts end] [expr {[llength $chains] > 1 ? $side : "${side}s"}] on $port"
        }
        lappend summary [join $parts {, }]
    }
    format "%s, as %s time their scan ports" [join $summary {; }] [join [lmap file $scan_sdc {file tail $file}] { and }]
}

check layers {
    set max_layer [$block getMaxRoutingLayer]
    if {$max_layer > 0} {
        set top [[[ord::get_db_tech] findRoutingLayer $max_layer] getName]
        if {$max_layer > 7} {
            error "signals may route up to $top"
        }
    }
    foreach net [$block getNets] {
        set special [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {!$special && $layer in {M8 M9}} {
                    error "signal net [$net getName] has a special wire on $layer"
                }
            }
        }
    }
    set mesh {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no $name net"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict incr mesh [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {![dict exists $mesh M8] || ![dict exists $mesh M9]} {
        error "no supply mesh on M8 and M9"
    }
    format "signals routable on M1 to %s, M8/M9 carry only VDD and VSS" [expr {$max_layer > 0 ? $top : "M7"}]
}

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
