# -----------------------------------------------------------------------------
# setup.tcl : settings and shared procedures for seqx_portrait
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/seqx_portrait/settings.tcl
# The comparison floorplan is built with MACRO_PLAN=rows.
if {[info exists ::env(MACRO_PLAN)]} {
  set macro_plan $::env(MACRO_PLAN)
}
# The clock report in lib/ is a script of its own, run by the checks.
foreach library {checks eco pins reports scan stage} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/seqx_portrait/spares.tcl
