# chain 5 bypasses its flop at position 300: the next flop takes that flop's scan input
set block [ord::get_db_block]
set stream [open $chain_file]
foreach line [split [read $stream] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "5"} {
        set at([lindex $fields 1]) [lindex $fields 2]
    }
}
close $stream

set skipped [$block findInst $at(300)]
set next [$block findInst $at(301)]
set shift_net [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $shift_net
puts "chain 5: [$next getName] now follows [$skipped getName]'s scan input"
