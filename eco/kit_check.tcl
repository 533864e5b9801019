# Route check after the kit update's held-net routes. The held-net route (flow/eco_route.tcl) holds
# unchanged nets as special wiring, and in trial kit-6 the router reported 0 markers while nets that
# it had routed ran into held wiring: 4 shorts (found by the ECO sign-off's LVS) and, after those
# were routed again, 3 end-of-line keep-out markers against a held clock net (found by its routing
# check). This script reads the routed database with every net ordinary and runs the detailed
# router's own rule check over the die (drt::check_drc), then names the markers between two
# different nets of which at least one was routed by a held-net pass (the lists in CHECK_ROUTED).
# Markers of one net alone, or between two nets that no held-net pass touched, are left to the
# sign-off: the router's check also reports markers along its own grid of work boxes there.
# Environment: CHECK_DB (routed database), CHECK_ROUTED (files that list routed nets, one per line),
# CHECK_REPORT (the router's full report), CHECK_MARKED (the markers named, in the same format),
# CHECK_NETS (the nets of those markers, one per line). Exits with an error if the check can't run.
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

# The report gives each marker as three lines: type, sources and box.
set marked {}
set nets {}
set kinds {}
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
        set touched 0
        foreach name $names {
            if {[dict exists $routed $name]} {
                set touched 1
            }
        }
        if {[llength $names] < 2 || !$touched} {
            continue
        }
        append marked "violation type: $kind\n$srcs\n$box\n"
        dict incr kinds $kind
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name 1
            }
        }
    }
}
if {$parsed != $total} {
    error "kit check: $parsed markers read from the report, the router counted $total"
}
set file [open $::env(CHECK_MARKED) w]
puts -nonewline $file $marked
close $file
set file [open $::env(CHECK_NETS) w]
puts -nonewline $file [join [dict keys $nets] "\n"]
close $file
puts "kit check: [tcl::mathop::+ 0 {*}[dict values $kinds]] markers between two nets, one of them routed by a held-net pass: $kinds"
puts "kit check: [dict size $nets] nets named in them: [dict keys $nets]"
