# Release 1.1 ECO, first step: the netlist change on the routed database of
# release 1.0, and the placement of the new cells with every start cell locked.
#
# In each macro channel one inverter gives the inverted test_mode, every
# macro write and read enable goes through an AND with it before it reaches
# the clock gate and the macro, and one tie cell holds the test enable of the
# channel's clock gates low. The wires of every net whose pins change are
# removed here and routed in the next step.

source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }

set start_db $env(ECO_START_DB)
set eco_dir $env(ECO_DIR)
read_db $start_db

set block [ord::get_db_block]
set db [ord::get_db]

# Start state
set start_status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_location [$inst getName] [$inst getLocation]
}

# Fill comes out, and goes back in after routing
remove_fillers

# New cells
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach master [list $inverter_master $gate_master $tie_master] {
    if {$master eq "NULL" || $master eq ""} { error "ECO cell master missing" }
}

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL" || $inst eq ""} { error "could not create $name" }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL" || $net eq ""} { error "could not create net $name" }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "instance $name not found" }
    return $inst
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The inverted test_mode starts at the output of the port's input buffer
set test_mode_port [$block findBTerm test_mode]
set test_mode_input [[lindex [[$test_mode_port getNet] getITerms] 0] getInst]
set test_mode_net [pin_net $test_mode_input Y]
puts "test_mode reaches the core on [$test_mode_net getName] from [$test_mode_input getName]"

set changed_nets [dict create]
dict set changed_nets [$test_mode_net getName] "gains the channel inverters"
set new_insts {}
set inverters {}
set gated [dict create]
set channel 0
foreach pair $macro_pairs {
    set clock_gates {}
    foreach macro $pair {
        foreach side {write read} {
            lappend clock_gates [find_inst $macro.u_${side}_clock_gate.u_icg]
        }
    }

    # Inverted test_mode of the channel
    set inverter [new_cell $inverter_master eco_test_mode_inverter_$channel]
    set inverted [new_net eco_test_mode_n_$channel]
    lappend inverters $inverter
    [$inverter findITerm Y] connect $inverted
    dict set changed_nets [$inverted getName] "new"
    lappend new_insts $inverter
    set gates_here {}

    # Enables, gated once a net, for the clock gate and the macro together
    foreach macro $pair {
        set ram [find_inst $macro.g_macro.u_macro]
        foreach side {write read} macro_pin {wen_in ren_in} {
            set clock_gate [find_inst $macro.u_${side}_clock_gate.u_icg]
            set enable [pin_net $clock_gate ENA]
            if {[[pin_net $ram $macro_pin] getName] ne [$enable getName]} {
                error "$macro: $macro_pin and the $side clock gate's enable are on different nets"
            }
            set name [$enable getName]
            if {![dict exists $gated $name]} {
                set gate [new_cell $gate_master eco_${macro}_${side}_enable_gate]
                set output [new_net eco_${macro}_${side}_enable]
                [$gate findITerm A] connect $enable
                [$gate findITerm B] connect $inverted
                [$gate findITerm Y] connect $output
                dict set gated $name [list $gate $output]
                dict set changed_nets $name "loses the clock gate and macro enable pins"
                dict set changed_nets [$output getName] "new"
                lappend new_insts $gate
                lappend gates_here $gate
            }
            lassign [dict get $gated $name] gate output
            foreach iterm [list [$clock_gate findITerm ENA] [$ram findITerm $macro_pin]] {
                $iterm disconnect
                $iterm connect $output
            }
            dict lappend gate_loads [$gate getName] $clock_gate
        }
    }

    # Test enable of the channel's clock gates held low
    set tie [new_cell $tie_master eco_clock_gate_tie_$channel]
    set low [new_net eco_clock_gate_test_enable_$channel]
    [$tie findITerm L] connect $low
    dict set changed_nets [$low getName] "new"
    lappend new_insts $tie
    foreach clock_gate $clock_gates {
        set iterm [$clock_gate findITerm SE]
        set old [$iterm getNet]
        dict set changed_nets [$old getName] "loses a clock gate's test enable"
        $iterm disconnect
        $iterm connect $low
    }

    # Starting places: each gate at its clock gates, the inverter and the
    # tie cell among them
    foreach gate $gates_here {
        lassign [centre [dict get $gate_loads [$gate getName]]] x y
        $gate setLocation $x $y
    }
    lassign [centre $gates_here] x y
    $inverter setLocation $x $y
    lassign [centre $clock_gates] x y
    $tie setLocation $x $y
    incr channel
}

# Dead buffers. A scan enable buffer that fed only clock gates now drives
# nothing, so it goes, and its input net loses a pin.
set removed {}
set removed_nets {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
        set function [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV)} $function]} { error "[$driver getName] ($function) drives nothing after the change" }
        set input [pin_net $driver A]
        lappend removed "[$driver getName] $function"
        lappend removed_nets $name
        dict set changed_nets [$input getName] "loses a dead buffer"
        dict unset changed_nets $name
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set sweeping 1
    }
}
puts "removed: [llength $removed] dead buffers: $removed"

# test_mode along the macro row. From the west edge one net reached the
# eastern channels with 0.38 ns of slew at SS, over the 0.32 ns limit, so
# two buffers at channels 3 and 6 each take the channels east of them.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set feed $test_mode_net
foreach inverter $inverters index [lsearch -all $inverters *] {
    if {$index == 3 || $index == 6} {
        set buffer [new_cell $buffer_master eco_test_mode_buffer_$index]
        set buffered [new_net eco_test_mode_$index]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation {*}[$inverter getLocation]
        dict set changed_nets [$buffered getName] "new"
        lappend new_insts $buffer
        set feed $buffered
    }
    [$inverter findITerm A] connect $feed
}

foreach inst $new_insts {
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $new_insts] ([llength [dict keys $gated]] enable gates, $channel inverters, $channel tie cells, 2 buffers)"

# Only the new cells move
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
        if {[$inst getLocation] ne [dict get $start_location $name]} { error "start cell $name moved" }
    }
}
check_placement
global_connect

# Wires of every changed net are routed again
set wired 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr wired
    }
}
puts "changed nets: [dict size $changed_nets], of which $wired lost their wires"

file mkdir $eco_dir
set file [open $eco_dir/changed_nets.txt w]
dict for {name reason} $changed_nets { puts $file "$name\t$reason" }
close $file
set file [open $eco_dir/removed_cells.txt w]
foreach line $removed { puts $file [join $line "\t"] }
close $file
set file [open $eco_dir/removed_nets.txt w]
foreach name $removed_nets { puts $file $name }
close $file
set file [open $eco_dir/new_cells.txt w]
foreach inst $new_insts {
    set box [$inst getBBox]
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[expr {[$box xMin] / 1000.0}]\t[expr {[$box yMin] / 1000.0}]"
}
close $file

write_db $eco_dir/eco_1_placed.odb
write_def $eco_dir/eco_1_placed.def
