# Limits of the sequence execution engine's derivative with 128-bit memories,
# as the specification sets them. The derivative keeps the function, cycle
# behaviour, clocks, modes, port budgets, outline, pins and bump array of the
# 1.0 GHz block; each 256x256 bank is built from two 256x128 macros.
# Implementation paths, modes' SDC files, macros, crossings and feed points
# belong in signoff/seqx_m128.toml, which includes this file.

kind = "block"
kit = "asap7"
cells = 100000                       # a ceiling, twice the estimate of 50,000 placed cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.4                    # 3% of the supply at 1.25 times peak power; static drop is linear in load current

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power only

[power]
# Each macro's whole power at 1 GHz, which replaces the power groups of the kit's Liberty views.
# A 256x128 macro carries half of the 5.5 mW estimate of a 256-bit word,
# rounded up because each half repeats the row decoder and control.
macro_mw.fakeram_256x128 = 3.0       # window and dictionary banks, two macros per bank
macro_mw.fakeregfile_128x64 = 1.2    # literal buffer banks

# Clocks: core clk, APB apb_pclk, test access port tck.
# Modes: func, shift (scan shift at 100 MHz), bist (memory BIST from the TAP).

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]      # hold, setup
period_ns = 20.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0

# Port budgets, counted from the mean clock arrival at the port registers.

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "seq_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lit_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dict_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency, printed by the bench as FIGURE lines.

[[goal]]
figure = "bench_min_literal_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_min_copy_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# The outline of the 1.0 GHz block, fixed at its RTL freeze from the starting
# utilization of 46%: die 297.600 x 183.060 um. The derivative takes the same
# place in its chip, so width and height are held as well as area and aspect.

[[goal]]
figure = "die_area_um2"
max = 54479

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

[[goal]]
figure = "die_width_um"
min = 297.595
max = 297.605

[[goal]]
figure = "die_height_um"
min = 183.055
max = 183.065
