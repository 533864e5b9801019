set_thread_count $::env(THREADS)
set build $::env(BUILD)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/5_eco.odb"}]
set stem [file rootname [file tail $output]]
# A retry starts from the database of the try before it (see the end of the routing below).
set try [expr {[info exists ::env(ECO_ROUTE_TRY)] ? $::env(ECO_ROUTE_TRY) : 1}]
set tries 3
read_db [expr {$try > 1 ? "$build/${stem}_try[expr {$try - 1}].odb" : "$build/${stem}_repair.odb"}]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Nets that keep their wires are held as special wiring with the same shapes, so the router treats
# them as fixed and routes the changed nets alone. As ordinary nets they cost three passes of
# 17 minutes and 24 GB over the whole die at eight threads, with 802 markers left after the first.
# The access points come from flow/eco.tcl.
proc hold_nets {def names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set file [open $def]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text $start]
    set count 0
    foreach statement [split [string range $text $start $end] ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        set first [lsearch -exact $tokens -]
        if {$first < 0} {
            continue
        }
        set name [lindex $tokens [expr {$first + 1}]]
        if {![dict exists $names $name]} {
            continue
        }
        set net [$block findNet $name]
        set rule [$net getNonDefaultRule]
        set swire [odb::dbSWire_create $net ROUTED]
        set layer ""
        set x ""
        set y ""
        set routing 0
        set n [llength $tokens]
        for {set i 0} {$i < $n} {incr i} {
            set token [lindex $tokens $i]
            if {$token eq "+"} {
                set keyword [lindex $tokens [incr i]]
                set routing [expr {$keyword in {ROUTED FIXED COVER NOSHIELD}}]
                if {$routing} {
                    set layer [$tech findLayer [lindex $tokens [incr i]]]
                    set x ""
                    set taper 0
                }
            } elseif {!$routing} {
                continue
            } elseif {$token eq "NEW"} {
                set layer [$tech findLayer [lindex $tokens [incr i]]]
                set x ""
                set taper 0
            } elseif {$token eq "TAPER"} {
                set taper 1
            } elseif {$token in {TAPERRULE STYLE MASK}} {
                incr i
            } elseif {$token eq "("} {
                set close [lsearch -exact -start $i $tokens ")"]
                lassign [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]] px py ext
                set i $close
                if {$px eq "*"} { set px $x }
                if {$py eq "*"} { set py $y }
                set width [$layer getWidth]
                if {$rule ne "NULL" && !$taper} {
                    set layer_rule [$rule getLayerRule $layer]
                    if {$layer_rule ne "NULL"} {
                        set width [$layer_rule getWidth]
                    }
                }
                if {$ext eq ""} {
                    set ext [expr {$width / 2}]
                }
                if {$x ne "" && ($px != $x || $py != $y)} {
                    hold_box $swire $layer [expr {min($x, $px)}] [expr {min($y, $py)}] \
                        [expr {max($x, $px)}] [expr {max($y, $py)}] $width $ext
                }
                set x $px
                set y $py
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
                set i [expr {$i + 6}]
                hold_rect $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
            } elseif {$token ne "VIRTUAL"} {
                set via [$tech findVia $token]
                if {$via eq "NULL"} {
                    set via [$block findVia $token]
                }
                if {$via eq "NULL"} {
                    error "hold: no via $token in net $name"
                }
                odb::dbSBox_create $swire $via $x $y NONE
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
        }
        incr count
    }
    return $count
}

# a wire segment from centre line and extension
proc hold_box {swire layer x1 y1 x2 y2 width ext} {
    set half [expr {$width / 2}]
    if {$y1 == $y2} {
        hold_rect $swire $layer [expr {$x1 - $ext}] [expr {$y1 - $half}] [expr {$x2 + $ext}] [expr {$y1 + $width - $half}]
    } else {
        hold_rect $swire $layer [expr {$x1 - $half}] [expr {$y1 - $ext}] [expr {$x1 + $width - $half}] [expr {$y2 + $ext}]
    }
}

# STRIPE boxes keep their ends; the router extends a box of type NONE by half its width.
proc hold_rect {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx >= $dy} {
        if {$dy % 2} { incr y2 }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
    } else {
        if {$dx % 2} { incr x2 }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_VERTICAL
    }
}

