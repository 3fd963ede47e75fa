# Pins on the edges that face their neighbours

set input_db 1_2_macros
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} { error "no port matches $pattern" }
    return $names
}

proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

# The x span of each macro pair, west to east
set spans {}
foreach pair $macro_pairs {
    set left 1e9
    set right -1e9
    foreach wrapper $pair {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string first "$wrapper." [$inst getName]] == 0} {
                set box [$inst getBBox]
                set left [expr {min($left, [$box xMin] / double($dbu))}]
                set right [expr {max($right, [$box xMax] / double($dbu))}]
            }
        }
    }
    lappend spans [list $left $right]
}

proc over_pair {edge index names} {
    lassign [lindex $::spans $index] left right
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $left $right]
}

# Core clock and reset in the middle of the north edge
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 0.96}] $die_height] -force_to_die_boundary

# Mesh stop, north. Headers above the header pair, cache requests and
# responses above the cache pair, then each data lane above its own pair.
over_pair top 0 [concat [port_names mesh_io_header*] [port_names mesh_io_valid] [port_names mesh_io_ready*]]
over_pair top 1 [concat [port_names mesh_cache_req*] [port_names mesh_cache_rsp*]]
for {set lane 0} {$lane < 8} {incr lane} {
    set low [expr {64 * $lane}]
    set high [expr {$low + 63}]
    set names [concat [bus_bits mesh_io_data $low $high] [bus_bits mesh_cache_data $low $high]]
    if {$lane == 0} { lappend names mesh_cache_data_valid mesh_cache_data_ready }
    over_pair top [expr {$lane + 2}] $names
}

# Link layer, south. Sideband, valid and credits below the two west pairs,
# where the arbiter and the credit counters sit.
set west_pairs [list [lindex $spans 0 0] [lindex $spans 1 1]]
set_io_pin_constraint -pin_names [concat [port_names link_slot_sideband*] [port_names link_slot_valid] \
    [port_names link_credit_*]] -region [format "bottom:%.3f-%.3f" {*}$west_pairs]
for {set lane 0} {$lane < 8} {incr lane} {
    set low [expr {64 * $lane}]
    over_pair bottom [expr {$lane + 2}] [bus_bits link_slot_data $low [expr {$low + 63}]]
}

# APB, register segment and scan on the west edge
set_io_pin_constraint -pin_names [port_names apb_*] -region left:*
set_io_pin_constraint -pin_names [port_names tdr_*] -region left:*
set_io_pin_constraint -pin_names [concat [port_names scan_*] [port_names test_mode]] -region left:*

# A grade that takes a released block's place on the chip keeps that
# release's pins: with a pin file (flow/release_pins.py), every signal pin is
# placed where the release has it, with its layer and size, and the plan
# above only stands for the record. Without one, the pins are placed by the
# plan.
if {$pin_file ne ""} {
    set file [open $pin_file]
    set placed 0
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
        incr placed
    }
    close $file
    set ports [llength [get_ports *]]
    puts "placed $placed pins from $pin_file; the netlist has $ports ports"
    if {$placed != $ports} { error "the pin file has $placed pins and the netlist $ports ports" }
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

write_db $build_dir/1_3_pins.odb
write_def $build_dir/1_3_pins.def
