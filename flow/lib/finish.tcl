# -----------------------------------------------------------------------------
# finish.tcl : extraction, final database, netlist, SPEF and SDC
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 6_eco 1

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_sdc $layout_dir/6_final.sdc

read_extraction $layout_dir/6_final.spef

check_stage
report_stage 6_final

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The reserved M7 bands are left open in the abstract, so the chip's packet
# buses may cross the block there; the blockages are taken out of this
# session only.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $layout_dir/6_final.lef
