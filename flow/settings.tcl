# Lahr-ORB flow settings by stage, in um and ps

# Build folder, which a run of its own may move
if {[info exists env(FLOW_BUILD_DIR)]} {
    set build_dir $env(FLOW_BUILD_DIR)
} else {
    set build_dir build/lahr_orb
}
set synth_netlist $build_dir/synth/lahr_orb.v
set sync_list $build_dir/synth/synchronizers.txt

# Kit
if {[info exists env(PLATFORM_DIR)]} {
    set platform_dir $env(PLATFORM_DIR)
} else {
    set platform_dir $env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours. LVT is free and SLVT is kept out, so the SLVT share of
# cells is zero by construction.
set vt_flavors {L R}
set vt_names {L LVT R RVT SL SLVT}

proc corner_libs {corner} {
    global lib_dir vt_flavors vt_names
    set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
    set libs {}
    foreach flavor $vt_flavors {
        set vt [dict get $vt_names $flavor]
        dict for {group stamp} $stamps {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set slow_libs [concat [corner_libs SS] $macro_libs]
set fast_libs [concat [corner_libs FF] $macro_libs]
set typical_libs [concat [corner_libs TT] $macro_libs]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $vt_flavors { string cat $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Cells kept out. The platform's own list, then DFFHQx4, which has no scan
# twin, and the scan flops, which only the flop swap brings in.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF*}

# Synthesis
set synth_effort high
set sync_modules {orb_sync orb_reset_sync}

# Floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect_ratio 4.0
set core_margin 1.08
set row_height 0.27

# Outline frozen at RTL freeze: 265 rows of 5,300 sites, a core of
# 286.20 x 71.55 um
set frozen_rows 265
set frozen_sites 5300

# Macro row, west to east. Each pair faces its pin channel.
set macro_pairs {
    {u_io_header_0 u_io_header_1}
    {u_cache_req_store u_cache_rsp_store}
    {u_io_payload_0 u_cache_data_0}
    {u_io_payload_1 u_cache_data_1}
    {u_io_payload_2 u_cache_data_2}
    {u_io_payload_3 u_cache_data_3}
    {u_io_payload_4 u_cache_data_4}
    {u_io_payload_5 u_cache_data_5}
    {u_io_payload_6 u_cache_data_6}
    {u_io_payload_7 u_cache_data_7}
}
set channel_planned 8.0
set channel_least 6.0
set row_edge_margin 5.0
set macro_halo 1.0

# Pins. The 1.2 GHz grade keeps release 1.1's pins, from the file that
# flow/release_pins.py wrote from its final DEF.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_file flow/pins_release_1_1.txt

# Power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 5.4
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8
set macro_power_mw 2.85

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers. M8 and M9 carry only power.
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_routing_layer M2
set top_routing_layer M7
set routing_adjustment 0.25

# Placement
set place_density 0.62
set placement_setup_margin 30
set output_slew_limit 150
set threads 8

# Register clock gates. Every clock gate cell is a register gate except the
# macro wrappers' own, and a register gate takes the first class with a
# pattern that its name matches.
set clock_gate_cells ICG*
set macro_gate_pattern *.u_*_clock_gate.u_icg
set macro_gate_count 40
set register_gate_classes {
    statistics {*slot_count* *hold_count*}
    table u_conflict_table.*
    {io ingress} u_io_ingress.*
    {cache ingress} u_cache_ingress.*
    APB u_apb_regs.*
}

# Clocks are ideal at placement, so each register gate's clock pin is set
# early by the subtree that the tree will build behind it, estimated from its
# n flops and their spread s (half perimeter of their box, um) as
# cell + stage * (1 + log(n / leaf) / log(branching)) + wire * s, with one
# stage for a leaf or fewer. runs/subtree_calibration.tcl reads the figures
# off release 2.0.1's routed tree at SS (r13): 299 leaf buffers drive a mean
# of 30.0 flops over 13.4 um in 35.8 ps, the 5 to 7 levels above them branch
# about threefold, the whole tree reaches 9,098 flops over 353.6 um in
# 240.1 ps (238.7 ps at sign-off), and the macro wrappers' gate cells take
# 23.7 ps. The leaf stage and the whole tree then fix stage and wire.
set gate_subtree_cell 23.7
set gate_subtree_stage 35.0
set gate_subtree_wire 0.066
set gate_subtree_leaf 30
set gate_subtree_branching 3

# Clock tree. The macro clock pins are built early at SS so that they lead the
# registers that launch into and capture from each macro by the advance at
# FF, where hold into the macros is judged and the lead is smallest.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_skew_limit 30
# At 833 ps the advance at FF must lie between about 7 ps (hold into the
# macros) and about 52 ps (the macro clock gates' enable check at SS, whose
# own advance is about 1.7 times the FF one), so it is targeted at 30 ps, and
# the stage also stops when the enable check at SS keeps less than
# macro_gate_setup_least. Each macro clock pin is measured against the
# registers that launch into and capture from that macro. Across the 40 pins
# that spreads over 6.4 to 11.8 ps, where the registers within 10 um of each
# macro gave 7.7 ps, and one gate more moved a tree's advance by 1.5 ps, so
# the tolerance is 10 ps, the plan's largest, which still stays 13 ps above
# the window's lower end and 12 ps below its upper end. The latency asked of
# the tree at SS is read off the stage itself: on release 2.0.1's placement
# (r13, 4 threads) -63 ps, the release's own, gave 29.0 to 40.4 ps at FF, and
# -60 ps gave 30.6 to 37.1 ps with 52.9 ps of gate enable slack at SS. -59
# and -58 ps gave 25.3 to 37.1 and 27.4 to 33.9 ps, but on trees 50 ps later
# or with 46 ps of slew. On release 2.1's placement with the register gates
# (r16), -60 ps gave 29.7 to 41.8 ps and the gated table leaves 18.4 ps from
# the decision registers, -57 ps gave 30.4 to 39.3 ps and 13.2 ps, and -55 ps
# gave 26.5 to 41.5 ps and 21.5 ps. Release 2.2's spares move the placement
# a little, and the table leaves respond to the latency without any trend:
# on its placement, with the macro gates timed early there, -57 ps left them
# 23.4 ps apart, and of -55 to -61 ps only -55 ps passed all four checks
# (13.2 ps, 25.5 to 35.9 ps at FF, 123.5 ps of gate enable slack at SS).
set macro_clock_advance 30
set macro_clock_advance_tolerance 10
set macro_clock_latency_slow -55
set macro_gate_setup_least 20

# The register gates' enables are held to the macro gates' least, since the
# check and the cell are the same. In r13 each of the 18 macro gate enables
# that kept under 150 ps at this stage gained 19 to 115 ps by the routed
# database, where repair had worked on them, and the five that lost up to
# 65 ps had kept over 190 ps. The tree itself came 6.7 ps earlier at SS once
# routed (245.4 ps here, 238.7 ps at sign-off).
set register_gate_setup_least 20

# The gated table lines launch into the one-cycle compare, so their leaves
# stay within this skew of the decision registers at SS.
set table_leaf_skew_limit 15
set decision_registers {u_conflict_table.*_choice* u_conflict_table.*_eligible* u_conflict_table.*_select*}

# Router markers left after the last detailed route are routed again under a
# blockage this much larger than the marker, for at most this many rounds
set route_mend_margin 0.2
set route_mend_rounds 2

# Timing repair, both corners, and the buffers in front of registers that
# input ports still reach inside the hold margin after routing
set setup_margin 10
set hold_margin 10
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_rounds 4

# Fill, in each flavour, since a row takes only fillers of its neighbours' implant
set fill_cells {}
foreach flavor $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# Scan. Chain 0 takes the tdr_tck registers, chain 1 the apb_clk ones and
# chains 2 to 19 the clk ones.
set scan_chains 20
set scan_chain_limit 600
set scan_domains {tdr_tck {0} apb_clk {1} clk {2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}}
set scan_swap {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_ DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_ DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}

# A bad case's settings, which the checks must refuse
if {[info exists env(FLOW_SETTINGS_CASE)]} { source $env(FLOW_SETTINGS_CASE) }
