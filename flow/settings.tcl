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

# Clock tree. The macro clock pins are built early at SS so that they lead the
# registers beside each macro by the advance at FF, where hold into the macros
# is judged and the lead is smallest.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_skew_limit 30
# At 833 ps the advance at FF must lie between about 7 ps (hold into the
# macros) and about 52 ps (the macro clock gates' enable check at SS, whose
# own advance is about 1.7 times the FF one), so it is targeted at 30 ps with
# a tolerance of 8, and the stage also stops when the enable check at SS
# keeps less than macro_gate_setup_least. The latency asked of the tree at SS
# was read off the stage itself: on the placement with release 1.1's pins it
# gave an advance at FF of 16.8 to 28.3 ps at -55 ps and 29.9 to 40.0 ps at
# -68 ps, and 30.3 to 38.0 ps at -63 ps (run r11's trials).
set macro_clock_advance 30
set macro_clock_advance_tolerance 8
set macro_clock_latency_slow -63
set macro_gate_setup_least 20
set macro_clock_reach 10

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
