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

read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

check "sdc $::env(SDC)" {
    utl::teeStringBegin
    read_sdc $::env(SDC)
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $messages]
    if {[llength $warnings]} {
        error "STA warnings while reading: [llength $warnings], first [lindex $warnings 0]"
    }
    format "read without a warning"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift the gated
# registers look unclocked here. Sign-off times them.
if {$::env(UNCONSTRAINED)} {
    check unconstrained {
        utl::teeStringBegin
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
            -multiple_clock -loops -generated_clocks
        set messages [string trim [utl::teeStringEnd]]
        if {$messages ne ""} {
            error [lindex [split $messages \n] 0]
        }
        format "check_setup is clean"
    }
}

check macros {
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            error "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "[$inst getName] is outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "[$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "[$inst getName] overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} {
        error "no macros"
    }
    format "%d macros fixed inside the core, on grid, apart" [llength $macros]
}

check supplies {
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr pins
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    format "%d supply pins on VDD and VSS, both grids connected" $pins
}

puts [expr {$failures ? "flow check: $failures failed" : "flow check: all passed"}]
exit [expr {$failures ? 1 : 0}]
