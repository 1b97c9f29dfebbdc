# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap ahead of placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_pdn

# Only clk and apb_pclk are scanned. Flops with an asynchronous reset (reset
# synchronizers, TAP, BIST control) have no scan twin and stay as they are.
swap_scan_flops [list $scan_core_clock $scan_apb_clock] $scan_excluded scan_en
global_connect

save_stage 3_scan
