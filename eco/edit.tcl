# Release 2.2.1 ECO, first step: the link pause connected on the spares of
# release 2.2's routed database. No cell is added, moved or resized, and the
# fill stays; only connections change.

source flow/settings.tcl
set_thread_count $threads
set eco_dir $env(ECO_DIR)
read_db $env(ECO_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare table of release 2.2
set spares [dict create]
set file [open $env(ECO_SPARES)]
foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line] || [string match name,* $line]} continue
    lassign [split $line ,] name group cell index master x y
    dict set spares $name [list $cell $master $x $y]
}
close $file
dict for {name row} $spares {
    lassign $row cell master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name of the table is not in the start database" }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master
        || [format %.3f [expr {[$box xMin] / double($dbu)}]] ne $x
        || [format %.3f [expr {[$box yMin] / double($dbu)}]] ne $y} {
        error "spare $name is not as the table lists it"
    }
}
puts "spare table: [dict size $spares] spares, each where the table has it"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "instance $name not found" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc master_of {inst} { return [[$inst getMaster] getName] }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driver"
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Shapes on the frozen layers: wires above M5 and vias whose top layer is
# above M5
proc upper_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set count 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 5} { incr count }
    }
    return $count
}

# Spares taken, nearest first from a point in database units
set used [dict create]
proc take {cell x y function} {
    global spares used block
    set best ""
    set best_distance 0
    foreach name [lsort [dict keys $spares]] {
        if {[lindex [dict get $spares $name] 0] ne $cell || [dict exists $used $name]} continue
        set inst [$block findInst $name]
        lassign [centre [list $inst]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $cell left for $function" }
    dict set used $best $function
    set inst [$block findInst $best]
    $inst setDoNotTouch 0
    return $inst
}

# Connection changes, with the nets that they touch
set changed [dict create]
set lost [dict create]
proc note {net reason} {
    global changed
    dict lappend changed [$net getName] $reason
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "could not create net $name" }
    note $net "new"
    return $net
}

proc attach {inst pin net} {
    global lost
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} return
        $old setDoNotTouch 0
        note $old "loses [$inst getName]/$pin"
        dict lappend lost [$old getName] [list [$inst getName] $pin]
        $iterm disconnect
    }
    $iterm connect $net
    if {![string match eco_* [$net getName]]} { note $net "gains [$inst getName]/$pin" }
}

# The new flop F takes the place after X in X's chain: X's QN net reaches F's
# SI, and F's QN the SI that X's QN reached
proc stitch {flop after output} {
    set link [pin_net $after QN]
    set next {}
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "[$after getName]: QN reaches [llength $next] scan inputs" }
    set successor [[lindex $next 0] getInst]
    attach $flop SI $link
    attach $successor SI $output
    return $successor
}

