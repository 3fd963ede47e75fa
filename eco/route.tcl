# Release 1.1 ECO, second step: routes only the changed nets, in a scratch
# session from the placed DEF.
#
# The router otherwise also moves neighbouring wires and the clock trunks,
# and neither fixed wires nor don't-touch nets stop it. So every other routed
# net is made special here, with its routed shapes as special wires, and the
# router sees them only as obstructions. The next step takes the new wires of
# the changed nets from this session's DEF.

source flow/settings.tcl
set_thread_count $threads
set eco_dir $env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco_dir/eco_1_placed.def

set block [ord::get_db_block]

set changed [dict create]
set file [open $eco_dir/changed_nets.txt]
foreach line [split [string trim [read $file]] "\n"] {
    dict set changed [lindex [split $line "\t"] 0] 1
}
close $file

# Held nets. A clock net's wider spacing rule is kept as a blockage around
# its wires from M3 up, since special wires carry no rule. Below M3 the pins
# of the changed nets' cells lie too close to the clock pins for that.
proc hold_net {net} {
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set margins {}
    if {$rule ne "NULL" && $rule ne ""} {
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
            if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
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
    if {$wire eq "NULL" || $wire eq ""} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $name }
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "held nets: $held with $shapes shapes; changed nets to route: [dict size $changed]"
if {[llength $open]} { error "nets without wires that are not in the change: [lrange $open 0 9]" }

# Changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $eco_dir/congestion_eco.rpt
detailed_route -output_drc $eco_dir/drc_eco_route.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1

write_def $eco_dir/eco_2_routed_scratch.def
