# -----------------------------------------------------------------------------
# setup.tcl : settings and shared procedures for seqx_1g2
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/seqx_1g2/settings.tcl
# The clock report in lib/ is a script of its own, run by the checks.
foreach library {checks eco pins reports scan stage} {
  source $flow_dir/lib/$library.tcl
}
