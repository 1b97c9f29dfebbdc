# -----------------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics after routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 6_route 1

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment

# -----------------------------------------------------------------------------
# Figures before
# -----------------------------------------------------------------------------
read_extraction $layout_dir/6_eco_before.spef
# The port budgets name the register clock pin nearest the mean clock
# arrival, which the constraints pick as they are read. Read on the extracted
# parasitics, they pick the pin that sign-off picks on the final layout, and
# the repair below meets the budgets that sign-off checks.
if {[info exists eco_extracted_budgets] && $eco_extracted_budgets} {
  read_sdc $flow_sdc
}
set before [eco_figures]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers
set cells_before [cell_snapshot]
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

lassign [unroute_touched_nets $cells_before [cell_snapshot]] touched unrouted
puts "eco: $touched nets touched, $unrouted of them still had wires"

set congestion_report $layout_dir/6_eco_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_congestion $congestion_report

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------
detailed_route -output_drc $layout_dir/6_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 0

place_fillers
check_antennas

# -----------------------------------------------------------------------------
# Figures after, checks and reports
# -----------------------------------------------------------------------------
read_extraction $layout_dir/6_eco.spef
report_eco $layout_dir/6_eco_repair.rpt $before [eco_figures]

check_stage
report_stage 6_eco

save_stage 6_eco
