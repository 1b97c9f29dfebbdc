# -----------------------------------------------------------------------------
# mode_sdc.tcl : one mode's constraints, written out on the final layout
# -----------------------------------------------------------------------------

source [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/seqx"}]/setup.tcl
set corners [list ss]
set_thread_count $threads
read_db $layout_dir/6_final.odb
read_libraries

# Port budgets count from the mean clock arrival at the port registers, which
# the constraints find as they are read, so the parasitics come first. The
# written file then names a reference pin for each budget and sources none of
# the sign-off command's SDC procedures.
read_spef $layout_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
