// ----------------------------------------------------------------------------
// seqx.sv : sequence execution engine top
// ----------------------------------------------------------------------------

module seqx #(
  parameter int REPLICATION_SPAN = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [71:0]  seq_data,
  input  logic         seq_last,
  input  logic         seq_dict,

  input  logic         lit_valid,
  output logic         lit_ready,
  input  logic [255:0] lit_data,
  input  logic         lit_last,
  input  logic [5:0]   lit_bytes,

  input  logic         dict_valid,
  output logic         dict_ready,
  input  logic [255:0] dict_data,
  input  logic         dict_last,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs reach the chains only when the layout stitches them.
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;

  seqx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  seqx_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  seqx_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        core_idle;
  logic        cfg_valid;
  logic        cfg_dict_enable;
  logic [14:0] cfg_dict_length;
  logic [31:0] cfg_dict_rep1;
  logic [31:0] cfg_dict_rep2;
  logic [31:0] cfg_dict_rep3;
  logic        cfg_clear;
  logic        cfg_request;
  logic [4:0]  core_status;
  logic [5:0]  core_errors;
  logic [31:0] core_frames;
  logic [31:0] core_error_frames;

  seqx_registers u_registers (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_idle         (core_idle),
    .cfg_valid         (cfg_valid),
    .cfg_dict_enable   (cfg_dict_enable),
    .cfg_dict_length   (cfg_dict_length),
    .cfg_dict_rep1     (cfg_dict_rep1),
    .cfg_dict_rep2     (cfg_dict_rep2),
    .cfg_dict_rep3     (cfg_dict_rep3),
    .cfg_clear         (cfg_clear),
    .cfg_request       (cfg_request),
    .core_status       (core_status),
    .core_errors       (core_errors),
    .core_frames       (core_frames),
    .core_error_frames (core_error_frames)
  );

  // ==========================================================================
  // Test access port and BIST
  // ==========================================================================

  logic        tap_request;
  logic        tap_start;
  logic [9:0]  tap_select;
  logic        tap_grant;
  logic        tap_done;
  logic        tap_busy;
  logic [9:0]  tap_fail;

  logic        bist_request;
  logic        bist_start;
  logic [9:0]  bist_select;
  logic        bist_granted;
  logic        bist_done;
  logic        bist_busy;
  logic [9:0]  bist_fail;

  logic [5:0]          ram_ce;
  logic [5:0]          ram_we;
  logic [7:0]          ram_addr;
  logic [255:0]        ram_wdata;
  logic [5:0][255:0]   ram_rdata;
  logic [3:0]          reg_ren;
  logic [3:0]          reg_wen;
  logic [6:0]          reg_raddr;
  logic [6:0]          reg_waddr;
  logic [63:0]         reg_wdata;
  logic [3:0][63:0]    reg_rdata;

  seqx_tap u_tap (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (tap_request),
    .bist_start   (tap_start),
    .bist_select  (tap_select),
    .bist_grant   (tap_grant),
    .bist_done    (tap_done),
    .bist_busy    (tap_busy),
    .bist_fail    (tap_fail)
  );

  // Crossings into the core clock
  seqx_sync #(.WIDTH(12)) u_bist_to_core (
    .clk (clk),
    .d   ({tap_request, tap_start, tap_select}),
    .q   ({bist_request, bist_start, bist_select})
  );

  // Crossings back to the test clock
  seqx_sync #(.WIDTH(13)) u_bist_to_tap (
    .clk (tck),
    .d   ({bist_granted, bist_done, bist_busy, bist_fail}),
    .q   ({tap_grant, tap_done, tap_busy, tap_fail})
  );

  seqx_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .granted   (bist_granted),
    .start     (bist_start),
    .select    (bist_select),
    .done      (bist_done),
    .busy      (bist_busy),
    .fail      (bist_fail),
    .ram_ce    (ram_ce),
    .ram_we    (ram_we),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata),
    .reg_ren   (reg_ren),
    .reg_wen   (reg_wen),
    .reg_raddr (reg_raddr),
    .reg_waddr (reg_waddr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        frame_start;
  logic        frame_done;
  logic        frame_error;
  logic        frame_running;
  logic        frame_block;
  logic        bist_stop;
  logic        bist_release;
  logic        pipeline_empty;
  logic        first_waiting;
  logic        first_arriving;
  logic [5:0]  error_events;
  logic [3:0]  literal_frames_next;
  logic        lit_frame_done;

  logic        error_offset;
  logic        error_reach;
  logic        error_dict_missing;
  logic        error_underrun;
  logic        error_overrun;
  logic        error_load;

  logic        intake_empty;
  logic        scheduler_idle;
  logic        window_empty;
  logic        copy_idle;
  logic        output_idle;
  logic        literal_idle;
  logic        dict_idle;

  logic        dict_loaded;
  logic [14:0] dict_length;
  // verilator lint_off UNUSEDSIGNAL
  // A count of 512 lines wraps to 0, which the intake's source arithmetic modulo 2^14 absorbs.
  logic [9:0]  dict_lines;
  // verilator lint_on UNUSEDSIGNAL
  logic        dict_load_active;
  logic        load_offered;

  assign error_events   = {error_dict_missing, error_load, error_overrun, error_underrun, error_reach, error_offset};
  assign load_offered   = dict_valid & ~dict_ready;
  assign pipeline_empty = intake_empty & scheduler_idle & window_empty & copy_idle & output_idle & literal_idle & dict_idle;

  seqx_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .frame_start         (frame_start),
    .literal_frame_done  (lit_frame_done),
    .frame_done          (frame_done),
    .frame_error         (frame_error),
    .error_events        (error_events),
    .cfg_clear           (cfg_clear),
    .bist_request        (bist_request),
    .load_offered        (load_offered),
    .commit_request      (cfg_request),
    .pipeline_empty      (pipeline_empty),
    .first_waiting       (first_waiting),
    .load_active         (dict_load_active),
    .ports_ready         (seq_ready | lit_ready | dict_ready),
    .frame_running       (frame_running),
    .literal_frames_next (literal_frames_next),
    .frame_block         (frame_block),
    .bist_stop           (bist_stop),
    .bist_granted        (bist_granted),
    .bist_release        (bist_release),
    .core_idle           (core_idle),
    .errors              (core_errors),
    .frames              (core_frames),
    .error_frames        (core_error_frames)
  );

  assign core_status = {cfg_valid, bist_granted, dict_load_active, dict_loaded, frame_running};

  // ==========================================================================
  // P0 to P2 sequence intake
  // ==========================================================================

  logic        segment_valid;
  logic [19:0] segment_lit_length;
  logic [19:0] segment_match_length;
  logic [15:0] segment_offset;
  logic [16:0] segment_source;
  logic        segment_source_far;
  logic [8:0]  segment_dict_line;
  logic        segment_wide;
  logic        segment_replicate;
  logic        segment_zero;
  logic        segment_last;
  logic        segment_error;
  logic        segment_pop;

  seqx_intake #(.REPLICATION_SPAN(REPLICATION_SPAN)) u_intake (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .seq_valid            (seq_valid),
    .seq_ready            (seq_ready),
    .seq_data             (seq_data),
    .seq_last             (seq_last),
    .seq_dict             (seq_dict),
    .cfg_valid            (cfg_valid),
    .cfg_dict_enable      (cfg_dict_enable),
    .cfg_dict_rep1        (cfg_dict_rep1),
    .cfg_dict_rep2        (cfg_dict_rep2),
    .cfg_dict_rep3        (cfg_dict_rep3),
    .dict_loaded          (dict_loaded),
    .dict_length          (dict_length),
    .dict_lines           (dict_lines[8:0]),
    .dict_load_active     (dict_load_active),
    .frame_block          (frame_block),
    .segment_valid        (segment_valid),
    .segment_lit_length   (segment_lit_length),
    .segment_match_length (segment_match_length),
    .segment_offset       (segment_offset),
    .segment_source       (segment_source),
    .segment_source_far   (segment_source_far),
    .segment_dict_line    (segment_dict_line),
    .segment_wide         (segment_wide),
    .segment_replicate    (segment_replicate),
    .segment_zero         (segment_zero),
    .segment_last         (segment_last),
    .segment_error        (segment_error),
    .segment_pop          (segment_pop),
    .frame_start          (frame_start),
    .first_waiting        (first_waiting),
    .first_arriving       (first_arriving),
    .empty                (intake_empty),
    .error_offset         (error_offset),
    .error_reach          (error_reach),
    .error_dict_missing   (error_dict_missing)
  );

  // ==========================================================================
  // P3 pass generation
  // ==========================================================================

  logic        lit_line_available;
  logic        lit_last_seen;
  logic [12:0] lit_available_bytes;
  logic [6:0]  lit_read_line;
  logic        lit_fetch;
  logic [5:0]  lit_consume;
  logic        credit_available;
  logic        credit_spare;
  logic        credit_take;
  logic        credit_return;
  logic        flush_take;
  logic [3:0]  bank_full;
  logic        reserve;
  logic [1:0]  reserve_bank;

  logic [3:0]  p4_window_read0;
  logic [3:0]  p4_window_read1;
  logic [1:0]  p4_dict_read0;
  logic [1:0]  p4_dict_read1;
  logic [9:0]  p4_window_line0;
  logic [9:0]  p4_window_line1;
  logic [7:0]  p4_dict_address0;
  logic [7:0]  p4_dict_address1;
  logic        p4_lit_fetch;
  logic [6:0]  p4_lit_line;

  logic        p5_valid;
  logic        p5_credit;
  logic        p5_pass;
  logic        p5_frame_end;
  logic        p5_frame_error;
  logic [4:0]  p5_write_lane;
  logic [9:0]  p5_line;
  logic [5:0]  p5_lit_length;
  logic [5:0]  p5_lit_count;
  logic [4:0]  p5_lit_lane;
  logic        p5_lit_single;
  logic        p5_lit_fetch;
  logic [5:0]  p5_match_length;
  logic        p5_match_zero;
  logic [4:0]  p5_offset;
  logic        p5_replicate;
  logic [4:0]  p5_source_lane;
  logic [2:0]  p5_kind0;
  logic [2:0]  p5_kind1;
  logic [1:0]  p5_window_bank0;
  logic [1:0]  p5_window_bank1;
  logic        p5_dict_bank0;
  logic        p5_dict_bank1;

  seqx_line_scheduler u_line_scheduler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .segment_valid        (segment_valid),
    .segment_lit_length   (segment_lit_length),
    .segment_match_length (segment_match_length),
    .segment_offset       (segment_offset),
    .segment_source       (segment_source),
    .segment_source_far   (segment_source_far),
    .segment_dict_line    (segment_dict_line),
    .segment_wide         (segment_wide),
    .segment_replicate    (segment_replicate),
    .segment_zero         (segment_zero),
    .segment_last         (segment_last),
    .segment_error        (segment_error),
    .segment_pop          (segment_pop),
    .lit_line_available   (lit_line_available),
    .lit_last_seen        (lit_last_seen),
    .lit_available_bytes  (lit_available_bytes),
    .lit_read_line        (lit_read_line),
    .lit_fetch            (lit_fetch),
    .lit_consume          (lit_consume),
    .lit_frame_done       (lit_frame_done),
    .credit_available     (credit_available),
    .credit_take          (credit_take),
    .bank_full            (bank_full),
    .reserve              (reserve),
    .reserve_bank         (reserve_bank),
    .prefill_hold         (bist_stop),
    .literal_restart      (bist_release),
    .error_underrun       (error_underrun),
    .error_overrun        (error_overrun),
    .idle                 (scheduler_idle),
    .p4_window_read0      (p4_window_read0),
    .p4_window_read1      (p4_window_read1),
    .p4_dict_read0        (p4_dict_read0),
    .p4_dict_read1        (p4_dict_read1),
    .p4_window_line0      (p4_window_line0),
    .p4_window_line1      (p4_window_line1),
    .p4_dict_address0     (p4_dict_address0),
    .p4_dict_address1     (p4_dict_address1),
    .p4_lit_fetch         (p4_lit_fetch),
    .p4_lit_line          (p4_lit_line),
    .p5_valid             (p5_valid),
    .p5_credit            (p5_credit),
    .p5_pass              (p5_pass),
    .p5_frame_end         (p5_frame_end),
    .p5_frame_error       (p5_frame_error),
    .p5_write_lane        (p5_write_lane),
    .p5_line              (p5_line),
    .p5_lit_length        (p5_lit_length),
    .p5_lit_count         (p5_lit_count),
    .p5_lit_lane          (p5_lit_lane),
    .p5_lit_single        (p5_lit_single),
    .p5_lit_fetch         (p5_lit_fetch),
    .p5_match_length      (p5_match_length),
    .p5_match_zero        (p5_match_zero),
    .p5_offset            (p5_offset),
    .p5_replicate         (p5_replicate),
    .p5_source_lane       (p5_source_lane),
    .p5_kind0             (p5_kind0),
    .p5_kind1             (p5_kind1),
    .p5_window_bank0      (p5_window_bank0),
    .p5_window_bank1      (p5_window_bank1),
    .p5_dict_bank0        (p5_dict_bank0),
    .p5_dict_bank1        (p5_dict_bank1)
  );

  // ==========================================================================
  // P4 and P5 memories
  // ==========================================================================

  logic [255:0] window_data0;
  logic [255:0] window_data1;
  logic [255:0] dict_data0;
  logic [255:0] dict_data1;
  logic [255:0] lit_aligned;
  logic         p7_push;
  logic [9:0]   p7_push_line;
  logic [255:0] current_line;
  logic [255:0] completed_line;

  seqx_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reserve         (reserve),
    .reserve_bank    (reserve_bank),
    .bank_full       (bank_full),
    .p4_window_read0 (p4_window_read0),
    .p4_window_read1 (p4_window_read1),
    .p4_window_line0 (p4_window_line0),
    .p4_window_line1 (p4_window_line1),
    .p5_window_bank0 (p5_window_bank0),
    .p5_window_bank1 (p5_window_bank1),
    .window_data0    (window_data0),
    .window_data1    (window_data1),
    .push            (p7_push),
    .push_line       (p7_push_line),
    .push_data       (completed_line),
    .bist_sel        (bist_granted),
    .bist_ce         (ram_ce[3:0]),
    .bist_we         (ram_we[3:0]),
    .bist_addr       (ram_addr),
    .bist_wdata      (ram_wdata),
    .bank_rdata      (ram_rdata[3:0]),
    .empty           (window_empty)
  );

  seqx_dictionary u_dictionary (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dict_valid       (dict_valid),
    .dict_ready       (dict_ready),
    .dict_data        (dict_data),
    .dict_last        (dict_last),
    .cfg_valid        (cfg_valid),
    .cfg_dict_length  (cfg_dict_length),
    .frame_busy_next  (frame_running | first_waiting | first_arriving),
    .bist_request     (bist_request),
    .bist_stop        (bist_stop),
    .unload           (bist_release),
    .loaded           (dict_loaded),
    .length           (dict_length),
    .lines            (dict_lines),
    .load_active      (dict_load_active),
    .error_load       (error_load),
    .idle             (dict_idle),
    .p4_dict_read0    (p4_dict_read0),
    .p4_dict_read1    (p4_dict_read1),
    .p4_dict_address0 (p4_dict_address0),
    .p4_dict_address1 (p4_dict_address1),
    .p5_dict_bank0    (p5_dict_bank0),
    .p5_dict_bank1    (p5_dict_bank1),
    .dict_data0       (dict_data0),
    .dict_data1       (dict_data1),
    .bist_sel         (bist_granted),
    .bist_ce          (ram_ce[5:4]),
    .bist_we          (ram_we[5:4]),
    .bist_addr        (ram_addr),
    .bist_wdata       (ram_wdata),
    .bank_rdata       (ram_rdata[5:4])
  );

  seqx_literal_buffer u_literal_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lit_valid       (lit_valid),
    .lit_ready       (lit_ready),
    .lit_data        (lit_data),
    .lit_last        (lit_last),
    .lit_bytes       (lit_bytes),
    .block           (bist_stop),
    .hold            (bist_request),
    .frames_started  (literal_frames_next),
    .flush           (bist_release),
    .line_available  (lit_line_available),
    .last_seen       (lit_last_seen),
    .available_bytes (lit_available_bytes),
    .read_line       (lit_read_line),
    .fetch           (lit_fetch),
    .consume         (lit_consume),
    .frame_done      (lit_frame_done),
    .p4_fetch        (p4_lit_fetch),
    .p4_line         (p4_lit_line),
    .p5_valid        (p5_valid),
    .p5_fetch        (p5_lit_fetch),
    .p5_single       (p5_lit_single),
    .p5_lit_lane     (p5_lit_lane),
    .p5_write_lane   (p5_write_lane),
    .lit_aligned     (lit_aligned),
    .idle            (literal_idle),
    .bist_sel        (bist_granted),
    .bist_ren        (reg_ren),
    .bist_wen        (reg_wen),
    .bist_raddr      (reg_raddr),
    .bist_waddr      (reg_waddr),
    .bist_wdata      (reg_wdata),
    .bank_rdata      (reg_rdata)
  );

  // ==========================================================================
  // P5 and P6 copy path
  // ==========================================================================

  logic        p7_valid;
  logic        p7_from_current;
  logic [31:0] p7_keep;
  logic        p7_last;
  logic        p7_user;

  seqx_copy_path #(.REPLICATION_SPAN(REPLICATION_SPAN)) u_copy_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .p5_valid        (p5_valid),
    .p5_credit       (p5_credit),
    .p5_pass         (p5_pass),
    .p5_frame_end    (p5_frame_end),
    .p5_frame_error  (p5_frame_error),
    .p5_write_lane   (p5_write_lane),
    .p5_line         (p5_line),
    .p5_lit_length   (p5_lit_length),
    .p5_lit_count    (p5_lit_count),
    .p5_match_length (p5_match_length),
    .p5_match_zero   (p5_match_zero),
    .p5_offset       (p5_offset),
    .p5_replicate    (p5_replicate),
    .p5_source_lane  (p5_source_lane),
    .p5_kind0        (p5_kind0),
    .p5_kind1        (p5_kind1),
    .window_data0    (window_data0),
    .window_data1    (window_data1),
    .dict_data0      (dict_data0),
    .dict_data1      (dict_data1),
    .lit_aligned     (lit_aligned),
    .credit_spare    (credit_spare),
    .credit_return   (credit_return),
    .flush_take      (flush_take),
    .p7_valid        (p7_valid),
    .p7_from_current (p7_from_current),
    .p7_keep         (p7_keep),
    .p7_last         (p7_last),
    .p7_user         (p7_user),
    .p7_push         (p7_push),
    .p7_push_line    (p7_push_line),
    .current_line    (current_line),
    .completed_line  (completed_line),
    .idle            (copy_idle)
  );

  // ==========================================================================
  // P7 output
  // ==========================================================================

  seqx_output u_output (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .p7_valid         (p7_valid),
    .p7_from_current  (p7_from_current),
    .p7_keep          (p7_keep),
    .p7_last          (p7_last),
    .p7_user          (p7_user),
    .current_line     (current_line),
    .completed_line   (completed_line),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .flush_take       (flush_take),
    .credit_available (credit_available),
    .credit_spare     (credit_spare),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .frame_done       (frame_done),
    .frame_error      (frame_error),
    .idle             (output_idle)
  );

endmodule
