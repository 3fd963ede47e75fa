# Flop swap to scan flops, all but the synchronizers

set input_db 1_5_taps
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Two-flop synchronizers keep their plain flops. Reset synchronizers keep
# their asynchronous stages, which have no scan twin and so are never swapped.
set sync_prefixes {}
set file [open $sync_list]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) orb_sync$} $line -> instance]} { lappend sync_prefixes "$instance." }
}
close $file

set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123]_ASAP7_75t_)(\w+)$} $master_name -> plain flavor]} continue
    set name [$inst getName]
    set in_sync 0
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} { set in_sync 1 }
    }
    if {$in_sync} {
        incr kept
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $plain]$flavor]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops to scan flops, $kept synchronizer flops kept"

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/1_6_scan_swap.odb
write_def $build_dir/1_6_scan_swap.def
