// ----------------------------------------------------------------------------
// seqx_line_scheduler.sv : pass generation and source line selection
// ----------------------------------------------------------------------------

module seqx_line_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        segment_valid,
  input  logic [19:0] segment_lit_length,
  input  logic [19:0] segment_match_length,
  input  logic [15:0] segment_offset,
  input  logic [16:0] segment_source,
  input  logic        segment_source_far,
  input  logic [8:0]  segment_dict_line,
  input  logic        segment_wide,
  input  logic        segment_replicate,
  input  logic        segment_zero,
  input  logic        segment_last,
  input  logic        segment_error,
  output logic        segment_pop,

  input  logic        lit_line_available,
  input  logic        lit_last_seen,
  input  logic [12:0] lit_available_bytes,
  input  logic [6:0]  lit_read_line,
  output logic        lit_fetch,
  output logic [5:0]  lit_consume,
  output logic        lit_frame_done,

  input  logic        credit_available,
  output logic        credit_take,

  input  logic [3:0]  bank_full,
  output logic        reserve,
  output logic [1:0]  reserve_bank,

  input  logic        prefill_hold,
  input  logic        literal_restart,

  output logic        error_underrun,
  output logic        error_overrun,
  output logic        idle,

  // P4 descriptor
  output logic [3:0]  p4_window_read0,
  output logic [3:0]  p4_window_read1,
  output logic [1:0]  p4_dict_read0,
  output logic [1:0]  p4_dict_read1,
  output logic [9:0]  p4_window_line0,
  output logic [9:0]  p4_window_line1,
  output logic [7:0]  p4_dict_address0,
  output logic [7:0]  p4_dict_address1,
  output logic        p4_lit_fetch,
  output logic [6:0]  p4_lit_line,

  // P5 descriptor
  output logic        p5_valid,
  output logic        p5_credit,
  output logic        p5_pass,
  output logic        p5_frame_end,
  output logic        p5_frame_error,
  output logic [4:0]  p5_write_lane,
  output logic [9:0]  p5_line,
  output logic [5:0]  p5_lit_length,
  output logic [5:0]  p5_lit_count,
  output logic [4:0]  p5_lit_lane,
  output logic        p5_lit_single,
  output logic        p5_lit_fetch,
  output logic [5:0]  p5_match_length,
  output logic        p5_match_zero,
  output logic [4:0]  p5_offset,
  output logic        p5_replicate,
  output logic [4:0]  p5_source_lane,
  output logic [2:0]  p5_kind0,
  output logic [2:0]  p5_kind1,
  output logic [1:0]  p5_window_bank0,
  output logic [1:0]  p5_window_bank1,
  output logic        p5_dict_bank0,
  output logic        p5_dict_bank1
);

  // Source kinds
  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_NEAR   = 3'd1;
  localparam logic [2:0] KIND_WINDOW = 3'd5;
  localparam logic [2:0] KIND_DICT   = 3'd6;

  // ==========================================================================
  // Active segment
  // ==========================================================================

  // Two segment registers alternate: one is active while the other takes the
  // next segment, so a finished segment hands over by a select flop instead of
  // a load whose enable would follow the whole pass computation.
  localparam int SEGMENT_BITS = 88;

  logic                    active_select;
  logic [1:0]              slot_valid;
  logic [SEGMENT_BITS-1:0] slot [2];
  logic [SEGMENT_BITS-1:0] active;
  logic [SEGMENT_BITS-1:0] incoming;
  logic [SEGMENT_BITS-1:0] updated;

  logic [14:0] write_position;
  logic [4:0]  literal_lane;
  logic        frame_error;
  logic [1:0]  lines_held;

  logic        act_valid;
  logic [19:0] act_lit_length;
  logic [19:0] act_match_length;
  logic [15:0] act_offset;
  logic [16:0] act_source;
  logic        act_source_far;
  logic [8:0]  act_dict_line;
  logic        act_wide;
  logic        act_replicate;
  logic        act_zero;
  logic        act_last;
  logic        act_error;

  assign active    = slot[active_select];
  assign act_valid = slot_valid[active_select];

  assign {act_lit_length, act_match_length, act_offset, act_source, act_source_far, act_dict_line,
          act_wide, act_replicate, act_zero, act_last, act_error} = active;

  assign incoming = {segment_lit_length, segment_match_length, segment_offset, segment_source, segment_source_far,
                     segment_dict_line, segment_wide, segment_replicate, segment_zero, segment_last, segment_error};

  // ==========================================================================
  // Pass sizing
  // ==========================================================================

  logic       lit_has;
  logic [5:0] lit_take;
  logic       lit_line_done;
  logic       lit_cross;
  logic       lit_absent;
  logic       lit_cut;
  logic [5:0] lit_room;
  logic [5:0] lit_piece;
  logic       lit_short;
  logic [5:0] lit_count;
  logic       lit_wait;
  logic       match_has;
  logic [5:0] match_cap;
  logic [5:0] match_take;
  logic [5:0] pass_length;
  logic [5:0] pass_full;
  logic [5:0] lane_sum;
  logic       completes;
  logic [1:0] bank;

  assign lit_has  = |act_lit_length;
  assign lit_take = (|act_lit_length[19:5]) ? 6'd32 : {1'b0, act_lit_length[4:0]};

  // Literal window reads and underrun
  assign lane_sum      = {1'b0, literal_lane} + lit_take;
  assign lit_line_done = lit_has & lane_sum[5];
  assign lit_cross     = lit_has & lane_sum[5] & (lane_sum[4:0] != 5'd0);

  // A pass reads only the lines that the aligner holds. One that would cross
  // out of its only line is cut at the line end, and the rest of the piece
  // waits for the next line. Once the last beat is counted and every line
  // fetched, a missing line holds no frame bytes, and the pass issues whole
  // as an underrun.
  assign lit_absent = lit_last_seen & ~lit_line_available;
  assign lit_cut    = lit_cross & (lines_held == 2'd1) & ~lit_absent;
  assign lit_wait   = lit_has & ~lit_absent & (lines_held == 2'd0);
  assign lit_room   = 6'd32 - {1'b0, literal_lane};
  assign lit_piece  = lit_cut ? lit_room : lit_take;

  assign lit_short = lit_last_seen & ({7'd0, lit_piece} > lit_available_bytes);
  assign lit_count = lit_short ? lit_available_bytes[5:0] : lit_piece;

  // A match shares a pass with literals only when every source byte precedes the pass.
  assign match_has = |act_match_length;

  always_comb begin
    if (lit_has) begin
      match_cap = (act_wide && !lit_cut) ? 6'd32 - lit_take : 6'd0;
    end else if (act_wide || act_replicate) begin
      match_cap = 6'd32;
    end else begin
      match_cap = {1'b0, act_offset[4:0]};
    end
  end

  assign match_take = ((|act_match_length[19:6]) || (act_match_length[5:0] >= match_cap)) ? match_cap : act_match_length[5:0];

  // Write position
  logic [5:0] write_low;
  logic [5:0] write_full;
  logic [5:0] write_cut;
  logic [9:0] write_line_next;

  // A cut pass holds no match bytes, so its end is formed beside the full sum.
  assign pass_full       = lit_take + match_take;
  assign pass_length     = lit_cut ? lit_room : pass_full;
  assign write_full      = {1'b0, write_position[4:0]} + pass_full;
  assign write_cut       = {1'b0, write_position[4:0]} + lit_room;
  assign write_low       = lit_cut ? write_cut : write_full;
  assign completes       = write_low[5];
  assign write_line_next = write_position[14:5] + 10'd1;
  assign bank            = write_position[6:5];

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic segment_empty;
  logic issue_pass;
  logic issue_end;
  logic issue_skip;
  logic issue_fetch;
  logic fetch_room;
  logic issue;
  logic overrun;
  logic pass_error;

  assign segment_empty = act_valid & ~lit_has & ~match_has;
  assign issue_pass    = act_valid & (lit_has | match_has) & ~lit_wait & credit_available & ~bank_full[bank];
  assign issue_end     = segment_empty & act_last & lit_last_seen & credit_available;
  assign issue_skip    = segment_empty & ~act_last;
  assign issue_fetch   = (lines_held != 2'd2) & lit_line_available & ~prefill_hold & ~issue_pass & ~issue_end;
  assign issue         = issue_pass | issue_end | issue_fetch;

  assign overrun    = lit_available_bytes != 13'd0;
  assign pass_error = frame_error | act_error | (issue_pass & lit_short) | (issue_end & overrun);

  // The aligner holds two ring lines, and a fetch fills it up behind the pointer.
  assign fetch_room     = (lines_held != 2'd2) | lit_line_done;
  assign lit_fetch      = lit_line_available & ((issue_pass & fetch_room) | issue_fetch);
  assign lit_consume    = issue_pass ? lit_count : 6'd0;
  assign lit_frame_done = issue_end;

  assign credit_take  = issue_pass | issue_end;
  assign reserve      = issue_pass & completes;
  assign reserve_bank = bank;

  assign error_underrun = issue_pass & lit_short;
  assign error_overrun  = issue_end & overrun;

  // ==========================================================================
  // Segment state
  // ==========================================================================

  logic [19:0] lit_left;
  logic [19:0] match_left;
  logic [16:0] source_next;
  logic        lit_done;
  logic        match_done;
  logic        finished;
  logic        consumed;
  logic [1:0]  load;

  // The pass changes only the low bits, with one carry or borrow into the
  // high bits, whose increment and decrement are formed beside the pass logic.
  logic [14:0] lit_high_less;
  logic [5:0]  lit_low;
  logic [19:0] lit_left_cut;
  logic [13:0] match_high_less;
  logic [6:0]  match_low;
  logic [11:0] source_high_more;
  logic [8:0]  dict_line_more;
  logic [5:0]  source_low;
  logic [8:0]  dict_line_next;

  assign lit_high_less    = act_lit_length[19:5] - 15'd1;
  assign match_high_less  = act_match_length[19:6] - 14'd1;
  assign source_high_more = act_source[16:5] + 12'd1;
  assign dict_line_more   = act_dict_line + 9'd1;

  assign lit_low          = {1'b0, act_lit_length[4:0]} + {1'b0, literal_lane};
  assign lit_left_cut     = {lit_low[5] ? act_lit_length[19:5] : lit_high_less, lit_low[4:0]};
  assign lit_left         = lit_cut ? lit_left_cut :
                            (|act_lit_length[19:5]) ? {lit_high_less, act_lit_length[4:0]} : 20'd0;
  assign match_low        = {1'b0, act_match_length[5:0]} - {1'b0, match_take};
  assign match_left       = {match_low[6] ? match_high_less : act_match_length[19:6], match_low[5:0]};
  assign source_low       = {1'b0, act_source[4:0]} + match_take;
  assign source_next      = {source_low[5] ? source_high_more : act_source[16:5], source_low[4:0]};
  assign dict_line_next   = source_low[5] ? dict_line_more : act_dict_line;
  assign lit_done    = (act_lit_length[19:6] == 14'd0) & (act_lit_length[5:0] <= 6'd32) & ~lit_cut;
  assign match_done  = (act_match_length[19:6] == 14'd0) & (act_match_length[5:0] <= match_cap);
  assign finished    = lit_done & match_done;

  assign updated = {lit_left, match_left, act_offset, source_next, act_source_far | (source_next[16:15] == 2'b01),
                    dict_line_next, act_wide, act_replicate, act_zero, act_last, act_error};

  // A last segment stays active after its last pass, for the frame end.
  assign consumed = (issue_pass & finished & ~act_last) | issue_end | issue_skip;

  // The next segment goes to the active slot when it is empty, else to the other.
  assign load[0]     = segment_valid & ~slot_valid[0] & (~active_select | slot_valid[1]);
  assign load[1]     = segment_valid & ~slot_valid[1] & (active_select | slot_valid[0]);
  assign segment_pop = |load;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;

    seqx_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load[k] | (issue_pass & (active_select == 1'(k)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [SEGMENT_BITS-1:0] slot_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= load[k] ? incoming : updated;
    end

    assign slot[k] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_select   <= 1'b0;
      slot_valid      <= 2'b00;
      write_position  <= '0;
      literal_lane    <= '0;
      frame_error     <= 1'b0;
      lines_held      <= 2'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (load[k]) begin
          slot_valid[k] <= 1'b1;
        end else if (consumed && active_select == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (consumed) begin
        active_select <= ~active_select;
      end

      if (issue_pass) begin
        write_position <= {completes ? write_line_next : write_position[14:5], write_low[4:0]};
        literal_lane   <= lit_cut ? 5'd0 : lane_sum[4:0];
      end else if (issue_end) begin
        write_position <= '0;
        literal_lane   <= '0;
      end

      if (issue_end) begin
        frame_error <= 1'b0;
      end else if (issue_pass || issue_skip) begin
        frame_error <= frame_error | act_error | (issue_pass & lit_short);
      end

      if (literal_restart || issue_end) begin
        lines_held <= 2'd0;
      end else if (issue_pass && lit_line_done && lines_held != 2'd0) begin
        lines_held <= lit_fetch ? lines_held : lines_held - 2'd1;
      end else if (lit_fetch) begin
        lines_held <= lines_held + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Source lines
  // ==========================================================================

  logic        match_data;
  logic [5:0]  start_lane;
  logic        lane_above;
  logic        lane_below;
  logic [11:0] distance;
  logic        source_negative;
  logic        line1_negative;
  logic        need_line1;
  logic [2:0]  kind0;
  logic [2:0]  kind1;
  logic [1:0]  line1_bank;

  // Macro selects are decoded here, so that P4 drives the banks from flops.
  assign line1_bank = act_source[6:5] + 2'd1;

  assign match_data = (match_take != 6'd0) & ~act_zero;

  // Distance from the pass's line to the first source line, n - floor((wp + lit - o) / 32).
  assign start_lane = {1'b0, write_position[4:0]} + lit_take;
  assign lane_above = {1'b0, act_offset[4:0]} > start_lane;
  assign lane_below = start_lane[5] & (start_lane[4:0] >= act_offset[4:0]);
  assign distance   = {1'b0, act_offset[15:5]} + {11'd0, lane_above} - {11'd0, lane_below};

  assign source_negative = act_source[16] & ~act_source_far;
  assign line1_negative  = source_negative & (act_source[16:5] != 12'hFFF);
  assign need_line1      = act_source[4:0] != 5'd0;

  always_comb begin
    if (!match_data) begin
      kind0 = KIND_NONE;
    end else if (source_negative) begin
      kind0 = KIND_DICT;
    end else if (distance >= 12'd4) begin
      kind0 = KIND_WINDOW;
    end else begin
      kind0 = KIND_NEAR + distance[2:0];
    end

    if (!match_data || !need_line1) begin
      kind1 = KIND_NONE;
    end else if (line1_negative) begin
      kind1 = KIND_DICT;
    end else if (distance >= 12'd5) begin
      kind1 = KIND_WINDOW;
    end else if (distance == 12'd0) begin
      kind1 = KIND_NONE;
    end else begin
      kind1 = KIND_NEAR + distance[2:0] - 3'd1;
    end
  end

  // ==========================================================================
  // P4 register
  // ==========================================================================

  logic        p4_valid;
  logic [8:0]  p4_dict_line0;
  logic [8:0]  p4_dict_line1;
  logic [2:0]  p4_kind0;
  logic [2:0]  p4_kind1;
  logic        p4_credit;
  logic        p4_pass;
  logic        p4_frame_end;
  logic        p4_frame_error;
  logic [4:0]  p4_write_lane;
  logic [9:0]  p4_line;
  logic [5:0]  p4_lit_length;
  logic [5:0]  p4_lit_count;
  logic [4:0]  p4_lit_lane;
  logic        p4_lit_single;
  logic [5:0]  p4_match_length;
  logic        p4_match_zero;
  logic [4:0]  p4_offset;
  logic        p4_replicate;
  logic [4:0]  p4_source_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid     <= 1'b0;
      p4_credit    <= 1'b0;
      p4_pass      <= 1'b0;
      p4_frame_end <= 1'b0;
      p4_lit_fetch <= 1'b0;
      p4_kind0     <= KIND_NONE;
      p4_kind1     <= KIND_NONE;
      p4_window_read0 <= '0;
      p4_window_read1 <= '0;
      p4_dict_read0   <= '0;
      p4_dict_read1   <= '0;
    end else begin
      p4_valid     <= issue;
      p4_credit    <= issue_pass | issue_end;
      p4_pass      <= issue_pass;
      p4_frame_end <= issue_end;
      p4_lit_fetch <= lit_fetch;
      p4_kind0     <= issue_pass ? kind0 : KIND_NONE;
      p4_kind1     <= issue_pass ? kind1 : KIND_NONE;
      p4_window_read0 <= {4{issue_pass & (kind0 == KIND_WINDOW)}} & (4'b0001 << act_source[6:5]);
      p4_window_read1 <= {4{issue_pass & (kind1 == KIND_WINDOW)}} & (4'b0001 << line1_bank);
      p4_dict_read0   <= {2{issue_pass & (kind0 == KIND_DICT)}} & (2'b01 << act_dict_line[0]);
      p4_dict_read1   <= {2{issue_pass & (kind1 == KIND_DICT)}} & (2'b10 >> act_dict_line[0]);
    end
  end

  // Loaded every cycle, since every consumer qualifies them with the valid bits.
  always_ff @(posedge clk) begin
    p4_frame_error  <= pass_error;
    p4_write_lane   <= write_position[4:0];
    p4_line         <= write_position[14:5];
    p4_lit_length   <= issue_pass ? lit_piece : 6'd0;
    p4_lit_count    <= issue_pass ? lit_count : 6'd0;
    p4_lit_lane     <= literal_lane;
    p4_lit_single   <= lines_held == 2'd1;
    p4_lit_line     <= lit_read_line;
    p4_match_length <= issue_pass ? match_take : 6'd0;
    p4_match_zero   <= act_zero;
    p4_offset       <= act_offset[4:0];
    p4_replicate    <= act_replicate & ~lit_has;
    p4_source_lane  <= act_source[4:0];
    p4_window_line0 <= act_source[14:5];
    p4_window_line1 <= act_source[14:5] + 10'd1;
    p4_dict_line0   <= act_dict_line;
    p4_dict_line1   <= dict_line_more;
  end

  assign p4_dict_address0   = p4_dict_line0[8:1];
  assign p4_dict_address1   = p4_dict_line1[8:1];

  // ==========================================================================
  // P5 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid     <= 1'b0;
      p5_credit    <= 1'b0;
      p5_pass      <= 1'b0;
      p5_frame_end <= 1'b0;
      p5_lit_fetch <= 1'b0;
      p5_kind0     <= KIND_NONE;
      p5_kind1     <= KIND_NONE;
    end else begin
      p5_valid     <= p4_valid;
      p5_credit    <= p4_credit;
      p5_pass      <= p4_pass;
      p5_frame_end <= p4_frame_end;
      p5_lit_fetch <= p4_lit_fetch;
      p5_kind0     <= p4_kind0;
      p5_kind1     <= p4_kind1;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_valid) begin
      p5_frame_error  <= p4_frame_error;
      p5_write_lane   <= p4_write_lane;
      p5_line         <= p4_line;
      p5_lit_length   <= p4_lit_length;
      p5_lit_count    <= p4_lit_count;
      p5_lit_lane     <= p4_lit_lane;
      p5_lit_single   <= p4_lit_single;
      p5_match_length <= p4_match_length;
      p5_match_zero   <= p4_match_zero;
      p5_offset       <= p4_offset;
      p5_replicate    <= p4_replicate;
      p5_source_lane  <= p4_source_lane;
      p5_window_bank0 <= p4_window_line0[1:0];
      p5_window_bank1 <= p4_window_line1[1:0];
      p5_dict_bank0   <= p4_dict_line0[0];
      p5_dict_bank1   <= p4_dict_line1[0];
    end
  end

  assign idle = ~slot_valid[0] & ~slot_valid[1] & ~p4_valid & ~p5_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_end && !lit_last_seen))
        else $error("frame ended before its last literal beat");
      assert (!(issue_pass && pass_length > 6'd32))
        else $error("pass longer than a line");
      assert (!(issue_pass && match_data && !act_wide && lit_has))
        else $error("short-offset match shares a pass with literals");
    end
  end

endmodule
