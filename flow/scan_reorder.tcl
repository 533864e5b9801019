# Scan chains reordered by clock-tree leaf, sourced by cts.tcl once the trees are built.
#
# The chains are stitched by location before the trees exist. Neighbours in a chain then often hang on
# different leaves, and a scan input whose clock comes later than its neighbour's loses its hold
# margin: with ideal clocks every scan input has about 14 ps of hold slack at the fast corner, so a
# skew of that much between two neighbours makes a hold miss. Here each run of flops between lockup
# latches keeps its members but is ordered leaf by leaf, nearest leaf next, and within a leaf nearest
# flop next. Chain membership, flop counts and lockup latches stay as stitched, so each chain's
# length and polarity are unchanged. A synchronizer's two stages stay adjacent and in order.
# Reads $build/scan_chains.txt and writes the new order to $build/scan_chains_cts.txt.

namespace eval scan_reorder {
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # the driver behind inverters and buffers
    proc source_of {net} {
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                return $driver
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return NULL
    }

    proc location {inst} {
        return [$inst getLocation]
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    # nearest-neighbour tour over items {key location}, from a start location
    proc tour {items start} {
        set order {}
        set here $start
        while {[llength $items]} {
            set best -1
            set best_distance 1e18
            for {set i 0} {$i < [llength $items]} {incr i} {
                set d [distance $here [lindex $items $i 1]]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $i
                }
            }
            set item [lindex $items $best]
            lappend order [lindex $item 0]
            set here [lindex $item 2]
            set items [lreplace $items $best $best]
        }
        return $order
    }

