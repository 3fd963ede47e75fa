# Violations that the router leaves at a macro's pins, where its own further
# rounds repeat the same wires. The nets of each marker are ripped up and
# routed again with a routing blockage over the marker on its layer, which is
# taken out once they are routed. A round repeats while markers remain.

proc route_markers {report} {
    set markers {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)} $line -> type]} {
            set nets {}
        } elseif {[regexp {srcs: (.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)} $source -> net]} { lappend nets $net }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] $nets]
        }
    }
    close $file
    return $markers
}

proc mend_route_violations {report rounds} {
    global route_mend_margin bottom_routing_layer top_routing_layer build_dir
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 0} {$round < $rounds} {incr round} {
        set markers [route_markers $report]
        puts "route mend round $round: [llength $markers] markers"
        if {![llength $markers]} return
        set blockages {}
        set nets {}
        foreach marker $markers {
            lassign $marker type layer box names
            lassign $box x1 y1 x2 y2
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {round(($x1 - $route_mend_margin) * $dbu)}] [expr {round(($y1 - $route_mend_margin) * $dbu)}] \
                [expr {round(($x2 + $route_mend_margin) * $dbu)}] [expr {round(($y2 + $route_mend_margin) * $dbu)}]]
            lappend nets {*}$names
            puts "route mend round $round: $type on $layer at $box, nets $names"
        }
        global_route -start_incremental
        foreach name [lsort -unique $nets] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        set report $build_dir/drc_mend_$round.rpt
        detailed_route -output_drc $report -bottom_routing_layer $bottom_routing_layer \
            -top_routing_layer $top_routing_layer -verbose 1
        foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    }
    set left [llength [route_markers $report]]
    if {$left} { puts "route mend: $left markers left after $rounds rounds" }
}