# nets named in the markers of the try before, which keep their wires but are not held
set released {}
if {$try > 1} {
    set file [open $build/${stem}_try[expr {$try - 1}].nets]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set released $name 1
    }
    close $file
}
set held {}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $released [$net getName]]} {
        incr rerouted
    } elseif {$wire ne "NULL"} {
        lappend held $net $wire
    } elseif {[$net getTermCount] > 1} {
        incr rerouted
    }
}

# Where much of the die is routed again (the kit update reroutes half the nets), fixed neighbours
# stood at 58 markers after seven passes, so the others stay ordinary and the router may move them.
set share [expr {double($rerouted) / ($rerouted + [llength $held] / 2)}]
if {$share > 0.05 || $rerouted == 0} {
    set held {}
}
set names {}
foreach {net wire} $held {
    dict set names [$net getName] 1
}
if {[dict size $names]} {
    set def $build/objects/${stem}_held.def
    file mkdir [file dirname $def]
    write_def $def
    set count [hold_nets $def $names]
    if {$count != [dict size $names]} {
        error "eco $stem: $count of [dict size $names] nets found in $def to hold"
    }
    file delete $def
}
puts [format "eco %s: %d nets held as special wiring, %d to route (%.1f%%)" $stem [dict size $names] $rerouted [expr {100 * $share}]]
# A special net with guides stops the router (DRT-0053), so held nets lose theirs while they are
# held and get them back after, for a net that a later try releases.
set guides {}
foreach {net wire} $held {
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $kept]} {
        dict set guides $net $kept
    }
    $net clearGuides
    $wire detach
    $net setSpecial
}

# With nets held, the access points stored by flow/eco.tcl are used, since the router stops on a
# special net's pin when it looks for them. With none held, it finds them again itself: the kit
# update's trial (51.5% of the nets rerouted) stopped on stored ones in its second pass (DRT-1231
# on the SE and SI pins of two replaced scan flops).
set start [clock seconds]
if {$rerouted == 0} {
    puts "eco $stem: no net to route"
    set violations 0
} elseif {[llength $held]} {
    # Held neighbours can't give way, so a marker that stays for the last ten passes stays for good
    # (route-6's ECO: 3 markers from the 9th pass to the 64th).
    detailed_route -output_drc $build/reports/${stem}_drc.rpt -verbose 1 -no_pin_access -droute_end_iter 20
    set violations [drt::detailed_route_num_drvs]
} else {
    detailed_route -output_drc $build/reports/${stem}_drc.rpt -verbose 1 -drc_report_iter_step 5
    set violations [drt::detailed_route_num_drvs]
}
puts "eco $stem detailed route: [expr {[clock seconds] - $start}] s, $violations violations, $rerouted nets routed"

foreach {net wire} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[dict exists $guides $net]} {
        foreach guide [dict get $guides $net] {
            lassign $guide layer via x1 y1 x2 y2 congested
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        }
    }
    $wire attach $net
}
global_connect

# Markers left against held wiring: the signal nets named in them lose their wires, get new guides
# from an incremental global route, and are routed again in a new session with everything else
# held, since the router keeps its view of the nets for the rest of a session.
proc marker_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach token [regexp -all -inline {net:\S+} $line] {
                dict set nets [string range $token 4 end] 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}
if {$violations > 0 && [llength $held] && $try < $tries} {
    set block [ord::get_db_block]
    set marked {}
    foreach name [marker_nets $build/reports/${stem}_drc.rpt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend marked $net
        }
    }
    if {![llength $marked]} {
        write_db $build/${stem}_failed.odb
        error "eco $stem: $violations routing violations on no signal net, see $build/reports/${stem}_drc.rpt"
    }
    # They keep their wires and guides and are not held in the next try, so the router may move
    # them. (The incremental global route routes only nets whose pins moved, so it can't give them
    # new guides.)
    set file [open $build/${stem}_try$try.nets w]
    puts $file [join [lmap net $marked {$net getName}] "\n"]
    close $file
    puts "eco $stem try $try: $violations markers, [llength $marked] nets named in them released: [join [lmap net $marked {$net getName}] { }]"
    write_db $build/${stem}_try$try.odb
    set ::env(ECO_ROUTE_TRY) [expr {$try + 1}]
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
    exit 0
}
if {$violations > 0} {
    write_db $build/${stem}_failed.odb
    error "eco $stem: $violations routing violations after $try tries, see $build/reports/${stem}_drc.rpt"
}
write_db $output

# timing of the result, extracted after the database is written
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$stem.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stem.spef
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "timing %s end, extracted, %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stem $corner $setup $tns $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
