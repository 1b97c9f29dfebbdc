# -----------------------------------------------------------------------------
# eco3_settings.tcl : ECO 3 on the 1.0 GHz hand-off (seqx-eco3)
# -----------------------------------------------------------------------------

# Cells of the new term
set eco3_buffer         BUFx2_ASAP7_75t_L
set eco3_nor            NOR2x1_ASAP7_75t_L
set eco3_or_and         OA21x2_ASAP7_75t_L

# Gaps of spacer cells that a new cell may take: within this distance of
# its target, and no longer than two of the widest decaps, so that the base
# layers change only around the new cells
set eco3_search_um      10.0
set eco3_max_gap_sites  44

# Largest loss of setup slack at the seq_ready and dict_ready outputs
set eco3_ready_loss_ps  10.0
