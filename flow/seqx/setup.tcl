# -----------------------------------------------------------------------------
# setup.tcl : settings and shared procedures for seqx
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/seqx/settings.tcl
# The stage scripts and the clock report in lib/ are scripts of their own.
foreach library {checks timing_eco pins reports scan_chains stage} {
  source $flow_dir/lib/$library.tcl
}
