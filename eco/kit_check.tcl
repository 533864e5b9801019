# Route check after the kit update's held-net routes. The held-net route (flow/eco_route.tcl) holds
# unchanged nets as special wiring, and in trial kit-6 the router reported 0 markers while nets that
# it had routed ran into held wiring: 4 shorts (found by the ECO sign-off's LVS) and, after those
# were routed again, 3 end-of-line keep-out markers against a held clock net (found by its routing
# check). This script reads the routed database with every net ordinary and runs the detailed
# router's own rule check over the die (drt::check_drc), then names the markers between two
# different nets of which at least one was routed by a held-net pass (the lists in CHECK_ROUTED),
# and those between a net and a cell with a pin on such a net. Markers of one net alone, or between
# nets and cells that no held-net pass touched, are left to the sign-off: the router's check also
# reports markers along its own grid of work boxes there.
# Each marker so named is then classified as real or as a work-box edge marker (below).
# Environment: CHECK_DB (routed database), CHECK_ROUTED (files that list routed nets, one per line),
# CHECK_REPORT (the router's full report), CHECK_MARKED (the real markers named, in the same format),
# CHECK_EDGE (the edge markers named), CHECK_NETS (the nets of the real markers, one per line).
# Exits with an error if the check can't run.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set routed {}
foreach path $::env(CHECK_ROUTED) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name ne ""} {
            dict set routed $name 1
        }
    }
    close $file
}
if {![dict size $routed]} {
    error "kit check: no routed net listed in $::env(CHECK_ROUTED)"
}

set start [clock seconds]
file delete -force $::env(CHECK_REPORT)
drt::check_drc -output_file $::env(CHECK_REPORT) -marker_name kit_check
set category [$block findMarkerCategory kit_check]
if {$category eq "NULL"} {
    error "kit check: the router's check left no marker category"
}
set total [$category getMarkerCount]
if {$total > 0 && ![file exists $::env(CHECK_REPORT)]} {
    error "kit check: $total markers but no report $::env(CHECK_REPORT)"
}
puts "kit check: $total markers over the die in [expr {[clock seconds] - $start}] s"

# A cell with a pin on a routed net is one that a pass added, resized or moved: legalization after a
# resize can move it onto wires of nets that no pass routes again. In run rel11-d a flop resized
# and moved 1.35 um by the second pass shorted two such nets on M2, which the sign-off's routing
# and LVS checks found.
proc changed_cell {name} {
    global routed
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "kit check: no instance $name, named in a marker"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
            return 1
        }
    }
    return 0
}

# The report gives each marker as three lines: type, sources and box.
set candidates {}
set parsed 0
if {$total > 0} {
    set file [open $::env(CHECK_REPORT)]
    set lines [split [read $file] "\n"]
    close $file
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {^violation type: (.*)$} $line -> kind]} {
            if {[string trim $line] ne ""} {
                error "kit check: unparsed line [expr {$i + 1}] of the report: $line"
            }
            continue
        }
        set srcs [lindex $lines [incr i]]
        set box [lindex $lines [incr i]]
        if {![regexp {^\s*srcs:} $srcs] || ![regexp {^\s*bbox = } $box]} {
            error "kit check: marker at line $i of the report has no sources or box"
        }
        incr parsed
        set names [lsort -unique [lmap token [regexp -all -inline {net:\S+} $srcs] {string range $token 4 end}]]
        set cells [lsort -unique [lmap token [regexp -all -inline {inst:\S+} $srcs] {string range $token 5 end}]]
        set touched 0
        foreach name $names {
            if {[dict exists $routed $name]} {
                set touched 1
            }
        }
        foreach name $cells {
            if {[changed_cell $name]} {
                set touched 1
            }
        }
        if {[llength $names] + [llength $cells] < 2 || [llength $names] < 1 || !$touched} {
            continue
        }
        lappend candidates [list $kind $srcs $box $names $cells]
    }
}
if {$parsed != $total} {
    error "kit check: $parsed markers read from the report, the router counted $total"
}

