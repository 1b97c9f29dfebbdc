# -----------------------------------------------------------------------------
# route_reserve.tcl : global route overflow at one M4 to M7 reserve
# -----------------------------------------------------------------------------
# Environment: FLOW_DIR, LAYOUT_DIR, FLOW_SDC and RESERVE, the share of the
# M4 to M7 tracks held back, in place of the settings' upper layer share.

source $::env(FLOW_DIR)/setup.tcl
open_stage 5_cts 1

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $::env(RESERVE)

set report $::env(RESERVE_REPORT)
file delete $report
global_route -congestion_report_file $report -allow_congestion
# The flow's own check prints the overflow and fails on any.
if {[catch {check_congestion $report} message]} {
  puts "RESERVE $::env(RESERVE) overflow: $message"
} else {
  puts "RESERVE $::env(RESERVE) no overflow"
}
