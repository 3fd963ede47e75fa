# Reset reach: a reset port may act only on its own synchronizer stages.
# Run in OpenSTA: RESET_NETLIST names the netlist; prints RESET REACH PASS or FAIL.

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_verilog $env(RESET_NETLIST)
link_design lahr_orb

# Allowed ends: the clear pins and inputs of the synchronizer stages, and the
# first plain stage, which takes the raw reset in scan test
set allowed {*sync_stage* *reset_delay*}
set faults 0
set ends 0

# The fanout search stops at a flop's clear pin, so the outputs of every
# asynchronously cleared flop are followed as well, once each.
foreach port {rst_n apb_rst_n tdr_rst_n} {
    set sources [get_ports $port]
    set followed {}
    while {[llength $sources]} {
        set next {}
        foreach pin [get_fanout -from $sources -endpoints_only -flat -trace_arcs all] {
            incr ends
            set name [get_full_name $pin]
            set known 0
            foreach pattern $allowed {
                if {[string first / $name] >= 0 && [string match $pattern $name]} { set known 1 }
            }
            if {!$known} {
                puts "FAIL $port reaches $name"
                incr faults
            }
            if {[regexp {^(.*)/(RESETN|SETN)$} $name -> instance] && [lsearch $followed $instance] < 0} {
                lappend followed $instance
                lappend next {*}[get_pins -quiet "$instance/Q $instance/QN"]
            }
        }
        set sources $next
    }
}

if {$ends == 0} {
    puts "FAIL no reset port reaches anything, so nothing was checked"
    incr faults
}
puts "$ends reset endpoints, $faults outside the synchronizers"
if {$faults} { puts "RESET REACH FAIL"; exit 1 }
puts "RESET REACH PASS"
