# -----------------------------------------------------------------------------
# seqx_1g2_rev2.toml : sign-off configuration of the 1.2 GHz hand-off
# -----------------------------------------------------------------------------

include = ["signoff/seqx_1g2.limits.toml", "signoff/seqx_bumps.toml"]
name    = "seqx_1g2-rev2"

# The grade's copy with its own patches, the BIST stop fix and the fixes of
# release 1.6 (make grade-rev2-source), its clock at 0.833 ns
design  = "build/seqx_1g2_rev2/source/design.json"

[files]
synth = "build/seqx_1g2_rev2/synth/seqx.v"
def   = "build/seqx_1g2_rev2/layout/6_final.def"
gds   = "build/seqx_1g2_rev2/layout/6_final.gds"

# =============================================================================
# Extra bench
# =============================================================================

# Steady copies never stall on another bank's full queue, and full queues keep their data
[[extra_bench]]
top      = "seqx_tb_banks"
files    = ["build/seqx_1g2_rev2/source/tb/seqx_tb_banks.sv"]
plusargs = ["+test=rate", "+test=conflicts +seed=1", "+test=pressure +seed=1"]

# =============================================================================
# Frozen layout
# =============================================================================

# The grade drops into the 1.0 block's place in the chip: its ports, pins,
# their order and the outline are those of release 1.0's final layout.
# Placement and clock tree are new.
[frozen]
start  = "build/seqx/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new layout of the same block in the same place: outline, ports and pins are held to the 1.0 GHz block's, so that the chip's wiring and bumps serve both"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/seqx_1g2/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seqx_1g2/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/seqx_1g2/bist.sdc"]

# =============================================================================
# Macros
# =============================================================================

# The kit's models OR writes into the old word and give the regfile the
# wrong ports, so both types use the project's own models. The typical
# views, which power and drop read, are copies without the kit's power
# groups (make power-views), so that each macro draws only its macro_mw.
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib", typical = "build/seqx/power_views/fakeram7_256x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/seqx/power_views/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# =============================================================================
# Power
# =============================================================================

# The sustained part of the peak workload, as the bench prints it.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# =============================================================================
# Crossings
# =============================================================================

# Resets assert asynchronously and are released through their synchronizers.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func", "bist"]
reason = "each reset input is released through its own two-flop reset synchronizer"

# The TAP's flops take the synchronized trst_n on their asynchronous clears, so
# that the TAP resets while tck is stopped; its assertion passes straight on.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func", "bist"]
reason = "trst_n clears the TAP controller, instruction register and BIST control register asynchronously through u_tap_reset, whose two flops time its release to tck"

# In shift the synchronizers are bypassed and the tester holds the resets.
[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn", "trst_n"]
modes  = ["shift"]
reason = "test_mode routes each reset pin around its synchronizer so that scan controls it; the tester holds the pins steady while it shifts"

# Configuration commit, four-phase
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.cfg_req$*"]
reason = "commit request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.cfg_ack$*", "u_registers.cfg_valid$*"]
reason = "commit acknowledge and core-configured flag, levels"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.held_*"]
reason = "the held set is loaded before the request rises and stays stable until the acknowledge returns; the core captures it only on the synchronized request"

# Status snapshot, four-phase
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.snap_req$*"]
reason = "snapshot request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.snap_ack$*"]
reason = "snapshot acknowledge, a level"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.snap_status*", "u_registers.snap_errors*", "u_registers.snap_frames*", "u_registers.snap_error_frames*"]
reason = "the snapshot is taken as the request rises and held until the request falls; the APB side loads it only on the synchronized acknowledge"

# Memory BIST, levels held stable while they cross
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request$*", "u_tap.bist_control*"]
reason = "BIST request, start and select, tck levels held stable while the core samples them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.bist_granted$*", "u_mbist.done$*", "u_mbist.busy$*", "u_mbist.fail*"]
reason = "BIST grant, done, busy and fail, clk levels; fail is stable before done rises and is read only after done"
