# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints, ps and fF, 1.2 GHz grade (seqx_1g2)
# -----------------------------------------------------------------------------
# The 1.0 GHz block's constraints with the core clock at 833 ps: clk's period in func and bist, and
# every bound written in core clock periods (the clk reset bound and the crossings) restated. Ports,
# uncertainty and derates are unchanged.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period   833 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tck      -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their delays and setup checks
# carry 10% in place of 5%. Their hold check keeps the view's own value,
# since an early derate on a check would ease it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# =============================================================================
# Mode
# =============================================================================

# Mission mode: scan and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
# Mission mode: the reset synchronizers drive every reset.
set_case_analysis 0 [get_ports test_mode]
# Mission mode holds the TAP in reset, so nothing of the tck domain reaches the core here; the bist mode times it.
set_case_analysis 0 [get_ports trst_n]

# =============================================================================
# Ports: drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk: sequences and literals
# =============================================================================

set core [at_mean_arrival clk]

set stream_in  [get_ports {seq_valid seq_data[*] seq_last seq_dict lit_valid lit_data[*] lit_last lit_bytes[*]}]
set stream_out [get_ports {seq_ready lit_ready}]
set_input_delay  {*}$core -max 400 $stream_in
set_input_delay  {*}$core -min   0 $stream_in
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min   0 $stream_out

# =============================================================================
# clk: dictionary load and output stream
# =============================================================================

set load_in  [get_ports {dict_valid dict_data[*] dict_last m_axis_tready}]
set load_out [get_ports {dict_ready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$core -max 500 $load_in
set_input_delay  {*}$core -min   0 $load_in
set_output_delay {*}$core -max 500 $load_out
set_output_delay {*}$core -min   0 $load_out

# =============================================================================
# clk and apb_pclk: scan chains
# =============================================================================

# Chains 0 to 14 are on clk, chain 15 on apb_pclk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 400 $core_scan_in
set_input_delay  {*}$core -min   0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min   0 $core_scan_out

set registers [at_mean_arrival apb_pclk]
set_input_delay  {*}$registers -max 400 [get_ports {scan_in[15]}]
set_input_delay  {*}$registers -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$registers -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$registers -min   0 [get_ports {scan_out[15]}]

# =============================================================================
# apb_pclk: registers
# =============================================================================

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$registers -max 4000 $apb_in
set_input_delay  {*}$registers -min    0 $apb_in
set_output_delay {*}$registers -max 4000 $apb_out
set_output_delay {*}$registers -min    0 $apb_out

# =============================================================================
# tck: test access port
# =============================================================================

set test [at_mean_arrival tck]
set_input_delay  {*}$test -max 5000 [get_ports {tms tdi}]
set_input_delay  {*}$test -min    0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 5000 [get_ports tdo]
set_output_delay {*}$test -min    0 [get_ports tdo]

# =============================================================================
# Resets
# =============================================================================

# rst_n and apb_presetn assert asynchronously and reach only their reset synchronizers here.
# Each keeps a bound of one period of its clock and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# =============================================================================
# Clock domain crossings
# =============================================================================

# The configuration set and the status snapshot cross between apb_pclk and clk by four-phase handshakes
# with data held stable while the request is high. Each direction is bounded by one clk period (833 ps) so that
# the data settles before the synchronized request arrives, and hold does not apply across.
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# BIST request, start and select cross from tck to clk, and grant, done and fail back, as levels through
# two-flop synchronizers, held stable while they cross. One clk period (833 ps) bounds each bit so that a word
# arrives within one sampling clock, and hold does not apply across.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
