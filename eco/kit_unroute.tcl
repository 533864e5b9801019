# Before the kit update's routing, every signal net loses its detailed wires and keeps its guides,
# so that the router routes the whole die from the guides as the frozen flow's routing does.
# With the unchanged half of the nets keeping their wires, trials kit-1, kit-2 and kit-4 stopped
# in the second pass with DRT-1231 (a pin without access point) on pins of unchanged flops, on
# other pins in each round (see eco/kit_route.sh). Reads ECO_UNROUTE_IN, writes ECO_UNROUTE_OUT.
read_db $::env(ECO_UNROUTE_IN)
set block [ord::get_db_block]
set unrouted 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
if {[llength $unguided]} {
    error "kit unroute: [llength $unguided] nets with two or more pins have no guides: [lrange $unguided 0 9]"
}
puts "kit unroute: $unrouted nets lose their wires and keep their guides"
write_db $::env(ECO_UNROUTE_OUT)
