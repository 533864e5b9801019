set_thread_count $::env(THREADS)
set build $::env(BUILD)
# the routed database after the post-route ECO stage (flow/eco.tcl, flow/eco_route.tcl); the kit
# update's ECO gives its own as FINAL_INPUT
read_db [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$build/5_eco.odb"}]
set block [ord::get_db_block]

# The placer fills each gap with the threshold voltage of its neighbours, so every flavour is offered.
# Fill is no cell in the SLVT share. Decap cells are left out, because their M1 can break spacing
# to wires that were routed before them.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# layout picture, signal wires and cells without the supply mesh
set ::picture_file $build/6_final.png
set ::picture_heat_map ""
gui::show "source flow/picture.tcl" false