# APB side: apb_wdata[2] through a port buffer and a hold buffer into the
# new request field beside request_control_value[1:0]
set wdata_port [$block findBTerm {apb_wdata[2]}]
set wdata [$wdata_port getNet]
if {[llength [$wdata getITerms]]} { error "apb_wdata\[2\] is read in the start database" }
set pin_box [$wdata_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
set port_buffer [take BUFx2 $pin_x $pin_y "apb_wdata\[2\] port buffer"]
set hold_buffer [take BUFx2 $pin_x $pin_y "apb_wdata\[2\] hold buffer"]

set field_one [find_inst {u_apb_regs.request_control_value[1]$_DFF_P_}]
set field_zero [find_inst {u_apb_regs.request_control_value[0]$_DFF_P_}]
set value_flop [take SDFHx1 {*}[centre [list $field_one $field_zero]] "request_control_value\[2\], APB side"]

set wdata_buffered [new_net eco_apb_wdata_2]
set wdata_held [new_net eco_apb_wdata_2_held]
set value_n [new_net eco_request_pause_n]
attach $port_buffer A $wdata
attach $port_buffer Y $wdata_buffered
attach $hold_buffer A $wdata_buffered
attach $hold_buffer Y $wdata_held
attach $value_flop D $wdata_held
attach $value_flop CLK [pin_net $field_one CLK]
attach $value_flop SE [pin_net $field_one SE]
attach $value_flop QN $value_n
set value_next [stitch $value_flop $field_one $value_n]
puts "request field: [$value_flop getName] on [[pin_net $value_flop CLK] getName], chained after [$field_one getName] and before [$value_next getName]"

# Core side. The io_enable flop's next state is INV(AO33(rn, load_n, io_n,
# rn, load, value0_n)), which gives the load strobe of a CONTROL write, its
# complement and the core reset's complement.
set io_flop [find_inst {u_apb_regs.io_enable$_SDFFE_PP1P_}]
set io_inverter [driver [pin_net $io_flop D]]
if {![string match INV* [master_of $io_inverter]]} { error "io_enable's next state is not driven by an inverter" }
set io_select [driver [pin_net $io_inverter A]]
if {![string match AO33* [master_of $io_select]]} { error "io_enable's select is [master_of $io_select], not AO33" }
set core_reset_n [pin_net $io_select A1]
set load_n [pin_net $io_select A2]
set load [pin_net $io_select B2]
if {[[pin_net $io_select B1] getName] ne [$core_reset_n getName]
    || [[pin_net $io_select A3] getName] ne [[pin_net $io_flop QN] getName]
    || [[pin_net $io_select B3] getName] ne [[pin_net $field_zero QN] getName]} {
    error "io_enable's select is not the expected reset and load multiplexer"
}
puts "CONTROL write load [$load getName], its complement [$load_n getName], core reset complement [$core_reset_n getName]"

# Grant terms. The arbiter's choose enable is folded into three OR gates
# that read bist_mode's buffered true net, directly or through an OR. That
# net reaches them by a branch on M6 and M7, which must keep at least one pin
# or be left as a dead end. So _33774_, on the critical data_pending path,
# and remap11084 take bist_mode OR pause at their input, while remap11083
# keeps bist_mode and pause is ANDed into the complement of its output.
set bist_flop [find_inst {u_mbist.bist_mode$_SDFFE_PP0P_}]
set bist_n [pin_net $bist_flop QN]
set bist_inverters {}
foreach iterm [$bist_n getITerms] {
    if {[$iterm getInst] ne $bist_flop} { lappend bist_inverters [$iterm getInst] }
}
if {[llength $bist_inverters] != 1 || ![string match INV* [master_of [lindex $bist_inverters 0]]]} {
    error "bist_mode's complement does not reach one inverter alone"
}
set bist [pin_net [lindex $bist_inverters 0] Y]
set input_sites {{_33774_ B} {remap11084 A}}
set output_site {remap11083 D remap11690}
set choose_gates {}
foreach site [concat $input_sites [list $output_site]] {
    lassign $site name pin
    set gate [find_inst $name]
    if {[[pin_net $gate $pin] getName] ne [$bist getName]} { error "$name/$pin is not on bist_mode's net [$bist getName]" }
    lappend choose_gates $gate
}
if {[[pin_net [find_inst [lindex $output_site 2]] A] getName] ne [[pin_net [find_inst [lindex $output_site 0]] Y] getName]} {
    error "[lindex $output_site 2] does not invert the output of [lindex $output_site 0]"
}

# A clock net that reaches the clk port through buffers alone
proc ungated_clk {net} {
    global block
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[$net getName] eq "clk"}] }
        set source [driver $net]
        if {![regexp {^BUF} [master_of $source]]} { return 0 }
        set net [pin_net $source A]
    }
    return 0
}

