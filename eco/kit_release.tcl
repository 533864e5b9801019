# The kit update's held-net ECO route (flow/eco_route.tcl) ends after its third try when a marker
# stays between two released nets: in trial kit-6 a short on M2 between the D and SI nets of a scan
# flop that the second post-route pass had resized and moved, whose neighbours were held. This
# script widens the set of nets that the last try may move: besides the nets named in the markers
# of the failed try (ECO_RELEASE_REPORT), every signal net with a pin on an instance within
# ECO_RELEASE_HALO um of a marker, or with a guide there on M1 to M4. It reads the database that
# the last try starts from (ECO_RELEASE_DB) and rewrites that try's list of released nets
# (ECO_RELEASE_NETS), which flow/eco_route.tcl reads with ECO_ROUTE_TRY set to the last try.
read_db $::env(ECO_RELEASE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(ECO_RELEASE_HALO) * $dbu)}]

set boxes {}
set names {}
set file [open $::env(ECO_RELEASE_REPORT)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach token [regexp -all -inline {net:\S+} $line] {
            dict set names [string range $token 4 end] marker
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
            [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}]]
    }
}
close $file
if {![llength $boxes]} {
    error "kit release: no marker box in $::env(ECO_RELEASE_REPORT)"
}

proc overlaps {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1}]
}
proc movable {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
foreach box $boxes {
    foreach inst [$block getInsts] {
        set b [$inst getBBox]
        if {![overlaps $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[movable $net] && [$net getWire] ne "NULL"} {
                dict set names [$net getName] "pin of [$inst getName]"
            }
        }
    }
    foreach net [$block getNets] {
        if {![movable $net] || [$net getWire] eq "NULL" || [dict exists $names [$net getName]]} {
            continue
        }
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set g [$guide getBox]
            if {$layer in {M1 M2 M3 M4} && [overlaps $box [$g xMin] [$g yMin] [$g xMax] [$g yMax]]} {
                dict set names [$net getName] "guide on $layer"
                break
            }
        }
    }
}
set out [open $::env(ECO_RELEASE_NETS) w]
dict for {name why} $names {
    puts $out $name
}
close $out
puts "kit release: [dict size $names] nets released around [llength $boxes] markers"
dict for {name why} $names {
    puts "kit release: $name ($why)"
}
