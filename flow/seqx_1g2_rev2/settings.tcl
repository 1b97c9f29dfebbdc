# -----------------------------------------------------------------------------
# settings.tcl : seqx_1g2-rev2 layout settings, over those of flow/seqx_1g2/
# -----------------------------------------------------------------------------

# The grade of release 1.6 runs the grade's flow with the setting below in
# place of release 1.2's, which stay as released.

# Each scan_out port gets a buffer of its own once the chains are stitched
# again by clock leaf. Without it the last flop of chain 13 drove its port
# and a gate of the output stage on one net, which sign-off's port buffer
# check refused.
set scan_out_buffers        1
