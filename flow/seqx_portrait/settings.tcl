# -----------------------------------------------------------------------------
# settings.tcl : seqx_portrait layout settings by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
set design                  seqx
set threads                 8
set platform_dir            [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set layout_dir              [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/seqx_portrait/layout"}]
set synth_netlist           [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/seqx_portrait/synth/seqx.v"}]
set flow_sdc                [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set vt_flavors              {L SL}
set corners                 {ss ff}
set setup_corner            ss

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The slot is the 1.0 outline turned by a quarter, with the same core
# margin. The utilization is the 1.0 target, which the floorplan check holds.
set utilization             0.46
set aspect_ratio            0.615
set die_width               183.060
set die_height              297.600
set core_margin             2.16
set site_width              0.054
set row_height              0.270
set macro_ram               fakeram7_256x256
set macro_regfile           fakeregfile_128x64
set ram_halo                2.0
set regfile_halo            1.0

# Macros in a west and an east column of three, pin edges facing the logic
# band between them; rows puts them in two rows of pairs along the north.
set macro_plan              columns
set pin_channel             20.0

# Column slots from north to south. Line n of the window is in bank n mod 4
# and line k of the dictionary in bank k mod 2, so every read of two
# adjacent lines takes one macro from each column.
set west_column             {u_dictionary.g_bank[0] u_window.g_schedule[0] u_window.g_schedule[2]}
set east_column             {u_dictionary.g_bank[1] u_window.g_schedule[1] u_window.g_schedule[3]}

# Rows plan: the dictionary pair over window pair 0, both window pairs in
# the row nearest the logic
set north_row               {u_dictionary.g_bank[0] u_dictionary.g_bank[1]}
set south_row               {u_window.g_schedule[0] u_window.g_schedule[1] u_window.g_schedule[2] u_window.g_schedule[3]}

# M7 share kept free for the packet buses crossing north to south
set m7_period_tracks        150
set m7_reserved_tracks      50
set m7_pitch                0.064
# The slot is 19 periods and a few tracks wide; the tracks past the last
# whole period are reserved too.
set m7_min_share            0.3334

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
# Each M5 pair over the cells is fed from the rails by V2 to V4 stacks at
# every row. The band's current density is about that of 1.0, where the rails
# took 4.6 of their 5.0 mV, so the pairs stand 5.4 um apart, not 10.8.
set m5_strap_pitch          5.4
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
# Spare cells
# -----------------------------------------------------------------------------
# Clusters on a grid over the logic band, inserted ahead of the scan chains
# and the tree; each row of the list is a kind, its cell and its count.
set spare_rows              12
set spare_columns           4
set spare_cluster           {flop SDFHx1_ASAP7_75t_L 1 inv INVx2_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 1 ao21 AO21x1_ASAP7_75t_L 1 oa21 OA21x2_ASAP7_75t_L 1 xor2 XOR2x1_ASAP7_75t_L 1 tie TIELOx1_ASAP7_75t_L 1}
set spare_margin            6.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density           0.62
# Beside each macro's pin edge its buses turn into the logic, so the global
# placer holds a strip there to a lower density.
set place_band_depth        25.0
set place_band_density      40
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
# M2 and M3 keep room for pin access; the upper layers carry long wires only.
set pin_layer_adjustment    0.25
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
