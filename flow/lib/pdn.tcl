# -----------------------------------------------------------------------------
# pdn.tcl : power grid from the bump array
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset 0.513

# Offsets place strap centres. Each free stretch between two M7 reserved
# bands holds one VDD and VSS pair in its middle.
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
set m7_half_pair [expr {($m7_strap_width + $m7_strap_spacing) / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_period -offset [expr {$m7_period - $m7_half_pair - $core_x0}]

# M8 and M9 pairs repeat eight times a bump pitch, so one pair is centred
# under every bump row and column. The pair on the die edge is left out.
set top_pair_pitch [expr {$bump_pitch / $top_pairs_per_bump}]
set top_half_pair [expr {($top_strap_width + $top_strap_spacing) / 2}]
set top_first [expr {fmod($bump_first, $top_pair_pitch)}]
if {$top_first - $top_half_pair - $top_strap_width / 2 < 0} {
  set top_first [expr {$top_first + $top_pair_pitch}]
}
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_pair_pitch -offset [expr {$top_first - $top_half_pair - $core_y0}] -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_pair_pitch -offset [expr {$top_first - $top_half_pair - $core_x0}] -extend_to_boundary -allow_out_of_core

# Cut pitches keep the upper via arrays within the deck's cut spacing. V6
# gets one column of four cuts on the narrow M7 straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4} -min_width_layers {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# Over the memories M6 is half as dense as in the core, leaving tracks for
# the signals that leave the pin channels. The wider M5 straps cross the
# macros' M4 supply pins and take four cuts a crossing up to M6.
define_pdn_grid -name rams -macro -cells $macro_ram -voltage_domains CORE \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
add_pdn_stripe -grid rams -layer M5 -width $m5_macro_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid rams -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_macro_pitch -offset 2.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name regfiles -macro -cells $macro_regfile -voltage_domains CORE \
  -halo [list $regfile_halo $regfile_halo $regfile_halo $regfile_halo]
add_pdn_stripe -grid regfiles -layer M5 -width $m5_macro_width -spacing $m5_strap_spacing \
  -pitch $m5_regfile_pitch -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_regfile_pitch -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
