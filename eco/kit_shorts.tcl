# The nets listed in ECO_SHORTS_LIST (both nets of each marker that eco/kit_check.tcl names) lose
# their wires and keep their guides, so that flow/eco_route.tcl routes them again. Reads
# ECO_SHORTS_IN, writes ECO_SHORTS_OUT; used by eco/kit_fix_route.sh.
read_db $::env(ECO_SHORTS_IN)
set block [ord::get_db_block]
set file [open $::env(ECO_SHORTS_LIST)]
set count 0
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "kit shorts: $name is no signal net of the database"
    }
    if {![llength [$net getGuides]]} {
        error "kit shorts: $name has no guides to route by"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "kit shorts: $name has no wires"
    }
    odb::dbWire_destroy $wire
    incr count
    puts "kit shorts: $name loses its wires ([$net getITermCount] pins)"
}
close $file
puts "kit shorts: $count nets to route again"
write_db $::env(ECO_SHORTS_OUT)
