# Power grid: rails, straps up to M9, and straps over every macro

set input_db 1_3_pins
source flow/load.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The block's supply pins are its M9 straps, and M8 and M9 carry
# nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch_m5 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch_m6 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch_m7 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $strap_pitch_m8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $strap_pitch_m9 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the kit's rules, so these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids. The register files have M4 rails inside, so M5 straps cross
# each one at the pitch of its own rails and join the core grid's M6.
foreach {master rail_pitch} {fakeregfile_128x64 0.768 fakeregfile_64x64 1.536 fakeregfile_32x46 1.536} {
    define_pdn_grid -macro -cells $master -name $master -voltage_domains CORE -halo {0.5 0.5}
    add_pdn_stripe -grid $master -layer M5 -width 0.216 -pitch $rail_pitch -offset 0.3
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/1_4_grid.odb
write_def $build_dir/1_4_grid.def
