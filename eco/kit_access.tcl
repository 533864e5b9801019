# The nets on the pins that stopped the kit update's routing with DRT-1231 lose their wires and
# keep their guides (see eco/kit_route.sh). Reads ECO_ACCESS_IN, writes ECO_ACCESS_OUT and the
# nets' names to ECO_ACCESS_NETS.
read_db $::env(ECO_ACCESS_IN)
set block [ord::get_db_block]
set file [open $::env(ECO_ACCESS_PINS)]
set names {}
foreach pin [split [string trim [read $file]] "\n"] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "kit access: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "kit access: pin $pin has no net"
    }
    dict set names [[$iterm getNet] getName] 1
}
close $file
set out [open $::env(ECO_ACCESS_NETS) w]
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "kit access: net $name is special, a supply or a clock"
    }
    if {![llength [$net getGuides]]} {
        error "kit access: net $name has no guides to route by"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out $name
    puts "kit access: $name loses its wires ([$net getITermCount] pins, [llength [$net getGuides]] guides)"
}
close $out
write_db $::env(ECO_ACCESS_OUT)
