# -----------------------------------------------------------------------------
# setup.tcl : settings and shared procedures for seqx_1g2
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/seqx_1g2/settings.tcl
# A configuration that lays the block out again with a few settings changed
# names a file of them in FLOW_OVERRIDES.
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
# The stage scripts and the clock report in lib/ are scripts of their own.
foreach library {checks timing_eco pins reports scan_chains stage} {
  source $flow_dir/lib/$library.tcl
}
