set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# net walks: clock pins back to their port, data pins back past inverters and buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
            BUF* - HB* { set net [[[$driver getInst] findITerm A] getNet] }
            default { error "clock of [[$iterm getInst] getName] passes [$master getName]" }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# scan flops with their clock domain
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
        set domain "[clock_port [$inst findITerm CLK]] [expr {$edge eq "H" ? "rise" : "fall"}]"
        dict set flops $inst $domain
    }
}

# A synchronizer's first stage takes D from another domain's flop. Its second stage follows it in the
# chain, so no chain ends on a first stage and a first stage feeds nothing but its second.
set second_of {}
dict for {inst domain} $flops {
    set source [through_buffers [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || ![dict exists $flops [$source getInst]]} continue
    if {[dict get $flops [$source getInst]] eq $domain} continue
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [dict exists $flops $next]} {
            dict set second_of $inst $next
        }
    }
    if {![dict exists $second_of $inst]} {
        foreach load [[[$inst findITerm QN] getNet] getITerms] {
            set gate [$load getInst]
            if {![regexp {^(INV|BUF|HB)} [[$gate getMaster] getName]]} continue
            foreach next_load [[[$gate findITerm Y] getNet] getITerms] {
                if {[[$next_load getMTerm] getName] eq "D" && [dict exists $flops [$next_load getInst]]} {
                    dict set second_of $inst [$next_load getInst]
                }
            }
        }
    }
}
set seconds [dict values $second_of]

# order: domain by domain, then along horizontal bands, serpentine
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $chain_count}]
# The core domain sits between the other two, so a chain changes domain only where the functional
# crossings already have a bound.
set domains {}
foreach clock {clk_dec clk_core clk_reg} {
    foreach edge {rise fall} {
        lappend domains "$clock $edge"
    }
}
foreach domain [lsort -unique [dict values $flops]] {
    if {$domain ni $domains} {
        error "scan flops on an unknown clock: $domain"
    }
}
set keyed {}
dict for {inst domain} $flops {
    if {$inst in $seconds} continue
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    set unit [list $inst]
    while {[dict exists $second_of [lindex $unit end]]} {
        lappend unit [dict get $second_of [lindex $unit end]]
    }
    lappend keyed [list [lsearch $domains $domain] $band $along $unit]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
set units [lmap item $keyed {lindex $item 3}]

# cut into chains within one flop of each other; a synchronizer pair that would straddle a cut
# swaps places with the next single flop
set total [dict size $flops]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$base + ($chain < $longer)}]
    set members {}
    while {[llength $members] < $target} {
        set room [expr {$target - [llength $members]}]
        set pick -1
        for {set i 0} {$i < [llength $units]} {incr i} {
            if {[llength [lindex $units $i]] <= $room} {
                set pick $i
                break
            }
        }
        if {$pick < 0} {
            error "scan chain $chain: no unit fits the last $room places"
        }
        lappend members {*}[lindex $units $pick]
        set units [lreplace $units $pick $pick]
    }
    lappend chains $members
}

# stitch scan_in[i] -> flops -> scan_out[i], with a lockup latch wherever the domain changes
set tie_nets {}
set lockups 0
set report [open $::env(BUILD)/scan_chains.txt w]
puts $report "# chain position instance master clock edge"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous NULL
    # scan_in[i] reaches its chain through a buffer of its own at the port
    set term [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $term connect $port_net
    }
    set shift_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $shift_net
    set port_box [$term getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$port_box xMin], [$core xMax] - 2 * $dbu))}] \
        [expr {max([$core yMin], min([$port_box yMin], [$core yMax] - 2 * $dbu))}]
    $buffer setPlacementStatus PLACED
    set position 0
    foreach flop [lindex $chains $chain] {
        set domain [dict get $flops $flop]
        if {$previous ne "NULL" && [dict get $flops $previous] ne $domain} {
            set latch_master [expr {[lindex [dict get $flops $previous] 1] eq "rise" ? "DLLx1_ASAP7_75t_L" : "DHLx1_ASAP7_75t_L"}]
            set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$lockups"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm D] connect $shift_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "$chain $position [$latch getName] $latch_master [lindex [dict get $flops $previous] 0] [lindex [dict get $flops $previous] 1]"
            incr position
            incr lockups
            set shift_net $latch_net
        }
        [$flop findITerm SI] connect $shift_net
        puts $report "$chain $position [$flop getName] [[$flop getMaster] getName] $domain"
        incr position
        set shift_net [[$flop findITerm QN] getNet]
        set previous $flop
    }

    # scan_out[i] is tied low in the RTL: it gets a net of its own, driven through a buffer from the last flop
    set term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$term getNet]
    set driver [driver_of $tied]
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by neither a tie cell nor a buffer"
    }
    $term disconnect
    if {[$tied getName] eq [$term getName]} {
        $tied rename "scan_out_tie_$chain"
    }
    set port_net [odb::dbNet_create $block [$term getName]]
    $term connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $port_net
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tie_nets $tied
}
close $report

# tie cells and buffers left without loads
foreach net [lsort -unique $tie_nets] {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set net [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
    }
}

set lengths [lmap members $chains {llength $members}]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, [dict size $second_of] synchronizer pairs kept together"
