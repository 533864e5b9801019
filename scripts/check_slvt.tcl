set kit $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(FINAL_DB)
}

# cells by threshold voltage, macros, taps and fill aside
set limit 32.0
set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        puts "FAIL slvt: [$inst getName] is a [$master getName], of no known threshold voltage"
        exit 1
    }
    dict incr counts $vt
    incr cells
}
if {!$cells} {
    puts "FAIL slvt: no cells"
    exit 1
}

set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set result [format "%d of %d cells are SLVT, %.2f%% (limit %.0f%%); LVT %d, RVT %d" $slvt $cells $share $limit \
    [expr {[dict exists $counts L] ? [dict get $counts L] : 0}] [expr {[dict exists $counts R] ? [dict get $counts R] : 0}]]
if {$share > $limit} {
    puts "FAIL slvt: $result"
    exit 1
}
puts "PASS slvt: $result"