# Pause flop, beside the grant terms, on the ungated clk leaf of the nearest
# clk flop whose chain it joins
set pause_flop [take SDFHx1 {*}[centre $choose_gates] "pause"]
lassign [centre [list $pause_flop]] px py
set neighbour ""
set neighbour_distance 0
foreach inst [$block getInsts] {
    if {![string match SDF* [master_of $inst]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} continue
    set link [[$inst findITerm QN] getNet]
    set next 0
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [master_of [$iterm getInst]]]} { incr next }
    }
    if {$next != 1} continue
    if {[upper_shapes $clock] || [upper_shapes $link] || [upper_shapes [pin_net $inst SE]]} continue
    if {![ungated_clk $clock]} continue
    lassign [centre [list $inst]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$neighbour eq "" || $distance < $neighbour_distance} {
        set neighbour $inst
        set neighbour_distance $distance
    }
}
if {$neighbour eq ""} { error "no ungated clk flop to chain the pause flop after" }

set pause_next [new_net eco_pause_next]
set pause_next_far [new_net eco_pause_next_buffered]
set pause_n [new_net eco_pause_n]
set pause_n_far [new_net eco_pause_n_buffered]
attach $pause_flop D $pause_next_far
attach $pause_flop CLK [pin_net $neighbour CLK]
attach $pause_flop SE [pin_net $neighbour SE]
attach $pause_flop QN $pause_n
set pause_next_flop [stitch $pause_flop $neighbour $pause_n]
puts "pause: [$pause_flop getName] on [[pin_net $pause_flop CLK] getName], chained after [$neighbour getName] and before [$pause_next_flop getName]"

# Grant block: bist_mode OR pause at two inputs, and the complement of the
# third gate's output ANDed with NOT pause
set input_gates [lrange $choose_gates 0 1]
set choose_hold [new_net eco_choose_hold]
set block_gate [take NAND2x1 {*}[centre $input_gates] "grant block, bist_mode or pause"]
attach $block_gate A $bist_n
attach $block_gate B $pause_n
attach $block_gate Y $choose_hold
foreach site $input_sites {
    attach [find_inst [lindex $site 0]] [lindex $site 1] $choose_hold
}
lassign $output_site name pin inverter
set complement [pin_net [find_inst $inverter] Y]
set complement_loads {}
foreach iterm [$complement getITerms] {
    if {![$iterm isOutputSignal]} { lappend complement_loads $iterm }
}
set term_gate [take AO21x1 {*}[centre [lmap iterm $complement_loads { $iterm getInst }]] "grant block at $name, its complement AND NOT pause"]
if {![string match spare_*_low [[pin_net $term_gate B] getName]]} { error "[$term_gate getName]/B is not tied low" }
set term_held [new_net eco_choose_term_held]
attach $term_gate A1 $complement
attach $term_gate A2 $pause_n
attach $term_gate Y $term_held
foreach iterm $complement_loads { attach [$iterm getInst] [[$iterm getMTerm] getName] $term_held }

# Next state of pause, by the CONTROL flops: a multiplexer of the held
# complements and the core reset's AND, with a repeater for the run east
lassign [centre [list $io_flop]] ix iy
set pause_select [new_net eco_pause_select]
set multiplexer [take AOI22x1 $ix $iy "pause next state, load multiplexer"]
attach $multiplexer A1 $load
attach $multiplexer A2 $value_n
attach $multiplexer B1 $load_n
attach $multiplexer B2 $pause_n_far
attach $multiplexer Y $pause_select
set reset_gate [take AO21x1 $ix $iy "pause next state, core reset"]
if {![string match spare_*_low [[pin_net $reset_gate B] getName]]} { error "[$reset_gate getName]/B is not tied low" }
attach $reset_gate A1 $pause_select
attach $reset_gate A2 $core_reset_n
attach $reset_gate Y $pause_next
set next_repeater [take BUFx2 $ix $iy "pause next state, repeater"]
attach $next_repeater A $pause_next
attach $next_repeater Y $pause_next_far

set pause_driver [take BUFx2 $px $py "pause complement, repeater west"]
attach $pause_driver A $pause_n
attach $pause_driver Y $pause_n_far

