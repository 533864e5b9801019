# Bumps are 16 um wide, in rows 50 um apart. Along a row VDD and VSS alternate, so each rail's bumps
# are 50 um apart both ways. A bump sits over an M9 strap of its rail and feeds it at points 4 um apart
# along the strap's centre line.
set bump 16.0
set pitch 50.0
set offsets {-6.0 -2.0 2.0 6.0}

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 straps of each rail, west to east
set straps {}
foreach rail {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDX] > [$box getDY]} {
                error "$rail has an M9 strap across the die at y [expr {[$box yMin] / $dbu}] um, upright straps expected"
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {double([$box yMin]) / $dbu}]
            set top [expr {double([$box yMax]) / $dbu}]
        }
    }
    if {[llength $centres] < 2} {
        error "$rail has [llength $centres] M9 straps, at least 2 needed"
    }
    dict set straps $rail [lsort -real $centres]
}

# The rails' straps interleave, VSS just west of VDD, so every second strap of each rail carries bumps,
# VSS one strap later than VDD.
set columns [dict create VDD {} VSS {}]
foreach rail {VDD VSS} first {0 1} {
    set centres [dict get $straps $rail]
    for {set i $first} {$i < [llength $centres]} {incr i 2} {
        dict lappend columns $rail [lindex $centres $i]
    }
}
foreach rail {VDD VSS} {
    set previous ""
    foreach x [dict get $columns $rail] {
        if {$previous ne "" && abs($x - $previous - $pitch) > 0.01} {
            error [format "%s bump columns at %.3f and %.3f um are not %.0f um apart" $rail $previous $x $pitch]
        }
        set previous $x
    }
}

# rows centred along the straps, each bump wholly over its strap
set rows [expr {int(floor(($top - $bottom - $bump) / $pitch)) + 1}]
set first [expr {($bottom + $top) / 2 - ($rows - 1) * $pitch / 2}]

set out [open $::env(SOURCES_TOML) w]
puts $out "\[power\]"
foreach rail {VDD VSS} {
    set points {}
    foreach x [dict get $columns $rail] {
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$first + $row * $pitch}]
            foreach offset $offsets {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    puts $out "sources.$rail = \[\n    [join $points ",\n    "],\n\]"
    puts [format "%s: %d bumps in %d columns and %d rows, %d feed points" $rail \
        [expr {[llength [dict get $columns $rail]] * $rows}] [llength [dict get $columns $rail]] $rows [llength $points]]
}
close $out
