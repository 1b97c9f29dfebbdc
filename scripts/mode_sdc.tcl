# -----------------------------------------------------------------------------
# mode_sdc.tcl : one mode's constraints, written out on the final layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/seqx/setup.tcl

# Port budgets count from the mean clock arrival, which the constraints find
# on the built tree, so the written file names a reference pin for each and
# sources none of the sign-off command's SDC procedures.
set corners [list ss]
set flow_sdc $::env(MODE_SDC)
open_stage 6_final 1
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
