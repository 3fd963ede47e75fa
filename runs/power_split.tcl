# Power of a final database at TT in func, from the activity of one simulation

source flow/settings.tcl
set final $env(POWER_FINAL)
set activity $env(POWER_VCD)
set scope $env(POWER_SCOPE)
set out $env(POWER_OUT)
foreach file [list $final/lahr_orb.def $final/lahr_orb.spef sdc/lahr_orb_func.sdc $activity] {
    if {![file readable $file]} { error "cannot read $file" }
}
file mkdir $out

# Database and typical corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $typical_libs { read_liberty $lib }
read_def $final/lahr_orb.def
read_spef $final/lahr_orb.spef

read_sdc sdc/lahr_orb_func.sdc
set_propagated_clock [all_clocks]

read_vcd -scope $scope $activity

# Groups and instances
report_power -digits 6 > $out/groups.txt
report_power -instances [get_cells *] -digits 8 -format json > $out/instances.json

# Activity of every pin on a net and where it came from, so that the tables
# can refuse a pin that the dump missed
set table [open $out/pins.tsv w]
puts $table "pin\tdirection\tdensity\tduty\torigin"
foreach pin [get_pins */*] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    lassign [get_property $pin activity] density duty origin
    puts $table [join [list [get_full_name $pin] [get_property $pin direction] $density $duty $origin] \t]
}
close $table

set clocks [open $out/clocks.tsv w]
foreach clock [all_clocks] {
    puts $clocks "[get_full_name $clock]\t[get_property $clock period]"
}
close $clocks
puts "POWER SPLIT DONE"
