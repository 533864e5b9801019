# Bad cases for eco/kit_check.tcl on a routed database. PROBE_MODE move (the default): one placed
# cell moved by two sites into its neighbour, so that its pins overlap the neighbour's and the wires
# on them. PROBE_MODE resize: one scan flop given its three-times drive and moved five rows up onto
# other nets' wires, as a resize and the legalization after it did in run rel11-d's second
# post-route pass. The changed cell's signal nets are written as the routed list, and the check
# must name at least one real marker, between two nets (move) or between a net and the changed
# cell (resize). Environment: PROBE_DB (routed database), PROBE_OUT (database to write),
# PROBE_NETS (the changed cell's signal nets, one per line), PROBE_MODE.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

set mode [expr {[info exists ::env(PROBE_MODE)] ? $::env(PROBE_MODE) : "move"}]
set pattern [dict get {move NAND2xp5_* resize SDFHx1_ASAP7_75t_L} $mode]

# the cell nearest the middle of the die
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set chosen NULL
set best 1e18
foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
        set best $distance
        set chosen $inst
    }
}
if {$chosen eq "NULL"} {
    error "kit check probe: no $pattern cell in $::env(PROBE_DB)"
}
lassign [$chosen getLocation] x y
if {$mode eq "move"} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    $chosen setPlacementStatus PLACED
    $chosen setLocation [expr {$x + 2 * $site}] $y
    set change "moved by two sites to ([expr {($x + 2 * $site) / 1000.0}], [expr {$y / 1000.0}])"
} else {
    set master [[ord::get_db] findMaster SDFHx3_ASAP7_75t_L]
    if {$master eq "NULL" || ![$chosen swapMaster $master]} {
        error "kit check probe: [$chosen getName] can't take SDFHx3_ASAP7_75t_L"
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set orient [expr {[$chosen getOrient] eq "R0" ? "MX" : "R0"}]
    $chosen setPlacementStatus PLACED
    $chosen setOrient $orient
    $chosen setLocation $x [expr {$y + 5 * $height}]
    set change "resized to SDFHx3_ASAP7_75t_L and moved five rows up to ([expr {$x / 1000.0}], [expr {($y + 5 * $height) / 1000.0}])"
}

set file [open $::env(PROBE_NETS) w]
foreach iterm [$chosen getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $file [$net getName]
    }
}
close $file
puts "kit check probe: [$chosen getName] $change"
write_db $::env(PROBE_OUT)
