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

# a database, or a DEF read over the kit's LEFs
proc load {path} {
    set db [odb::dbDatabase_create]
    if {[file extension $path] eq ".def"} {
        set kit $::env(FLOW_HOME)/platforms/asap7
        set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
        lappend lefs {*}[glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef]
        foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
            lappend lefs $kit/lef/$ram.lef
        }
        foreach lef $lefs {
            odb::read_lef $db $lef
        }
        odb::read_def [$db getTech] $path
    } else {
        odb::read_db $db $path
    }
    return $db
}

# Cells exclude fill and decap. At the floorplan the specification counts cells and macros over the core;
# at the end taps count too, as in the sign-off figure.
proc utilization {db} {
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set areas {cells 0.0 taps 0.0 macros 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
    }
    set box [$block getCoreArea]
    dict set areas core [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    dict set areas outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    return $areas
}

set floorplan [utilization [load $::env(FLOORPLAN_DB)]]
set final [utilization [load $::env(FINAL_DB)]]

check floorplan {
    set percent [expr {100.0 * ([dict get $floorplan cells] + [dict get $floorplan macros]) / [dict get $floorplan core]}]
    if {abs($percent - 56.0) > 1.0} {
        error [format "%.2f%% at floorplan, 56%% +-1 wanted" $percent]
    }
    format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $percent \
        [dict get $floorplan cells] [dict get $floorplan macros] [dict get $floorplan core]
}

check final {
    if {[dict get $final outline] ne [dict get $floorplan outline]} {
        error "core [dict get $final outline] differs from the floorplan's [dict get $floorplan outline]"
    }
    if {[dict get $final cells] < [dict get $floorplan cells]} {
        error [format "cells %.0f um2, less than the %.0f um2 at floorplan" [dict get $final cells] [dict get $floorplan cells]]
    }
    set percent [expr {100.0 * ([dict get $final cells] + [dict get $final taps] + [dict get $final macros]) / [dict get $final core]}]
    set growth [expr {100.0 * ([dict get $final cells] / [dict get $floorplan cells] - 1)}]
    format "%.2f%% with taps (cells %.0f um2, %+.1f%% since floorplan, taps %.0f um2, macros %.0f um2)" $percent \
        [dict get $final cells] $growth [dict get $final taps] [dict get $final macros]
}

puts [expr {$failures ? "utilization check: $failures failed" : "utilization check: all passed"}]
exit [expr {$failures ? 1 : 0}]
