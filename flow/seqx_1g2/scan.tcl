# -----------------------------------------------------------------------------
# scan.tcl : seqx_1g2 scan flop swap ahead of placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 2_pdn

# Only clk and apb_pclk are scanned. Flops with an asynchronous reset (reset
# synchronizers, TAP, BIST control) have no scan twin and stay as they are.
swap_scan_flops [list $scan_core_clock $scan_apb_clock] $scan_excluded scan_en
global_connect

save_stage 3_scan
