# -----------------------------------------------------------------------------
# settings.tcl : seqx_portrait-rev2 layout settings, over those of
# flow/seqx_portrait/
# -----------------------------------------------------------------------------

# The derivative of release 1.6 runs the derivative's flow with the setting
# below in place of release 1.3's, which stay as released.

# M2 and M3 keep a little less room for pin access than the derivative's
# 0.25. With 0.25 the fixed function overflowed by one track on one edge at
# the mouth of the east column's pin channel, after hold repair on the routed
# database, as the 1.0 GHz hand-off did under window bank 1.
set pin_layer_adjustment    0.20

# The repair on the routed database reads the constraints again on the
# extracted parasitics, so that the port budgets name the reference clock
# pin that sign-off picks. Read on the routed database's first estimate, the
# pin lay 38 ps ahead of the dictionary stage flops at FF, and the repair
# left hold misses of up to 3.5 ps at dict_data inputs that the stage's own
# report showed once it read the constraints again.
set eco_extracted_budgets   1

# Each scan_out port gets a buffer of its own once the chains are stitched
# again by clock leaf. Without it the last flop of chain 15 drove, through
# one repair buffer, both scan_out[15] and the output stage of apb_pready,
# and the timing model's late apb_pready arc then took scan_out[15] at its
# largest load: 513 ps at SS against 311 ps on the layout with the check's
# 5 fF on every output.
set scan_out_buffers        1