# Each such marker is checked again in a box of its own, centred on it and check_margin um
# wider on each side. The die-wide check works in boxes of its own and also reports markers along
# their edges, where it sees shapes cut off; the sign-off's routing check leaves those out. A marker
# that the check of its own box, which sees every shape around it whole, reports again (same rule,
# same nets, overlapping place) is real; one that it does not is a work-box edge marker. Real markers
# go on to the repair rounds; edge markers are written to CHECK_EDGE. A marker whose box check
# can't run or can't be read stops the check.
set check_margin 2.0
proc marker_box {line} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        error "kit check: unreadable marker box: $line"
    }
    return [list $x1 $y1 $x2 $y2 $layer]
}
proc read_markers {path} {
    set found {}
    if {![file exists $path]} {
        return $found
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {^violation type: (.*)$} $line -> kind]} {
            if {[string trim $line] ne ""} {
                error "kit check: unparsed line [expr {$i + 1}] of $path: $line"
            }
            continue
        }
        set srcs [lindex $lines [incr i]]
        set box [lindex $lines [incr i]]
        set names [lsort -unique [lmap token [regexp -all -inline {net:\S+} $srcs] {string range $token 4 end}]]
        lappend found [list $kind $names [marker_box $box]]
    }
    return $found
}

set marked {}
set edge {}
set nets {}
set kinds {}
set edges 0
set index 0
set dbu [$block getDbUnitsPerMicron]
foreach candidate $candidates {
    lassign $candidate kind srcs box names cells
    lassign [marker_box $box] x1 y1 x2 y2 layer
    set report [file rootname $::env(CHECK_REPORT)]_box$index.rpt
    file delete -force $report
    set area [list [expr {round(($x1 - $check_margin) * $dbu)}] [expr {round(($y1 - $check_margin) * $dbu)}] \
        [expr {round(($x2 + $check_margin) * $dbu)}] [expr {round(($y2 + $check_margin) * $dbu)}]]
    drt::check_drc -box $area -output_file $report -marker_name kit_check_box$index
    set box_category [$block findMarkerCategory kit_check_box$index]
    if {$box_category eq "NULL"} {
        error "kit check: the check of marker $index's box left no marker category"
    }
    set box_markers [read_markers $report]
    if {[llength $box_markers] != [$box_category getMarkerCount]} {
        error "kit check: [llength $box_markers] markers read from $report, the router counted [$box_category getMarkerCount]"
    }
    set real 0
    foreach found $box_markers {
        lassign $found other_kind other_names other_box
        lassign $other_box ox1 oy1 ox2 oy2 other_layer
        if {$other_kind eq $kind && $other_names eq $names && $other_layer eq $layer
                && $ox1 <= $x2 && $x1 <= $ox2 && $oy1 <= $y2 && $y1 <= $oy2} {
            set real 1
        }
    }
    puts [format "kit check: marker %d, %s on %s at (%.3f, %.3f) between %s: %s" $index $kind $layer $x1 $y1 \
        [join [concat $names [lmap cell $cells {string cat "cell " $cell}]] " and "] \
        [expr {$real ? "real, found again in a box of its own" : "work-box edge, not found in a box of its own"}]]
    if {$real} {
        append marked "violation type: $kind\n$srcs\n$box\n"
        dict incr kinds $kind
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name 1
            }
        }
    } else {
        append edge "violation type: $kind\n$srcs\n$box\n"
        incr edges
    }
    incr index
}
set file [open $::env(CHECK_EDGE) w]
puts -nonewline $file $edge
close $file
set file [open $::env(CHECK_MARKED) w]
puts -nonewline $file $marked
close $file
set file [open $::env(CHECK_NETS) w]
puts -nonewline $file [join [dict keys $nets] "\n"]
close $file
puts "kit check: [llength $candidates] markers between two nets or a net and a cell, one of them routed or changed by a held-net pass: [tcl::mathop::+ 0 {*}[dict values $kinds]] real ($kinds), $edges at work-box edges"
puts "kit check: [dict size $nets] nets named in them: [dict keys $nets]"
