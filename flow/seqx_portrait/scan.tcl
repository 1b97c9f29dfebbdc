# -----------------------------------------------------------------------------
# scan.tcl : seqx_portrait scan flop swap and spare cells ahead of placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 2_pdn

# Only clk and apb_pclk are scanned. Flops with an asynchronous reset (reset
# synchronizers, TAP, BIST control) have no scan twin and stay as they are.
swap_scan_flops [list $scan_core_clock $scan_apb_clock] $scan_excluded scan_en

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Spare flops are scan flops already, so the stitcher and the tree take them
# with the rest of the core clock's registers.
insert_spare_cells $spare_rows $spare_columns $spare_cluster $scan_core_clock scan_en $spare_margin
global_connect

save_stage 3_scan
