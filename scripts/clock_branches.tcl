# Where a clock's early and late pins hang: the arrival of every clock pin of the tree at SS
# (midway between the early and the late arrival, as scripts/clock_skew.tcl takes it), grouped by
# the last clock gate ahead of the pin ("free" for pins behind no gate), with the tree cells ahead
# of the latest and the earliest pins, and every clock gate's clock pin over 45 ps at SS with its
# slew at SS and TT. A report, not a check: it fails only when it can't run.
#   BRANCH_DB     database (a routed one with BRANCH_SPEF, else the placement estimate)
#   BRANCH_SPEF   its SPEF, optional
#   BRANCH_CLOCK  clock port, clk_core unless given
#   BRANCH_ROWS   branches listed at each end, 20 unless given
set database $::env(BRANCH_DB)
set spef [expr {[info exists ::env(BRANCH_SPEF)] ? $::env(BRANCH_SPEF) : ""}]
set ::branch_clock [expr {[info exists ::env(BRANCH_CLOCK)] ? $::env(BRANCH_CLOCK) : "clk_core"}]
set rows [expr {[info exists ::env(BRANCH_ROWS)] ? $::env(BRANCH_ROWS) : 20}]
set sdc constraints/func.sdc
foreach path [list $database $sdc {*}$spef] {
    if {![file exists $path]} {
        puts "FAIL clock branches: $path not found"
        exit 1
    }
}

read_db $database
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners ss tt
foreach corner {ss tt} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    foreach corner {ss tt} {
        read_spef -corner $corner $spef
    }
    puts "parasitics: $spef"
} else {
    source $::env(LAYER_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}
sta::find_timing

# every load of the tree with the tree cells ahead of it, a gate marked G:
set block [ord::get_db_block]
set term [$block findBTerm $branch_clock]
if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "FAIL clock branches: no port $branch_clock"
    exit 1
}
set chains [dict create]
set stack [list [list [$term getNet] {}]]
while {[llength $stack]} {
    lassign [lindex $stack end] net cells
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend stack [list [[$inst findITerm Y] getNet] [concat $cells [list [$inst getName]]]]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend stack [list [[$inst findITerm GCLK] getNet] [concat $cells [list "G:[$inst getName]"]]]
        } else {
            dict set chains "[$inst getName]/[[$iterm getMTerm] getName]" [list $iterm $cells]
        }
    }
}

# midway between the early and the late arrival of the edge, less the edge's time (ps)
proc arrival {pin edge} {
    global branch_clock
    set vertex [lindex [$pin vertices] 0]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set edge_time [[sta::find_clock $branch_clock] time $edge]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name source]} continue
            if {$corner ne "ss" || $name ne $branch_clock || $source ne $mark} continue
            set time [expr {[$path arrival] - $edge_time}]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return ""
    }
    return [expr {([dict get $found min] + [dict get $found max]) / 2 * 1e12}]
}

set pins {}
set missing 0
dict for {name entry} $chains {
    lassign $entry iterm cells
    set inst [$iterm getInst]
    set edge [expr {[regexp {^(SDFL|DFFL|DLL)} [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set time [arrival [sta::find_pin $name] $edge]
    if {$time eq ""} {
        incr missing
        continue
    }
    set gate free
    foreach cell $cells {
        if {[string match G:* $cell]} {
            set gate [string range $cell 2 end]
        }
    }
    lappend pins [list $time $name $gate]
}
if {$missing || ![llength $pins]} {
    puts "FAIL clock branches: $missing of [dict size $chains] clock pins without an arrival"
    exit 1
}
set pins [lsort -real -index 0 $pins]
set first [lindex $pins 0 0]
set last [lindex $pins end 0]
puts [format "clock %s, ss: %d clock pins, arrival %.1f to %.1f ps, skew %.1f ps" $branch_clock [llength $pins] $first $last [expr {$last - $first}]]
foreach step {10 20 30 40} {
    set late 0
    set early 0
    foreach pin $pins {
        if {[lindex $pin 0] > $last - $step} { incr late }
        if {[lindex $pin 0] < $first + $step} { incr early }
    }
    puts [format "  pins within %d ps of the latest: %d; of the earliest: %d" $step $late $early]
}

set branches [dict create]
foreach pin $pins {
    dict lappend branches [lindex $pin 2] [lindex $pin 0]
}
set table {}
dict for {gate times} $branches {
    lappend table [list $gate [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts "latest branches (gate, pins, earliest and latest arrival in ps):"
foreach row [lrange [lsort -real -decreasing -index 3 $table] 0 [expr {$rows - 1}]] {
    puts [format "  %-50s %5d %7.1f %7.1f" {*}$row]
}
puts "earliest branches:"
foreach row [lrange [lsort -real -index 2 $table] 0 [expr {$rows - 1}]] {
    puts [format "  %-50s %5d %7.1f %7.1f" {*}$row]
}

# the tree cells ahead of the latest pin of each of the five latest branches and ahead of the
# earliest pin, with the arrival at each input
set shown {}
foreach row [lrange [lsort -real -decreasing -index 3 $table] 0 4] {
    foreach pin [lreverse $pins] {
        if {[lindex $pin 2] eq [lindex $row 0]} {
            lappend shown $pin
            break
        }
    }
}
foreach pin [concat $shown [list [lindex $pins 0]]] {
    lassign $pin time name
    puts [format "path to %s (%.1f ps):" $name $time]
    foreach cell [lindex [dict get $chains $name] 1] {
        set inst [string map {G: ""} $cell]
        set input [expr {[string match G:* $cell] ? "CLK" : "A"}]
        set master [[[$block findInst $inst] getMaster] getName]
        set at [arrival [sta::find_pin $inst/$input] rise]
        puts [format "  %-40s %-24s %7s" $inst $master [expr {$at eq "" ? "-" : [format %.1f $at]}]]
    }
}

# clock gates' clock pins over 45 ps at SS, with their net
puts "clock gate pins over 45 ps at SS (slew at SS and TT in ps, net):"
foreach scene {ss tt} {
    set scenes($scene) [list [sta::find_scene $scene]]
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
    set slew {}
    foreach scene {ss tt} {
        set value [string trim [$vertex slew_scenes_string rise $scenes($scene) max 0 3]]
        if {![string is double -strict $value]} {
            puts "FAIL clock branches: unread slew '$value' at [$inst getName]/CLK"
            exit 1
        }
        lappend slew $value
    }
    if {[lindex $slew 0] > 45.0} {
        lappend gates [list {*}$slew [$inst getName] [[$iterm getNet] getName]]
    }
}
foreach row [lsort -real -decreasing -index 0 $gates] {
    puts [format "  %7.1f %7.1f  %-50s %s" {*}$row]
}