# CONTROL read data bit 2. Its next state is OAI21(A1, A2, B), and bit 1's
# OA332 ORs the CONTROL word select terms with cache_enable's complement.
# Bit 2 becomes OAI21(A1, A2, B AND NOT (select AND pause)).
set read_flop [find_inst {u_apb_regs.core_read_data[2]$_DFF_P_}]
set read_gate [driver [pin_net $read_flop D]]
if {![string match OAI21* [master_of $read_gate]]} { error "core_read_data\[2\]'s next state is not an OAI21" }
set read_term [pin_net $read_gate B]
set cache_flop [find_inst {u_apb_regs.cache_enable$_SDFFE_PP1P_}]
set word_gate ""
foreach iterm [[pin_net $cache_flop QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match OA332* [master_of $inst]] && [[$iterm getMTerm] getName] eq "B3"} { set word_gate $inst }
}
if {$word_gate eq ""} { error "no OA332 reads cache_enable's complement at B3" }
set word_low [pin_net $word_gate B1]
set word_high [pin_net $word_gate B2]
puts "CONTROL word select terms [$word_low getName] and [$word_high getName] from [$word_gate getName]"

lassign [centre [list $read_gate]] rx ry
set control_select [new_net eco_control_select]
set pause [new_net eco_pause]
set pause_read_n [new_net eco_pause_read_n]
set read_term_new [new_net eco_read_data_2_term]
set select_gate [take NOR2x1 $rx $ry "CONTROL word select"]
attach $select_gate A $word_low
attach $select_gate B $word_high
attach $select_gate Y $control_select
set pause_inverter [take INVx1 $rx $ry "pause, true"]
attach $pause_inverter A $pause_n_far
attach $pause_inverter Y $pause
set read_nand [take NAND2x1 $rx $ry "CONTROL read of pause, complement"]
attach $read_nand A $control_select
attach $read_nand B $pause
attach $read_nand Y $pause_read_n
set read_and [take AO21x1 $rx $ry "CONTROL read data bit 2 term"]
if {![string match spare_*_low [[pin_net $read_and B] getName]]} { error "[$read_and getName]/B is not tied low" }
attach $read_and A1 $read_term
attach $read_and A2 $pause_read_n
attach $read_and Y $read_term_new
attach $read_gate B $read_term_new

# Used spares leave the spare set. Their inputs that stay tied are listed.
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
            puts "$name/[[$iterm getMTerm] getName] stays on [$net getName]"
        }
    }
}

# The tie nets stay untouchable for the spares that are left
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# Wires: a changed net without shapes above M5 is routed again whole. One
# with such shapes may only lose pins; its wires stay, trimmed in the next
# step to the pins that it keeps.
set rerouted {}
set trimmed {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set gains [lsearch -all -inline [dict get $changed $name] {gains *}]
    if {[upper_shapes $net]} {
        if {[llength $gains] || [lsearch [dict get $changed $name] new] >= 0} {
            error "$name has wires above M5 and gains pins: [join $gains {, }]"
        }
        lappend trimmed $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "changed nets: [dict size $changed], [llength $rerouted] routed again, [llength $trimmed] trimmed: $trimmed"

file mkdir $eco_dir
set file [open $eco_dir/changed_nets.txt w]
foreach name $rerouted { puts $file "$name\t[join [dict get $changed $name] {; }]" }
close $file
set file [open $eco_dir/trimmed_nets.txt w]
foreach name $trimmed {
    foreach item [dict get $lost $name] {
        lassign $item inst_name pin
        set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
        puts $file "$name\t$inst_name\t$pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}
close $file
set file [open $eco_dir/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $file "$name\t[master_of $inst]\t[format %.3f [expr {[$box xMin] / double($dbu)}]]\t[format %.3f [expr {[$box yMin] / double($dbu)}]]\t[dict get $used $name]"
}
close $file
puts "spares used: [dict size $used]"

write_db $eco_dir/eco_1_connected.odb
write_def $eco_dir/eco_1_connected.def
