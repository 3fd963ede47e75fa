# One register gate before the 46 flops of table line 5, in a copy of a
# placed stage. An early enable comes from the line's staged select register,
# as the RTL's will; a late one from the D input of posted_eligible, the
# table's slowest path, so that it misses at SS; an off one from test_mode,
# which the functional modes hold at 0, so that the flops get no clock.

source flow/settings.tcl
set stage $env(CASE_STAGE)
set out $env(CASE_OUT)
foreach lib [concat [corner_libs SS] $macro_libs] { read_liberty $lib }
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

set flops [get_cells {u_conflict_table.write_line[5]*}]
if {[llength $flops] != 46} { error "table line 5 has [llength $flops] flops, not 46" }
set first [sta::sta_to_db_inst [lindex $flops 0]]
set clock_net [[$first findITerm CLK] getNet]
set scan_enable [[$first findITerm SE] getNet]
if {$env(CASE_ENABLE) eq "late"} {
    set enable [sta::sta_to_db_net [get_nets -of_objects [get_pins {u_conflict_table.posted_eligible$*/D}]]]
} elseif {$env(CASE_ENABLE) eq "off"} {
    set enable [[$block findBTerm test_mode] getNet]
} else {
    set enable [sta::sta_to_db_net [get_nets -of_objects [get_pins {u_conflict_table.write_staged_select[5]$*/QN}]]]
}

# Gate and gated net
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] {u_conflict_table.case_line_gate.u_icg}]
set gated [odb::dbNet_create $block case_line_gated_clk]
[$gate findITerm CLK] connect $clock_net
[$gate findITerm ENA] connect $enable
[$gate findITerm SE] connect $scan_enable
[$gate findITerm GCLK] connect $gated
foreach flop $flops {
    set clock_pin [[sta::sta_to_db_inst $flop] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gated
}
global_connect

# Placed on its first flop, for the placement stage to move to their centre
$gate setLocation {*}[$first getLocation]
$gate setPlacementStatus PLACED
puts "case: [$gate getName] on [$enable getName] gates [llength $flops] flops of clock net [$clock_net getName]"

file mkdir $out
write_db $out/$stage.odb
