# One mode's constraints read back on the final netlist at one corner, for
# sdc_readback.py. Without READBACK_SPEF only the port delays are listed.

source flow/settings.tcl
set corner $env(READBACK_CORNER)
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_verilog $env(READBACK_NETLIST)
link_design lahr_orb

puts "READ sdc begin"
read_sdc $env(READBACK_SDC)
puts "READ sdc end"

# Port delays as the timer holds them, from its own dump of the constraints,
# one DELAY line a port, side and data edge
proc port_delay {kind args} {
    set value [lindex $args 0]
    if {![string is double -strict $value]} { error "set_${kind}_delay with no number: $args" }
    set clock -
    set clock_edge rise
    set sides {min max}
    set edges {rise fall}
    set reference -
    set ports {}
    for {set at 1} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock { set clock [lindex $args [incr at]] }
            -clock_fall { set clock_edge fall }
            -min { set sides min }
            -max { set sides max }
            -rise { set edges rise }
            -fall { set edges fall }
            -add_delay {}
            -reference_pin { set reference [lindex $args [incr at]] }
            default {
                if {[string match -* $word]} { error "set_${kind}_delay option $word is not read" }
                lappend ports {*}$word
            }
        }
    }
    foreach port $ports {
        foreach side $sides {
            foreach edge $edges {
                puts [join [list DELAY $kind $port $side $edge $clock $clock_edge $value $reference] \t]
            }
        }
    }
}

write_sdc -no_timestamp -digits 6 $env(READBACK_DUMP)
set reader [interp create -safe]
foreach kind {ports pins clocks} { $reader eval [list proc get_$kind {args} {lindex $args end}] }
$reader eval { proc unknown {args} {} }
$reader alias set_input_delay port_delay input
$reader alias set_output_delay port_delay output
$reader invokehidden source $env(READBACK_DUMP)
interp delete $reader

# Slack with the analysis settings of the sign-off
if {$env(READBACK_SPEF) ne ""} {
    puts "READ spef begin"
    read_spef $env(READBACK_SPEF)
    puts "READ spef end"
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # OpenSTA passes no clock edge through an integrated clock gate whose test
    # enable is held at 1, which would leave every flop behind a register
    # gate untimed in shift, where the sign-off times it. Where the
    # constraints hold scan_en at 1, it is held at the scan flops' own SE pins
    # instead, which leaves the register gates open, as they are in shift.
    # The spare flops keep their tied SE pins.
    set scan_enable [get_ports -quiet scan_en]
    if {[llength $scan_enable] && [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
        unset_case_analysis $scan_enable
        set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*" *] -filter "name == SE"]
        puts "scan_en held at the scan flops' SE pins"
    }
    puts "UNIT [sta::time_ui_sta 1]"
    foreach clock [all_clocks] { puts "PERIOD [get_name $clock] [get_property $clock period]" }
    puts "SLACK setup [worst_slack -max]"
    puts "SLACK hold [worst_slack -min]"
}
puts DONE
