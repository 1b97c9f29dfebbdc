# -----------------------------------------------------------------------------
# settings.tcl : seqx layout settings by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
set design                  seqx
set threads                 8
set platform_dir            [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set layout_dir              [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/seqx/layout"}]
set synth_netlist           [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/seqx/synth/seqx.v"}]
set flow_sdc                [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set vt_flavors              {L SL}
set corners                 {ss ff}
set setup_corner            ss

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization             0.46
set aspect_ratio            1.6

# Outline fixed at RTL freeze, from the synthesis of commit 4aa7815: 6,239 um2
# of cells and 17,882 um2 of macros at 46% give a core of 52,435 um2, and 31
# M7 band periods of 9.6 um give the width
set die_width               297.600
set die_height              183.060
set core_margin             2.16
set site_width              0.054
set row_height              0.270
set macro_ram               fakeram7_256x256
set macro_regfile           fakeregfile_128x64
set dictionary_pattern      *dict*
set pin_channel             20.0
set ram_halo                2.0
set regfile_channel         8.0
set regfile_halo            1.0

# M7 share kept free for the packet buses crossing north to south
set m7_period_tracks        150
set m7_reserved_tracks      50
set m7_pitch                0.064

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set south_layer             M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set bump_pitch              50.0
set bump_first              25.0

# M8 and M9 strap pairs, eight to a bump pitch
set top_strap_width         1.6
set top_strap_spacing       1.0
set top_pairs_per_bump      8

# One pair in each free stretch between M7 reserved bands
set m7_strap_width          0.288
set m7_strap_spacing        0.096
set m6_strap_width          0.288
set m6_strap_spacing        0.096
set m6_strap_pitch          5.4
set m6_macro_pitch          10.8
set m6_regfile_pitch        2.7
set m5_strap_width          0.216
set m5_strap_spacing        0.072
# Each M5 pair over the cells is fed from the rails by V2 to V4 stacks at every
# row, whose M3 and M4 pads block horizontal tracks in the strap's column, so
# the pairs stand 10.8 um apart and the stacks keep minimum-width pads on track.
set m5_strap_pitch          10.8
set m5_macro_width          0.216
set m5_regfile_pitch        2.7
set tap_distance            25
set tap_cell                TAPCELL_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains_core        15
set scan_chains_apb         1
set scan_core_clock         clk
set scan_apb_clock          apb_pclk
set scan_excluded           {*reset_sync* *u_tap* *bist_control*}
set scan_en_fanout          24
set scan_en_buffer          BUFx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density           0.62
# Below the macro row the window banks' buses turn from the pin channels into
# the logic, so the global placer holds that band to a lower density. At 40%
# the fixed function overflowed by single tracks under window bank 1, as the
# grade did.
set place_band_depth        25.0
set place_band_density      30
set place_seed              1
set port_buffer             BUFx2_ASAP7_75t_L
set reset_ports             {rst_n apb_presetn trst_n}
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------
set clock_wire_layer        M5
set clock_buffers           {BUFx12_ASAP7_75t_L}
set clock_root_buffer       BUFx24_ASAP7_75t_L
set clock_max_skew          40
set setup_margin            10
set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_layer         M4
# M2 and M3 keep room for pin access, a little less than the first share of
# 0.25, which left single overflows at the mouth of a window bank's pin
# channel; the upper layers carry long wires only.
set pin_layer_adjustment    0.20
set upper_layer_adjustment  0.10
set filler_cells            {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set hold_margin             10
set m8_resistance           8.4e-3
set m9_resistance           8.9e-3

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
set eco_setup_margin        10
set eco_hold_margin         2
