# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 5_cts 1

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------
# The router is let finish over congestion so that its report is written,
# and the stage then fails on any overflow.
set congestion_report $layout_dir/6_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
check_congestion $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
check_placement
global_connect
file delete $congestion_report
global_route -end_incremental
check_congestion $congestion_report

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $layout_dir/6_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 0

place_fillers
check_antennas

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_stage
report_stage 6_route

save_stage 6_route
