# Release 2.2.1 ECO, third step: the changed nets routed on M2 to M5 alone,
# in a scratch session from the trimmed DEF.
#
# The router otherwise also moves neighbouring wires and clock trunks, and
# with a lower top layer it stops at their old guides. So every other routed
# net is made special here, with its shapes as special wires, and the router
# sees them only as obstructions. The next step takes the changed nets' new
# wires from this session's DEF.

source flow/settings.tcl
set_thread_count $threads
set eco_dir $env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco_dir/eco_2_trimmed.def

set block [ord::get_db_block]

set changed [dict create]
set file [open $eco_dir/changed_nets.txt]
foreach line [split [string trim [read $file]] "\n"] {
    dict set changed [lindex [split $line "\t"] 0] 1
}
close $file

# Held nets. A clock net's wider spacing is kept as a blockage around its
# wires from M3 up, since special wires carry no rule.
proc hold_net {net} {
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set margins {}
    if {$rule ne "NULL"} {
        foreach layer_rule [$rule getLayerRules] {
            set layer [$layer_rule getLayer]
            if {[$layer getRoutingLevel] >= 3} {
                dict set margins [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            if {[dict exists $margins [$layer getName]]} {
                set margin [dict get $margins [$layer getName]]
                odb::dbObstruction_create [ord::get_db_block] $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
            }
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set shapes 0
set open {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $name }
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "held nets: $held with $shapes shapes; changed nets to route: [dict size $changed]"
if {[llength $open]} { error "nets without wires that are not in the change: [lrange $open 0 9]" }

# Changed nets, on M2 to M5
set eco_layers M2-M5
set_routing_layers -signal $eco_layers -clock $eco_layers
set_global_routing_layer_adjustment $eco_layers $routing_adjustment
global_route -congestion_report_file $eco_dir/congestion_eco.rpt
detailed_route -output_drc $eco_dir/drc_eco_route.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

write_def $eco_dir/eco_3_routed_scratch.def
