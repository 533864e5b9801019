set_thread_count $::env(THREADS)
set build $::env(BUILD)
read_db $build/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set test_mode [[$block findBTerm test_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]

# clock gates pass the clock in test mode
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $test_mode} {
            $enable disconnect
            $enable connect $test_mode
        }
        incr gates
    }
}

# scan twins of the same drive: DFFHQN to SDFH, DFFLQN to SDFL, in LVT as the kit update bans SLVT scan flops
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend kept $inst
        }
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : $vt}]]
    if {$twin eq "NULL"} {
        error "[$inst getName]: no scan twin for [$master getName]"
    }

    # the twin has more pins, which swapMaster refuses, so it is a new instance under the old name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}

# only reset synchronizers may keep a flop without a twin, recognized by a reset port on an asynchronous pin
foreach inst $kept {
    set from_port 0
    foreach pin {RESETN SETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            set from_port 1
        }
    }
    if {!$from_port} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin and is not a reset synchronizer"
    }
}

global_connect
puts "scan: $swapped flops swapped, $gates clock gates on test_mode, [llength $kept] reset synchronizer flops kept off the chains"

write_db $build/3_scan.odb
