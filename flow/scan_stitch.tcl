# Scan chains stitched by location, one clock domain each

set input_db 2_1_global_place
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by the clock that reaches them, through the clock gates
set domain_of {}
foreach {clock chains} $scan_domains {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain_of $inst]} { error "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock" }
        dict set domain_of $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
        error "[$inst getName] has no clock of the scan domains"
    }
}

proc net_of {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a net that drives nothing, with its driver and whatever fed only that
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    set inputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dangling $input }
}

# Each domain is cut into equal slices by x, west to east, and each slice is
# walked in bands of ten rows, alternately east and west, so that one chain
# stays within its slice.
set band [expr {10 * $row_height * $dbu}]
foreach {clock chains} $scan_domains {
    set flops {}
    dict for {inst domain} $domain_of {
        if {$domain ne $clock} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set chain_count [llength $chains]
    set start 0
    foreach chain $chains {
        set index [lsearch $chains $chain]
        set end [expr {($index + 1) * $count / $chain_count}]
        set slice [lrange $flops $start [expr {$end - 1}]]
        set start $end
        if {[llength $slice] > $scan_chain_limit} {
            error "chain $chain of $clock: [llength $slice] flops, over $scan_chain_limit"
        }
        set ordered {}
        foreach flop $slice {
            lassign $flop x y inst
            set row [expr {int($y / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $row $key $inst]
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

        set previous [$block findNet "scan_in\[$chain\]"]
        foreach flop $ordered {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous
            set previous [net_of $inst QN "scan_q_[$inst getId]"]
        }

        # The RTL ties each scan output low; the chain's last flop drives it now
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        remove_dangling $old
        puts "scan chain $chain: $clock, [llength $ordered] flops"
    }
}

# The netlist is whole now: every endpoint constrained, every supply pin on
# the grid, and every macro inside the core, on its place and clear of others
check_setup -unconstrained_endpoints > $build_dir/2_2_unconstrained.txt
set file [open $build_dir/2_2_unconstrained.txt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} { error "unconstrained endpoints:\n$unconstrained" }

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {!$inside || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        error "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

write_db $build_dir/2_2_scan_stitch.odb
write_def $build_dir/2_2_scan_stitch.def
write_verilog -remove_cells $tap_master $build_dir/2_2_scan_stitch.v
