set_thread_count $::env(THREADS)
set build $::env(BUILD)
read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with pins on the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Run route-2 dropped 3.6% on VDD with M6 at 0.288 um, M7 at a 10.8 um pitch and M8 and M9 1.6 um wide
# at 25 um; most of it was in the few vias between M5 and M9 and along M8 and M9. M6 is wider, and M7, M8
# and M9 twice as dense, M8 and M9 at their widest, which multiplies the cuts from M6 up. M7 carried 3%
# of the signal demand, and M8 and M9 carry no signals.
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# default V6 arrays stand 34 nm apart, the rules ask for 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# default V8 arrays break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the core M5 straps cross them and land on their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
    -cells {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/2_pdn.odb
