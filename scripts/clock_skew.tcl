set database $::env(SKEW_DB)
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/func.sdc"}]
set spefs [expr {[info exists ::env(SKEW_SPEF)] ? [string trim $::env(SKEW_SPEF)] : ""}]
set corners {ss tt ff}
foreach path [concat [list $database $sdc] [lmap entry $spefs {lindex [split $entry =] end}]] {
    if {![file exists $path]} {
        puts "FAIL clock skew: $path not found"
        exit 1
    }
}

read_db $database
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# corners: the slow list with its corner swapped
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
    }
}

# propagated clocks, and the port delays from their mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics: the SPEF given for each corner (one file serves all), else the placement estimate
# with clock wires on M5, as the tree stage estimates them
if {[llength $spefs]} {
    foreach corner $corners {
        set file ""
        foreach entry $spefs {
            lassign [split $entry =] key value
            if {$value eq ""} {
                set file $key
            } elseif {$key eq $corner} {
                set file $value
            }
        }
        if {$file eq ""} {
            puts "FAIL clock skew: no SPEF for corner $corner in '$spefs'"
            exit 1
        }
        read_spef -corner $corner $file
        puts "parasitics $corner: $file"
    }
} else {
    source $::env(LAYER_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

# The clock pins that the sign-off's clock-slew bar does not judge, the clock gates' and the
# macros', must stay at or below this slew at the typical corner (ps), as the registers' do
set slew_limit [expr {[info exists ::env(SKEW_SLEW_PS)] ? $::env(SKEW_SLEW_PS) : 55.0}]

# the tree's buffers and inverters, and its clock gates' clock pins, of the last clock_pins call
set ::tree_buffers {}
set ::gate_pins {}

# clock pins: every load reached from the port through tree buffers, inverters and clock gates
proc clock_pins {port} {
    set ::tree_buffers {}
    set ::gate_pins {}
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "no port $port"
    }
    set pins {}
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend ::tree_buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend ::gate_pins $iterm
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# {corner seconds}: arrival of the clock's edge at a pin, midway between the early and the late
# arrival, less the edge's own time
proc arrivals {pin clock edge} {
    set vertex [lindex [$pin vertices] 0]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set edge_time [[sta::find_clock $clock] time $edge]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name source]} continue
            if {$name ne $clock || $source ne $mark} continue
            set time [expr {[$path arrival] - $edge_time}]
            if {[dict exists $found $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
            }
            dict set found $corner $side $time
        }
        $paths finish
    }
    set result {}
    dict for {corner sides} $found {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            dict set result $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
        }
    }
    return $result
}

# register clock pins as timing sees them, keyed by their database pin
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
}

set failures 0
sta::find_timing
foreach clock {clk_core clk_dec clk_reg} {
    if {[catch {clock_pins $clock} iterms]} {
        puts "FAIL $clock: $iterms"
        incr failures
        continue
    }

    # every load of the tree must be a register clock pin, and every register that timing clocks
    # from this clock must hang on the tree
    set pins {}
    set strays {}
    foreach iterm $iterms {
        if {[dict exists $register_pins $iterm]} {
            dict set pins $iterm [dict get $register_pins $iterm]
        } else {
            lappend strays "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [get_clocks -quiet $clock]]} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {![dict exists $pins $iterm]} {
                lappend strays "[get_full_name $pin] (off the tree)"
                dict set pins $iterm $pin
            }
        }
    }
    if {![dict size $pins]} {
        puts "FAIL $clock: no clock pins"
        incr failures
        continue
    }
    if {![llength [get_clocks -quiet $clock]]} {
        puts "FAIL $clock: [dict size $pins] clock pins without an arrival, because [file tail $sdc] defines no clock $clock"
        incr failures
        continue
    }
    if {[llength $strays]} {
        puts "FAIL $clock: [llength $strays] loads that are no register clock pin on the tree, first [lindex $strays 0]"
        incr failures
    }

    set macros 0
    set missing {}
    set times {}
    dict for {iterm pin} $pins {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            incr macros
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set edge [expr {[regexp {^(SDFL|DFFL|DLL)} [[$inst getMaster] getName]] ? "fall" : "rise"}]
        set found [arrivals $pin $clock $edge]
        foreach corner $corners {
            if {![dict exists $found $corner]} {
                lappend missing "$name at $corner"
            } else {
                dict lappend times $corner [list [dict get $found $corner] $name]
            }
        }
    }
    if {[llength $missing]} {
        puts "FAIL $clock: [llength $missing] clock pin arrivals missing, first [lindex $missing 0]"
        incr failures
        continue
    }

    # slew at the typical corner on the clock gates' and the macros' clock pins
    set slews {}
    set tt_scene [sta::find_scene tt]
    foreach iterm [concat $::gate_pins [dict keys $pins]] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "FAIL $clock: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            incr failures
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set worst 0.0
        foreach rf {rise fall} {
            set value [string trim [$vertex slew_scenes_string $rf [list $tt_scene] max 0 3]]
            if {![string is double -strict $value]} {
                puts "FAIL $clock: unread slew '$value' at [get_full_name $pin]"
                incr failures
                continue
            }
            set worst [expr {max($worst, $value)}]
        }
        lappend slews [list $worst [get_full_name $pin]]
    }
    set gates [llength $::gate_pins]
    if {[llength $slews]} {
        lassign [lindex [lsort -real -index 0 $slews] end] worst worst_pin
        puts [format "clock %s: %d tree buffers and inverters, %d clock gates; slew at tt on %d gate and macro clock pins at most %.1f ps (%s)" \
            $clock [llength $::tree_buffers] $gates [llength $slews] $worst $worst_pin]
        if {$worst > $slew_limit} {
            puts [format "FAIL %s: slew %.1f ps at tt on %s, over %.1f ps" $clock $worst $worst_pin $slew_limit]
            incr failures
        }
    } else {
        puts [format "clock %s: %d tree buffers and inverters, %d clock gates" $clock [llength $::tree_buffers] $gates]
    }

    # register clock pins at the typical corner, reported only, because the sign-off judges them
    set worst 0.0
    set worst_pin ""
    set registers 0
    dict for {iterm pin} $pins {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        incr registers
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            set value [string trim [$vertex slew_scenes_string $rf [list $tt_scene] max 0 3]]
            if {[string is double -strict $value] && $value > $worst} {
                set worst $value
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "clock %s: slew at tt on %d register clock pins at most %.1f ps (%s)" $clock $registers $worst $worst_pin]

    foreach corner $corners {
        set sorted [lsort -real -index 0 [dict get $times $corner]]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set sum 0.0
        foreach item $sorted {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        set mean [expr {$sum / [llength $sorted]}]
        puts [format "clock %s, %s: %d clock pins (%d macros), insertion delay min %.1f ps, mean %.1f ps, max %.1f ps; skew %.1f ps (earliest %s, latest %s)" \
            $clock $corner [llength $sorted] $macros [sta::time_sta_ui $earliest] [sta::time_sta_ui $mean] [sta::time_sta_ui $latest] \
            [sta::time_sta_ui [expr {$latest - $earliest}]] $earliest_pin $latest_pin]
    }
}

puts [expr {$failures ? "clock skew: $failures failed" : "clock skew: all clocks measured"}]
exit [expr {$failures ? 1 : 0}]