    # buffers left without loads after the scan inputs moved, back to the first driver that still has some
    proc sweep {nets} {
        set block [ord::get_db_block]
        set removed 0
        foreach name [lsort -unique $nets] {
            set net [$block findNet $name]
            while {$net ne "NULL" && ![llength [$net getBTerms]]} {
                set loads 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads} break
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
                set inst [$driver getInst]
                set net [[$inst findITerm A] getNet]
                odb::dbNet_destroy [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        return $removed
    }

    proc run {chain_file report_file} {
        set block [ord::get_db_block]

        # chains as stitched: chain -> list of {instance master clock edge}
        set chains {}
        set domain_of {}
        set stream [open $chain_file]
        foreach line [split [read $stream] "\n"] {
            if {[string match "#*" $line] || [string trim $line] eq ""} continue
            set line [split [string trim $line] " "]
            lassign $line chain position name master clock edge
            set before [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
            if {[llength $line] != 6 || ![string is integer -strict $chain] || $position != $before} {
                error "scan reorder: cannot parse '$line' in $chain_file"
            }
            if {[$block findInst $name] eq "NULL"} {
                error "scan reorder: $name of $chain_file is not in the database"
            }
            dict lappend chains $chain [list $name $master $clock $edge]
            dict set domain_of $name "$clock $edge"
        }
        close $stream

        set out [open $report_file w]
        puts $out "# chain position instance master clock edge"
        puts $out "# written by flow/scan_reorder.tcl: the chains of scan_chains.txt ordered by clock-tree leaf"
        set swept_nets {}
        set moved 0
        set leaf_changes 0
        dict for {chain elements} $chains {
            # segments between lockup latches
            set segments {{}}
            set latches {}
            foreach element $elements {
                if {[string match SDF* [lindex $element 1]]} {
                    lset segments end [concat [lindex $segments end] [list [lindex $element 0]]]
                } else {
                    lappend latches [lindex $element 0]
                    lappend segments {}
                }
            }
            set first [$block findInst [lindex $elements 0 0]]
            set shift_net [[$first findITerm SI] getNet]
            set here [location $first]
            set position 0
            set previous NULL
            foreach segment $segments latch [concat $latches [list {}]] {
                # units: a synchronizer's first stage with its second
                set units {}
                for {set i 0} {$i < [llength $segment]} {incr i} {
                    set name [lindex $segment $i]
                    set unit [list $name]
                    while {$i + 1 < [llength $segment]} {
                        set current [$block findInst [lindex $unit end]]
                        set next [$block findInst [lindex $segment [expr {$i + 1}]]]
                        set from_next [source_of [[$next findITerm D] getNet]]
                        set from_current [source_of [[$current findITerm D] getNet]]
                        if {$from_next eq "NULL" || [$from_next getInst] ne $current} break
                        if {$from_current eq "NULL"} break
                        set upstream [[$from_current getInst] getName]
                        if {![dict exists $domain_of $upstream] || [dict get $domain_of $upstream] eq [dict get $domain_of [lindex $unit end]]} break
                        incr i
                        lappend unit [lindex $segment $i]
                    }
                    lappend units $unit
                }

                # leaves with their units
                set leaves {}
                foreach unit $units {
                    set leaf [[[[$block findInst [lindex $unit 0]] findITerm CLK] getNet] getName]
                    dict lappend leaves $leaf $unit
                }
                set leaf_items {}
                dict for {leaf members} $leaves {
                    set sx 0
                    set sy 0
                    foreach unit $members {
                        lassign [location [$block findInst [lindex $unit 0]]] x y
                        set sx [expr {$sx + $x}]
                        set sy [expr {$sy + $y}]
                    }
                    set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
                    lappend leaf_items [list $leaf $centre $centre]
                }

                # new order, leaf by leaf
                set order {}
                foreach leaf [tour $leaf_items $here] {
                    set unit_items {}
                    foreach unit [dict get $leaves $leaf] {
                        lappend unit_items [list $unit [location [$block findInst [lindex $unit 0]]] [location [$block findInst [lindex $unit end]]]]
                    }
                    foreach unit [tour $unit_items $here] {
                        lappend order {*}$unit
                        set here [location [$block findInst [lindex $unit end]]]
                    }
                }
                if {[lsort $order] ne [lsort $segment]} {
                    error "scan reorder: chain $chain lost or gained flops"
                }

                # stitch the segment in its new order
                set previous_leaf ""
                foreach name $order old $segment {
                    if {$name ne $old} {
                        incr moved
                    }
                    set flop [$block findInst $name]
                    set si [$flop findITerm SI]
                    lappend swept_nets [[$si getNet] getName]
                    $si disconnect
                    $si connect $shift_net
                    set leaf [[[$flop findITerm CLK] getNet] getName]
                    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                        incr leaf_changes
                    }
                    set previous_leaf $leaf
                    puts $out "$chain $position $name [[$flop getMaster] getName] [dict get $domain_of $name]"
                    incr position
                    set shift_net [[$flop findITerm QN] getNet]
                    set previous $flop
                }

                # the lockup latch takes the segment's new last flop, on that flop's leaf
                if {$latch ne ""} {
                    set inst [$block findInst $latch]
                    [$inst findITerm D] disconnect
                    [$inst findITerm D] connect $shift_net
                    [$inst findITerm CLK] disconnect
                    [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
                    # beside that flop, so that the leaf's wire to the latch stays short
                    lassign [$previous getLocation] x y
                    $inst setLocation $x $y
                    puts $out "$chain $position $latch [[$inst getMaster] getName] [dict get $domain_of [$previous getName]]"
                    incr position
                    set shift_net [[$inst findITerm Q] getNet]
                }
            }

            # the scan output buffer takes the chain's new last flop
            set buffer [$block findInst "scan_out_buffer_$chain"]
            if {$buffer eq "NULL"} {
                error "scan reorder: no scan_out_buffer_$chain"
            }
            set input [$buffer findITerm A]
            lappend swept_nets [[$input getNet] getName]
            $input disconnect
            $input connect $shift_net
            lassign [$previous getLocation] x y
            $buffer setLocation $x $y
        }
        close $out
        set removed [sweep $swept_nets]
        puts "scan reorder: [dict size $chains] chains, $moved flops moved, $leaf_changes leaf changes between neighbours, $removed buffers without loads removed"
    }
}

scan_reorder::run $build/scan_chains.txt $build/scan_chains_cts.txt
