// ----------------------------------------------------------------------------
// seqx_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module seqx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Copies at this offset and above run at full rate for every legal span
  localparam int FULL_RATE_OFFSET = 32;
  localparam int LATENCY_LIMIT    = 10;

  localparam int SEQ_MAX     = 65536;
  localparam int LIT_MAX     = 65536;
  localparam int DICT_MAX    = 4096;
  localparam int OUT_MAX     = 65536;
  localparam int FRAME_MAX   = 8192;
  localparam int BYTE_MAX    = 1 << 21;
  localparam int LINE_MAX    = BYTE_MAX / 32;
  localparam int SEGMENT_MAX = 16384;
  localparam int STAGE_MAX   = 1 << 17;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_DICT_LENGTH    = 12'h008;
  localparam logic [11:0] REG_DICT_REP1      = 12'h00C;
  localparam logic [11:0] REG_DICT_REP2      = 12'h010;
  localparam logic [11:0] REG_DICT_REP3      = 12'h014;
  localparam logic [11:0] REG_COMMIT         = 12'h018;
  localparam logic [11:0] REG_STATUS         = 12'h020;
  localparam logic [11:0] REG_ERRORS         = 12'h024;
  localparam logic [11:0] REG_FRAMES         = 12'h028;
  localparam logic [11:0] REG_ERROR_FRAMES   = 12'h02C;
  localparam logic [11:0] REG_SNAPSHOT_COUNT = 12'h030;

  localparam logic [31:0] ID_VALUE     = 32'h5345_5158;
  localparam logic [31:0] IDCODE_VALUE = 32'h0534_5001;

  localparam logic [7:0] ERR_OFFSET       = 8'h01;
  localparam logic [7:0] ERR_REACH        = 8'h02;
  localparam logic [7:0] ERR_LIT_UNDERRUN = 8'h04;
  localparam logic [7:0] ERR_LIT_OVERRUN  = 8'h08;
  localparam logic [7:0] ERR_DICT_ERROR   = 8'h10;
  localparam logic [7:0] ERR_DICT_MISSING = 8'h20;

  localparam int STATUS_RUNNING     = 0;
  localparam int STATUS_LOADED      = 1;
  localparam int STATUS_LOADING     = 2;
  localparam int STATUS_GRANTED     = 3;
  localparam int STATUS_CONFIGURED  = 4;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST        = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  localparam int READY_HIGH   = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_FIXED  = 3;

  localparam int WAIT_NONE  = 0;
  localparam int WAIT_FRAME = 1;
  localparam int WAIT_EVERY = 2;

  // ==========================================================================
  // Ports and engine
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;

  logic         seq_valid;
  logic         seq_ready;
  logic [71:0]  seq_data = '0;
  logic         seq_last = 1'b0;
  logic         seq_dict = 1'b0;

  logic         lit_valid;
  logic         lit_ready;
  logic [255:0] lit_data = '0;
  logic         lit_last = 1'b0;
  logic [5:0]   lit_bytes = '0;

  logic         dict_valid;
  logic         dict_ready;
  logic [255:0] dict_data = '0;
  logic         dict_last = 1'b0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tuser;

  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // The neighbours share rst_n, so their valid outputs fall with it
  logic         seq_offer = 1'b0;
  logic         lit_offer = 1'b0;
  logic         dict_offer = 1'b0;

  assign seq_valid  = seq_offer & rst_n;
  assign lit_valid  = lit_offer & rst_n;
  assign dict_valid = dict_offer & rst_n;

  seqx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .seq_valid     (seq_valid),
    .seq_ready     (seq_ready),
    .seq_data      (seq_data),
    .seq_last      (seq_last),
    .seq_dict      (seq_dict),
    .lit_valid     (lit_valid),
    .lit_ready     (lit_ready),
    .lit_data      (lit_data),
    .lit_last      (lit_last),
    .lit_bytes     (lit_bytes),
    .dict_valid    (dict_valid),
    .dict_ready    (dict_ready),
    .dict_data     (dict_data),
    .dict_last     (dict_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  seqx_tb_apb apb (
    .pclk    (apb_pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  seqx_tb_tap tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 1.0;
  bit  tck_running = 1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0)
      clk_period = period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Every reset pin falls before the first clock edge, so that flops with an
  // asynchronous reset are reset whatever state they start in
  initial begin
    #0.1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    trst_n      = 1'b0;
  end

  // APB and TCK start at odd phases and never line up with clk
  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  initial begin
    #7.7;
    forever begin
      #10.0;
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus and expectation tables
  // ==========================================================================

  // Words keep the vector file layout, end marker bit included
  logic [75:0]  seq_word  [SEQ_MAX];
  logic [263:0] lit_word  [LIT_MAX];
  logic [259:0] dict_word [DICT_MAX];
  logic [291:0] out_word  [OUT_MAX];
  logic [7:0]   err_word  [FRAME_MAX];
  logic [31:0]  cfg_word  [8];

  int seq_count  = 0;
  int lit_count  = 0;
  int dict_count = 0;

  // Per sequence
  int      seq_frame        [SEQ_MAX];
  int      seq_pos          [SEQ_MAX];
  longint  seq_offset       [SEQ_MAX];
  longint  seq_accept_cycle [SEQ_MAX];
  bit      seq_idle         [SEQ_MAX];
  bit      seq_wait         [SEQ_MAX];
  int      seq_latency      [SEQ_MAX];

  // Cycle from which the drivers may offer an entry, for directed timing
  longint  seq_release      [SEQ_MAX];
  longint  lit_release      [LIT_MAX];
  longint  lit_accept_cycle [LIT_MAX];

  // Per frame
  int         frame_count = 0;
  int         frame_seq_first [FRAME_MAX];
  int         frame_seq_count [FRAME_MAX];
  int         frame_lit_first [FRAME_MAX];
  int         frame_lit_count [FRAME_MAX];
  int         frame_base      [FRAME_MAX];
  int         frame_len       [FRAME_MAX];
  bit         frame_tuser     [FRAME_MAX];
  logic [7:0] frame_errors    [FRAME_MAX];
  bit         frame_known     [FRAME_MAX];
  longint     frame_first_beat [FRAME_MAX];
  longint     frame_last_beat  [FRAME_MAX];
  int         next_base = 0;

  // Expected bytes, each frame from a 32-byte aligned base
  logic [7:0] exp_byte [BYTE_MAX];

  // Per global output line
  int     line_segment [LINE_MAX];
  longint line_done    [LINE_MAX];

  // Literal runs and copies, for rates
  int     segment_count = 0;
  int     segment_kind       [SEGMENT_MAX];
  longint segment_offset     [SEGMENT_MAX];
  int     segment_first_line [SEGMENT_MAX];
  int     segment_last_line  [SEGMENT_MAX];
  longint segment_first_beat [SEGMENT_MAX];
  longint segment_last_beat  [SEGMENT_MAX];
  real    segment_first_ns   [SEGMENT_MAX];
  real    segment_last_ns    [SEGMENT_MAX];
  int     segment_beats      [SEGMENT_MAX];

  localparam int KIND_LITERAL = 1;
  localparam int KIND_COPY    = 2;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name = "";
  string  vector_dir = "tb/vectors";
  longint cycle = 0;
  bit     checks_armed = 0;
  bit     crosscheck = 0;
  bit     verbose = 0;
  int     trace_first = -1;
  int     trace_last = -1;

  // Configuration committed into the engine, as the bench sees it
  bit          cfg_enable = 0;
  int          cfg_length = 0;
  logic [31:0] cfg_rep [3] = '{32'd1, 32'd4, 32'd8};

  // Dictionary held by the engine, as the bench sees it
  bit dict_loaded = 0;
  int dict_first  = 0;
  int dict_lines  = 0;
  int dict_length = 0;

  // Drivers
  int seq_next = 0;
  int seq_stop = 0;
  int lit_next = 0;
  int lit_stop = 0;
  int dict_next = 0;
  int dict_stop = 0;

  int seq_gap_pct  = 0;
  int lit_gap_pct  = 0;
  int dict_gap_pct = 0;
  bit long_gaps    = 0;
  int seq_wait_mode = WAIT_NONE;

  int   ready_mode = READY_HIGH;
  logic ready_fixed = 1'b1;
  int   ready_stall = 0;

  // Random streams, each with its own state and gap count
  localparam int RNG_SEQ   = 0;
  localparam int RNG_LIT   = 1;
  localparam int RNG_DICT  = 2;
  localparam int RNG_READY = 3;
  localparam int RNG_GEN   = 4;

  logic [31:0] rng_state [5] = '{32'h1f12_3bb5, 32'h2c6e_1a4d, 32'h5d3a_9e27, 32'h7a11_c0de, 32'h3141_5926};
  int          gap_hold  [3] = '{0, 0, 0};

  // Output checker
  int     chk_frame = 0;
  int     chk_pos = 0;
  int     lat_seq = 0;
  int     frames_done = 0;
  longint beats_seen = 0;
  bit     measure_latency = 0;
  int     latency_max = -1;
  int     latency_count = 0;
  int     last_accepted = -1;
  int     idle_cycles = 0;
  bit     engine_idle = 1;
  longint last_beat_cycle = 0;

  logic         prev_valid = 1'b0;
  logic         prev_ready = 1'b0;
  logic [255:0] prev_data;
  logic [31:0]  prev_keep;
  logic         prev_last;
  logic         prev_user;
  bit           prev_rst_n = 0;
  int           reset_edges = 0;
  int           release_edges = 0;
  int           seq_ready_rise = -1;

  // Ready outputs must stay low while the bench holds the engine off them
  bit     hold_inputs_closed = 0;
  longint dict_first_accept = -1;
  longint dict_offer_first  = -1;
  longint seq_first_accept  = -1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // The first failure is reported by one process, which ends the run
  bit    failed = 0;
  string failure = "";

  function automatic void fail(input string message);
    if (!failed)
      failure = $sformatf("%s [test %s, cycle %0d, time %0.3f ns]", message, test_name, cycle, $realtime);
    failed = 1;
  endfunction

  initial begin
    wait (failed);
    $display("BENCH FAIL: %s", failure);
    $error("%s", failure);
    $finish;
  end

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] state;
    state = rng_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    logic [31:0] value;
    value = next_random(stream);
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  function automatic int seq_ll(input int s);
    return int'(seq_word[s][71:52]);
  endfunction

  function automatic int seq_ml(input int s);
    return int'(seq_word[s][51:32]);
  endfunction

  function automatic int frame_literal_total(input int f);
    int last;
    if (frame_lit_count[f] == 0)
      return 0;
    last = frame_lit_first[f] + frame_lit_count[f] - 1;
    return 32 * (frame_lit_count[f] - 1) + int'(lit_word[last][261:256]);
  endfunction

  function automatic logic [7:0] literal_byte(input int f, input longint index);
    int beat;
    beat = frame_lit_first[f] + int'(index / 32);
    return lit_word[beat][8 * (index % 32) +: 8];
  endfunction

  function automatic logic [7:0] dictionary_byte(input longint index);
    longint position;
    position = 32 * longint'(dict_lines) - dict_length + index;
    return dict_word[dict_first + int'(position / 32)][8 * (position % 32) +: 8];
  endfunction

  function automatic int allocate_base(input longint length);
    int base;
    base = next_base;
    next_base += 32 * int'((length + 32) / 32);
    if (next_base >= BYTE_MAX)
      fail("expected output exceeds the bench's byte store");
    return base;
  endfunction

  // ==========================================================================
  // Reference execution
  // ==========================================================================

  // Mode 0 resolves positions and offsets only, mode 1 writes the expected
  // bytes and errors, mode 2 compares against bytes already loaded.
  function automatic void model_frame(input int f, input int mode);
    int         first;
    int         base;
    longint     pos;
    longint     lit_index;
    longint     lit_total;
    longint     ll;
    longint     ml;
    longint     ov;
    longint     o;
    longint     h1;
    longint     h2;
    longint     h3;
    longint     source;
    longint     dlen;
    int         code;
    bit         valid;
    logic [7:0] errors;
    logic [7:0] value;

    first     = frame_seq_first[f];
    base      = frame_base[f];
    lit_total = frame_literal_total(f);
    errors    = 8'h00;
    dlen      = 0;
    h1        = 1;
    h2        = 4;
    h3        = 8;

    // Dictionary selection
    if (seq_word[first][73]) begin
      if (cfg_enable && dict_loaded) begin
        dlen = dict_length;
        h1   = cfg_rep[0];
        h2   = cfg_rep[1];
        h3   = cfg_rep[2];
      end else begin
        errors |= ERR_DICT_MISSING;
      end
    end

    pos       = 0;
    lit_index = 0;
    o         = 0;
    for (int s = first; s < first + frame_seq_count[f]; s++) begin
      ll = seq_ll(s);
      ml = seq_ml(s);
      ov = longint'(seq_word[s][31:0]);
      seq_frame[s]  = f;
      seq_pos[s]    = int'(pos);
      seq_offset[s] = -1;

      // Literal segment
      for (longint i = 0; i < ll; i++) begin
        if (lit_index < lit_total) begin
          value = literal_byte(f, lit_index);
        end else begin
          value = 8'h00;
          errors |= ERR_LIT_UNDERRUN;
        end
        lit_index++;
        if (mode != 0)
          model_put(f, mode, base, pos, value);
        pos++;
      end

      if (ml == 0)
        continue;

      // Offset resolution
      valid = 1;
      if (ov > 3) begin
        o  = ov - 3;
        h3 = h2;
        h2 = h1;
        h1 = o;
      end else if (ov == 0) begin
        valid = 0;
      end else begin
        code = (ll != 0) ? int'(ov) : int'(ov) + 1;
        case (code)
          1: o = h1;
          2: begin
            o  = h2;
            h2 = h1;
            h1 = o;
          end
          3: begin
            o  = h3;
            h3 = h2;
            h2 = h1;
            h1 = o;
          end
          default: begin
            o = (h1 - 1) & 64'hFFFF_FFFF;
            if (o == 0) begin
              valid = 0;
            end else begin
              h3 = h2;
              h2 = h1;
              h1 = o;
            end
          end
        endcase
      end

      // Reach
      if (!valid)
        errors |= ERR_OFFSET;
      else if (!(o >= 1 && o <= pos + dlen && (o <= 32768 || (pos <= 32768 && pos + ml <= o)))) begin
        valid = 0;
        errors |= ERR_REACH;
      end
      if (valid)
        seq_offset[s] = o;

      // Match segment
      for (longint i = 0; i < ml; i++) begin
        value = 8'h00;
        if (valid) begin
          source = pos - o;
          value  = (source >= 0) ? exp_byte[base + int'(source)] : dictionary_byte(dlen + source);
        end
        if (mode != 0)
          model_put(f, mode, base, pos, value);
        pos++;
      end
    end

    if (lit_index < lit_total)
      errors |= ERR_LIT_OVERRUN;

    if (mode == 1) begin
      frame_len[f]    = int'(pos);
      frame_errors[f] = errors;
      frame_tuser[f]  = (errors != 8'h00);
      frame_known[f]  = 1;
    end else begin
      if (pos != frame_len[f])
        fail($sformatf("frame %0d: the sequences give %0d bytes, the vectors %0d", f, pos, frame_len[f]));
      if (mode == 2 && (errors != frame_errors[f] || (errors != 8'h00) != frame_tuser[f]))
        fail($sformatf("frame %0d: bench model errors %02h, vectors %02h tuser %0d", f, errors, frame_errors[f], frame_tuser[f]));
    end
  endfunction

  function automatic void model_put(input int f, input int mode, input int base, input longint pos, input logic [7:0] value);
    if (base + pos >= BYTE_MAX)
      fail("expected output exceeds the bench's byte store");
    if (mode == 1)
      exp_byte[base + int'(pos)] = value;
    else if (exp_byte[base + int'(pos)] !== value)
      fail($sformatf("frame %0d position %0d: bench model %02h, vectors %02h", f, pos, value, exp_byte[base + int'(pos)]));
  endfunction

  // Literal runs and copies of at least three whole lines
  function automatic void segment_frame(input int f);
    longint start;
    longint length;
    int     first_line;
    int     last_line;
    int     kind;

    for (int s = frame_seq_first[f]; s < frame_seq_first[f] + frame_seq_count[f]; s++) begin
      for (int part = 0; part < 2; part++) begin
        start  = (part == 0) ? seq_pos[s] : seq_pos[s] + seq_ll(s);
        length = (part == 0) ? seq_ll(s) : seq_ml(s);
        kind   = (part == 0) ? KIND_LITERAL : KIND_COPY;
        if (part == 1 && seq_offset[s] < 0)
          continue;
        first_line = int'((frame_base[f] + start + 31) / 32);
        last_line  = int'((frame_base[f] + start + length) / 32) - 1;
        if (last_line - first_line + 1 < 3 || segment_count >= SEGMENT_MAX)
          continue;
        segment_kind[segment_count]       = kind;
        segment_offset[segment_count]     = (part == 0) ? 0 : seq_offset[s];
        segment_first_line[segment_count] = first_line;
        segment_last_line[segment_count]  = last_line;
        segment_first_beat[segment_count] = -1;
        segment_last_beat[segment_count]  = -1;
        segment_beats[segment_count]      = 0;
        for (int line = first_line; line <= last_line; line++)
          line_segment[line] = segment_count;
        segment_count++;
      end
    end
  endfunction

  // ==========================================================================
  // Generated stimulus
  // ==========================================================================

  int         gen_first_seq = 0;
  int         gen_stage_count = 0;
  logic [7:0] gen_stage [STAGE_MAX];
  longint     gen_length = 0;

  function automatic void gen_begin();
    gen_first_seq   = seq_count;
    gen_stage_count = 0;
    gen_length      = 0;
  endfunction

  function automatic void gen_literals(input int count);
    for (int i = 0; i < count; i++) begin
      if (gen_stage_count >= STAGE_MAX)
        fail("generated literals exceed the staging store");
      gen_stage[gen_stage_count] = next_random(RNG_GEN)[7:0];
      gen_stage_count++;
    end
  endfunction

  // The driver waits for an idle engine before the last sequence added
  function automatic void gen_mark_wait();
    seq_wait[seq_count - 1] = 1;
  endfunction

  function automatic void gen_drop_literals(input int count);
    gen_stage_count = (count > gen_stage_count) ? 0 : gen_stage_count - count;
  endfunction

  // A sequence and its own literal bytes
  function automatic void gen_sequence(input int ll, input int ml, input logic [31:0] ov);
    if (seq_count >= SEQ_MAX)
      fail("generated sequences exceed the table");
    seq_word[seq_count] = {4'b0000, ll[19:0], ml[19:0], ov};
    seq_wait[seq_count] = 0;
    seq_count++;
    gen_length += ll + ml;
    gen_literals(ll);
  endfunction

  // Close the frame; compute its expectation now or leave that to the test
  function automatic int gen_end_work(input bit use_dict, input bit compute);
    int f;
    int beats;
    int count;

    if (seq_count == gen_first_seq)
      gen_sequence(0, 0, 0);
    f = frame_count;
    seq_word[gen_first_seq][73] = use_dict;
    seq_word[seq_count - 1][72] = 1'b1;

    beats = (gen_stage_count + 31) / 32;
    if (beats == 0)
      beats = 1;
    frame_lit_first[f] = lit_count;
    frame_lit_count[f] = beats;
    for (int b = 0; b < beats; b++) begin
      if (lit_count >= LIT_MAX)
        fail("generated literal beats exceed the table");
      count = gen_stage_count - 32 * b;
      if (count > 32)
        count = 32;
      lit_word[lit_count] = '0;
      for (int lane = 0; lane < 32; lane++)
        lit_word[lit_count][8 * lane +: 8] = (lane < count) ? gen_stage[32 * b + lane] : next_random(RNG_GEN)[7:0];
      lit_word[lit_count][261:256] = (b == beats - 1) ? 6'(count) : 6'd32;
      lit_word[lit_count][262]     = (b == beats - 1);
      lit_count++;
    end

    frame_seq_first[f] = gen_first_seq;
    frame_seq_count[f] = seq_count - gen_first_seq;
    frame_base[f]      = allocate_base(gen_length);
    frame_known[f]     = 0;
    frame_count++;
    if (frame_count >= FRAME_MAX)
      fail("frames exceed the table");
    if (compute)
      expect_frame_work(f);
    return f;
  endfunction

  function automatic void expect_frame_work(input int f);
    model_frame(f, 1);
    segment_frame(f);
  endfunction

  // A dictionary of whole lines, padded at the front with noise
  function automatic int gen_dictionary_work(input int lines);
    int first;
    first = dict_count;
    for (int k = 0; k < lines; k++) begin
      if (dict_count >= DICT_MAX)
        fail("dictionary beats exceed the table");
      dict_word[dict_count] = '0;
      for (int lane = 0; lane < 32; lane++)
        dict_word[dict_count][8 * lane +: 8] = next_random(RNG_GEN)[7:0];
      dict_word[dict_count][256] = (k == lines - 1);
      dict_count++;
    end
    return first;
  endfunction

  // A frame that repeats an earlier one, for a second pass
  function automatic int repeat_frame(input int original);
    int f;
    f = frame_count;
    frame_seq_first[f] = frame_seq_first[original];
    frame_seq_count[f] = frame_seq_count[original];
    frame_lit_first[f] = frame_lit_first[original];
    frame_lit_count[f] = frame_lit_count[original];
    frame_base[f]      = frame_base[original];
    frame_len[f]       = frame_len[original];
    frame_tuser[f]     = frame_tuser[original];
    frame_errors[f]    = frame_errors[original];
    frame_known[f]     = frame_known[original];
    frame_count++;
    return f;
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  task automatic load_case_work(input string name);
    string path;
    int    out_count;
    int    line;
    int    f;
    int    s;
    int    b;
    int    length;
    int    lanes;

    path = {vector_dir, "/", name};
    for (int i = 0; i < 8; i++)
      cfg_word[i] = 'x;
    $readmemh({path, ".seq.hex"}, seq_word);
    $readmemh({path, ".lit.hex"}, lit_word);
    $readmemh({path, ".dict.hex"}, dict_word);
    $readmemh({path, ".out.hex"}, out_word);
    $readmemh({path, ".err.hex"}, err_word);
    $readmemh({path, ".cfg.hex"}, cfg_word);

    seq_count = find_end_seq();
    lit_count = find_end_lit();
    dict_count = find_end_dict();
    out_count = find_end_out();
    if (seq_count < 0 || lit_count < 0 || dict_count < 0 || out_count < 0 || $isunknown(cfg_word[4]))
      fail($sformatf("vector case %s is missing or has no end marker", path));

    // Frames by seq_last, lit_last and the last output line
    f = 0;
    s = 0;
    b = 0;
    line = 0;
    while (s < seq_count) begin
      frame_seq_first[f] = s;
      while (s < seq_count && seq_word[s][72] !== 1'b1)
        s++;
      if (s >= seq_count)
        fail($sformatf("vector case %s: the last frame has no seq_last", name));
      s++;
      frame_seq_count[f] = s - frame_seq_first[f];

      frame_lit_first[f] = b;
      while (b < lit_count && lit_word[b][262] !== 1'b1)
        b++;
      if (b >= lit_count)
        fail($sformatf("vector case %s: frame %0d has no lit_last beat", name, f));
      b++;
      frame_lit_count[f] = b - frame_lit_first[f];

      length = 0;
      frame_base[f] = next_base;
      while (1) begin
        if (line >= out_count)
          fail($sformatf("vector case %s: frame %0d has no last output line", name, f));
        lanes = $countones(out_word[line][287:256]);
        if (out_word[line][287:256] != ((lanes == 32) ? 32'hFFFF_FFFF : (32'h1 << lanes) - 1) || (lanes != 32 && out_word[line][288] !== 1'b1))
          fail($sformatf("vector case %s: output line %0d has keep %08h", name, line, out_word[line][287:256]));
        for (int lane = 0; lane < lanes; lane++)
          exp_byte[frame_base[f] + length + lane] = out_word[line][8 * lane +: 8];
        length += lanes;
        line++;
        if (out_word[line - 1][288] === 1'b1)
          break;
      end
      frame_len[f]    = length;
      frame_tuser[f]  = out_word[line - 1][289];
      frame_errors[f] = err_word[f];
      frame_known[f]  = 1;
      if ($isunknown(err_word[f]))
        fail($sformatf("vector case %s: no error word for frame %0d", name, f));
      void'(allocate_base(length));
      f++;
      if (f >= FRAME_MAX)
        fail("frames exceed the table");
    end
    frame_count = f;
    if (b != lit_count || line != out_count)
      fail($sformatf("vector case %s: %0d frames of sequences but %0d literal beats and %0d output lines left over",
                     name, f, lit_count - b, out_count - line));
    $display("case %s: %0d frames, %0d sequences, %0d literal beats, %0d dictionary beats, %0d output lines",
             name, frame_count, seq_count, lit_count, dict_count, out_count);
  endtask

  function automatic int find_end_seq();
    for (int i = 0; i < SEQ_MAX; i++)
      if (seq_word[i][75] === 1'b1)
        return i;
    return -1;
  endfunction

  function automatic int find_end_lit();
    for (int i = 0; i < LIT_MAX; i++)
      if (lit_word[i][263] === 1'b1)
        return i;
    return -1;
  endfunction

  function automatic int find_end_dict();
    for (int i = 0; i < DICT_MAX; i++)
      if (dict_word[i][259] === 1'b1)
        return i;
    return -1;
  endfunction

  function automatic int find_end_out();
    for (int i = 0; i < OUT_MAX; i++)
      if (out_word[i][291] === 1'b1)
        return i;
    return -1;
  endfunction

  // Positions, offsets and segments of vector frames, once the dictionary is in
  task automatic prepare_vector_frames_work(input int first, input int last);
    for (int f = first; f < last; f++) begin
      model_frame(f, crosscheck ? 2 : 0);
      segment_frame(f);
    end
  endtask

  // ==========================================================================
  // Generation and reference work
  // ==========================================================================

  // The heavy functions run in this one process, for the same reason as the
  // APB and TAP requests: the tests hand over their arguments and wait.
  localparam int WORK_GEN_END      = 0;
  localparam int WORK_RANDOM_FRAME = 1;
  localparam int WORK_DICTIONARY   = 2;
  localparam int WORK_EXPECT       = 3;
  localparam int WORK_PREPARE      = 4;
  localparam int WORK_LOAD_CASE    = 5;

  bit    work_pending = 0;
  int    work_kind;
  int    work_argument [5];
  string work_name;
  int    work_result;

  initial forever begin
    wait (work_pending);
    case (work_kind)
      WORK_GEN_END:      work_result = gen_end_work(work_argument[0] != 0, work_argument[1] != 0);
      WORK_RANDOM_FRAME: work_result = gen_random_frame_work(work_argument[0], work_argument[1], work_argument[2] != 0,
                                                             work_argument[3], work_argument[4] != 0);
      WORK_DICTIONARY:   work_result = gen_dictionary_work(work_argument[0]);
      WORK_EXPECT:       expect_frame_work(work_argument[0]);
      WORK_PREPARE:      prepare_vector_frames_work(work_argument[0], work_argument[1]);
      default:           load_case_work(work_name);
    endcase
    work_pending = 0;
  end

  task automatic work(input int kind, input int a0, input int a1, input int a2, input int a3, input int a4,
                      output int result);
    work_kind        = kind;
    work_argument[0] = a0;
    work_argument[1] = a1;
    work_argument[2] = a2;
    work_argument[3] = a3;
    work_argument[4] = a4;
    work_pending     = 1;
    wait (!work_pending);
    result = work_result;
  endtask

  task automatic gen_end(input bit use_dict, input bit compute, output int f);
    work(WORK_GEN_END, use_dict, compute, 0, 0, 0, f);
  endtask

  task automatic gen_random_frame(input int length, input int dlen, input bit use_dict, input int far_pct,
                                  input bit compute, output int f);
    work(WORK_RANDOM_FRAME, length, dlen, use_dict, far_pct, compute, f);
  endtask

  task automatic gen_dictionary(input int lines, output int first);
    work(WORK_DICTIONARY, lines, 0, 0, 0, 0, first);
  endtask

  task automatic expect_frame(input int f);
    int ignored;
    work(WORK_EXPECT, f, 0, 0, 0, 0, ignored);
  endtask

  task automatic prepare_vector_frames(input int first, input int last);
    int ignored;
    work(WORK_PREPARE, first, last, 0, 0, 0, ignored);
  endtask

  task automatic load_case(input string name);
    int ignored;
    work_name = name;
    work(WORK_LOAD_CASE, 0, 0, 0, 0, 0, ignored);
  endtask

  // ==========================================================================
  // Clock-edge process: checks, acceptance and drivers
  // ==========================================================================

  initial begin
    for (int i = 0; i < LINE_MAX; i++) begin
      line_segment[i] = -1;
      line_done[i]    = -1;
    end
    for (int i = 0; i < SEQ_MAX; i++) begin
      seq_accept_cycle[i] = -1;
      seq_latency[i]      = -1;
      seq_release[i]      = 0;
    end
    for (int i = 0; i < LIT_MAX; i++) begin
      lit_accept_cycle[i] = -1;
      lit_release[i]      = 0;
    end
    for (int i = 0; i < FRAME_MAX; i++) begin
      frame_first_beat[i] = -1;
      frame_last_beat[i]  = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;
    check_resets();
    if (checks_armed)
      check_unknowns();
    monitor_output();
    update_idle();
    accept_inputs();
    drive_inputs();
    drive_ready();
    prev_valid = m_axis_tvalid;
    prev_ready = m_axis_tready;
    prev_data  = m_axis_tdata;
    prev_keep  = m_axis_tkeep;
    prev_last  = m_axis_tlast;
    prev_user  = m_axis_tuser;
    prev_rst_n = rst_n;
  end

  // No port accepts while the engine is in reset. The ready flops reset
  // synchronously, so they are judged from the second edge of the reset on.
  function automatic void check_resets();
    if (rst_n) begin
      release_edges = (reset_edges > 0) ? 1 : release_edges + ((release_edges > 0 && release_edges < 1000) ? 1 : 0);
      reset_edges = 0;
    end else begin
      reset_edges++;
      release_edges = 0;
      seq_ready_rise = -1;
    end

    // The synchronizer holds the logic in reset for two more edges
    if (release_edges == 1 || release_edges == 2) begin
      if (seq_ready === 1'b1 || lit_ready === 1'b1 || dict_ready === 1'b1 || m_axis_tvalid === 1'b1)
        fail($sformatf("output high before the reset ended: seq_ready %b lit_ready %b dict_ready %b m_axis_tvalid %b",
                       seq_ready, lit_ready, dict_ready, m_axis_tvalid));
    end
    if (release_edges == 4 && checks_armed && lit_ready !== 1'b1)
      fail("lit_ready did not rise at the end of the first cycle after rst_n");
    if (release_edges > 0 && seq_ready_rise < 0 && seq_ready === 1'b1)
      seq_ready_rise = release_edges;
    if (reset_edges >= 2) begin
      if (seq_ready === 1'b1 || lit_ready === 1'b1 || dict_ready === 1'b1)
        fail($sformatf("a ready output is high in reset (seq %b lit %b dict %b)", seq_ready, lit_ready, dict_ready));
      if (m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid is high in reset");
    end
    if (hold_inputs_closed && (seq_ready === 1'b1 || lit_ready === 1'b1 || dict_ready === 1'b1))
      fail($sformatf("a ready output is high while the macros belong to BIST (seq %b lit %b dict %b)",
                     seq_ready, lit_ready, dict_ready));
  endfunction

  function automatic void check_unknowns();
    if ($isunknown({seq_ready, lit_ready, dict_ready, m_axis_tvalid}))
      fail($sformatf("unknown control output: seq_ready %b lit_ready %b dict_ready %b m_axis_tvalid %b",
                     seq_ready, lit_ready, dict_ready, m_axis_tvalid));
    if (m_axis_tvalid && $isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
      fail($sformatf("unknown tkeep %h, tlast %b or tuser %b on a valid beat", m_axis_tkeep, m_axis_tlast, m_axis_tuser));
  endfunction

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  function automatic void monitor_output();
    int         f;
    int         lanes;
    int         lane0;
    int         line;
    logic [31:0] keep;
    logic [31:0] want;
    logic [7:0]  expected;
    logic [7:0]  actual;

    // AXI4-Stream: a stalled beat holds
    if (rst_n && prev_rst_n && prev_valid === 1'b1 && prev_ready === 1'b0) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      if (m_axis_tdata !== prev_data || m_axis_tkeep !== prev_keep || m_axis_tlast !== prev_last || m_axis_tuser !== prev_user)
        fail($sformatf("beat changed while stalled: keep %08h -> %08h, last %b -> %b, user %b -> %b",
                       prev_keep, m_axis_tkeep, prev_last, m_axis_tlast, prev_user, m_axis_tuser));
    end

    if (!(rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1))
      return;

    beats_seen++;
    last_beat_cycle = cycle;
    f = chk_frame;
    if (f >= frame_count || !frame_known[f])
      fail($sformatf("unexpected beat (keep %08h, tlast %b) with no frame expected; %0d frames done", m_axis_tkeep, m_axis_tlast, frames_done));
    if (chk_pos == 0 && frame_first_beat[f] < 0)
      frame_first_beat[f] = cycle;

    keep  = m_axis_tkeep;
    lanes = $countones(keep);
    lane0 = chk_pos % 32;
    for (int lane = 0; lane < 32; lane++)
      if (!keep[lane] && m_axis_tdata[8 * lane +: 8] !== 8'h00)
        fail($sformatf("frame %0d position %0d: lane %0d outside tkeep %08h carries %02h", f, chk_pos, lane, keep,
                       m_axis_tdata[8 * lane +: 8]));
    if (lanes > 0) begin
      want = (lanes == 32) ? 32'hFFFF_FFFF : ((32'h1 << lanes) - 1) << lane0;
      if (lane0 + lanes > 32 || keep != want)
        fail($sformatf("frame %0d position %0d: tkeep %08h is not a run of lanes from lane %0d", f, chk_pos, keep, lane0));
      if (chk_pos + lanes > frame_len[f])
        fail($sformatf("frame %0d: beat with %0d bytes at position %0d passes the frame's %0d bytes", f, lanes, chk_pos, frame_len[f]));
      for (int lane = lane0; lane < lane0 + lanes; lane++) begin
        expected = exp_byte[frame_base[f] + chk_pos + lane - lane0];
        actual   = m_axis_tdata[8 * lane +: 8];
        if (actual !== expected)
          fail($sformatf("frame %0d position %0d (line %0d lane %0d): expected %02h, got %02h",
                         f, chk_pos + lane - lane0, (chk_pos + lane - lane0) / 32, lane, expected, actual));
      end
      measure_sequences(f, chk_pos + lanes);

      line = (frame_base[f] + chk_pos) / 32;
      if (line >= trace_first && line <= trace_last)
        $display("trace: cycle %0d frame %0d line %0d keep %08h last %b", cycle, f, line, keep, m_axis_tlast);
      if (lane0 + lanes == 32 || chk_pos + lanes == frame_len[f])
        line_done[line] = cycle;
      if (lanes == 32 && line_segment[line] >= 0)
        count_segment_beat(line_segment[line]);
      chk_pos += lanes;
    end else if (m_axis_tlast !== 1'b1) begin
      fail($sformatf("frame %0d position %0d: beat with no bytes and no tlast", f, chk_pos));
    end

    if (m_axis_tuser && !m_axis_tlast)
      fail($sformatf("frame %0d position %0d: tuser on a beat without tlast", f, chk_pos));
    if (m_axis_tlast) begin
      if (chk_pos != frame_len[f])
        fail($sformatf("frame %0d: tlast at position %0d of a %0d-byte frame", f, chk_pos, frame_len[f]));
      if (m_axis_tuser !== frame_tuser[f])
        fail($sformatf("frame %0d: tuser %b, expected %b (errors %02h)", f, m_axis_tuser, frame_tuser[f], frame_errors[f]));
      if (frame_len[f] == 0)
        measure_sequences(f, 1);
      frame_last_beat[f] = cycle;
      chk_frame++;
      chk_pos = 0;
      frames_done++;
      if (chk_frame < frame_count)
        lat_seq = frame_seq_first[chk_frame];
    end
  endfunction

  // Latency of sequences whose first byte this beat carries
  function automatic void measure_sequences(input int f, input int end_pos);
    int latency;
    while (lat_seq < frame_seq_first[f] + frame_seq_count[f] && seq_pos[lat_seq] < end_pos) begin
      if (seq_ll(lat_seq) + seq_ml(lat_seq) > 0) begin
        if (seq_accept_cycle[lat_seq] < 0)
          fail($sformatf("frame %0d: a byte of sequence %0d left before the sequence was accepted", f, lat_seq));
        if (measure_latency && seq_idle[lat_seq]) begin
          latency = int'(cycle - seq_accept_cycle[lat_seq]);
          seq_latency[lat_seq] = latency;
          latency_count++;
          if (verbose)
            $display("latency %0d: frame %0d sequence %0d (LL %0d ML %0d offset %0d) at position %0d", latency, f,
                     lat_seq - frame_seq_first[f], seq_ll(lat_seq), seq_ml(lat_seq), seq_offset[lat_seq], seq_pos[lat_seq]);
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("frame %0d sequence %0d (LL %0d ML %0d offset %0d): first byte %0d cycles after acceptance",
                           f, lat_seq - frame_seq_first[f], seq_ll(lat_seq), seq_ml(lat_seq), seq_offset[lat_seq], latency));
        end
      end
      lat_seq++;
    end
  endfunction

  function automatic void count_segment_beat(input int segment);
    if (segment_first_beat[segment] < 0) begin
      segment_first_beat[segment] = cycle;
      segment_first_ns[segment]   = $realtime;
    end
    segment_last_beat[segment] = cycle;
    segment_last_ns[segment]   = $realtime;
    segment_beats[segment]++;
  endfunction

  // The engine is idle once every accepted sequence has all its bytes out
  function automatic void update_idle();
    int f;
    int s;
    bit idle;
    s = last_accepted;
    idle = 1;
    if (s >= 0) begin
      f = seq_frame[s];
      if (chk_frame < f)
        idle = 0;
      else if (chk_frame == f)
        idle = (s != frame_seq_first[f] + frame_seq_count[f] - 1) && chk_pos >= seq_pos[s] + seq_ll(s) + seq_ml(s);
    end
    engine_idle = idle;
    idle_cycles = idle ? idle_cycles + 1 : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Input ports
  // --------------------------------------------------------------------------

  function automatic void accept_inputs();
    if (seq_valid && seq_ready === 1'b1) begin
      seq_accept_cycle[seq_next] = cycle;
      seq_idle[seq_next]         = (idle_cycles >= 4);
      if (seq_first_accept < 0)
        seq_first_accept = cycle;
      last_accepted = seq_next;
      seq_next++;
    end
    if (lit_valid && lit_ready === 1'b1) begin
      lit_accept_cycle[lit_next] = cycle;
      lit_next++;
    end
    if (dict_valid && dict_offer_first < 0)
      dict_offer_first = cycle;
    if (dict_valid && dict_ready === 1'b1) begin
      if (dict_first_accept < 0)
        dict_first_accept = cycle;
      dict_next++;
    end
  endfunction

  function automatic bit gap(input int stream, input int percent);
    if (gap_hold[stream] > 0) begin
      gap_hold[stream]--;
      return 1;
    end
    if (long_gaps && random_below(stream, 100) == 0) begin
      gap_hold[stream] = 4 + random_below(stream, 40);
      return 1;
    end
    return percent > 0 && random_below(stream, 100) < percent;
  endfunction

  function automatic bit sequence_may_go(input int s);
    bit first;
    first = (s == frame_seq_first[seq_frame[s]]);
    if (seq_wait_mode == WAIT_EVERY || (seq_wait_mode == WAIT_FRAME && (first || seq_wait[s])))
      return idle_cycles >= 4;
    return 1;
  endfunction

  // Valid never waits on ready, and a beat once offered stays until taken
  function automatic void drive_inputs();
    if (!rst_n) begin
      seq_offer  <= 1'b0;
      lit_offer  <= 1'b0;
      dict_offer <= 1'b0;
      return;
    end

    if (!seq_valid || seq_ready === 1'b1) begin
      if (seq_next < seq_stop && cycle >= seq_release[seq_next] && !gap(RNG_SEQ, seq_gap_pct) && sequence_may_go(seq_next)) begin
        seq_offer <= 1'b1;
        seq_data  <= seq_word[seq_next][71:0];
        seq_last  <= seq_word[seq_next][72];
        seq_dict  <= seq_word[seq_next][73];
      end else begin
        seq_offer <= 1'b0;
      end
    end

    if (!lit_valid || lit_ready === 1'b1) begin
      if (lit_next < lit_stop && cycle >= lit_release[lit_next] && !gap(RNG_LIT, lit_gap_pct)) begin
        lit_offer <= 1'b1;
        lit_data  <= lit_word[lit_next][255:0];
        lit_bytes <= lit_word[lit_next][261:256];
        lit_last  <= lit_word[lit_next][262];
      end else begin
        lit_offer <= 1'b0;
      end
    end

    if (!dict_valid || dict_ready === 1'b1) begin
      if (dict_next < dict_stop && !gap(RNG_DICT, dict_gap_pct)) begin
        dict_offer <= 1'b1;
        dict_data  <= dict_word[dict_next][255:0];
        dict_last  <= dict_word[dict_next][256];
      end else begin
        dict_offer <= 1'b0;
      end
    end
  endfunction

  // Long stalls, single-cycle drops and short bursts
  function automatic void drive_ready();
    int draw;
    case (ready_mode)
      READY_HIGH:  m_axis_tready <= 1'b1;
      READY_FIXED: m_axis_tready <= ready_fixed;
      default: begin
        if (ready_stall > 0) begin
          ready_stall--;
          m_axis_tready <= 1'b0;
        end else begin
          draw = random_below(RNG_READY, 1000);
          if (ready_mode == READY_MOSTLY) begin
            if (draw < 40)
              ready_stall = random_below(RNG_READY, 6);
            m_axis_tready <= (draw >= 40);
          end else begin
            if (draw < 15)
              ready_stall = 20 + random_below(RNG_READY, 180);
            else if (draw < 250)
              ready_stall = random_below(RNG_READY, 4);
            m_axis_tready <= (draw >= 250);
          end
        end
      end
    endcase
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(input int last, input int limit);
    int start;
    start = int'(cycle);
    while (chk_frame < last) begin
      @(posedge clk);
      if (int'(cycle) - start > limit)
        fail($sformatf("timeout waiting for frame %0d: checker at frame %0d position %0d, sequences %0d/%0d, literal beats %0d/%0d",
                       last - 1, chk_frame, chk_pos, seq_next, seq_stop, lit_next, lit_stop));
    end
  endtask

  task automatic wait_dictionary(input int limit);
    int start;
    start = int'(cycle);
    while (dict_next < dict_stop) begin
      @(posedge clk);
      if (int'(cycle) - start > limit)
        fail($sformatf("timeout loading the dictionary: beat %0d of %0d", dict_next, dict_stop));
    end
  endtask

  // Let the drivers run up to the end of frame last - 1
  task automatic issue_frames(input int last);
    seq_stop = frame_seq_first[last - 1] + frame_seq_count[last - 1];
    lit_stop = frame_lit_first[last - 1] + frame_lit_count[last - 1];
  endtask

  task automatic run_frames(input int last, input int limit);
    issue_frames(last);
    wait_frames(last, limit);
  endtask

  // Point the drivers and the checker at a frame, after a reset dropped traffic
  task automatic restart_at_frame(input int f);
    seq_next  = frame_seq_first[f];
    lit_next  = frame_lit_first[f];
    seq_stop  = seq_next;
    lit_stop  = lit_next;
    chk_frame = f;
    chk_pos   = 0;
    lat_seq   = frame_seq_first[f];
    last_accepted = -1;
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  // APB and TAP requests are served one at a time by their own processes.
  // Every call site of a task with timing gets its own copy of the task's
  // body in the compiled bench, so the tests only hand requests over.
  bit          apb_pending = 0;
  logic        apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic        apb_response_error;

  initial forever begin
    wait (apb_pending);
    apb.transfer(apb_request_write, apb_request_address, apb_request_data, apb_response_data, apb_response_error);
    if (apb.protocol_error)
      fail($sformatf("APB %s of %03h: no pready, or unknown prdata %h or pslverr %b", apb_request_write ? "write" : "read",
                     apb_request_address, apb_response_data, apb_response_error));
    apb_pending = 0;
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = wdata;
    apb_pending         = 1;
    wait (!apb_pending);
    rdata = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  localparam int TAP_SHIFT_IR = 0;
  localparam int TAP_SHIFT_DR = 1;
  localparam int TAP_RESET    = 2;
  localparam int TAP_MOVE     = 3;

  bit          tap_pending = 0;
  int          tap_request_kind;
  int          tap_request_length;
  logic [63:0] tap_request_data;
  logic [63:0] tap_response_data;

  initial forever begin
    wait (tap_pending);
    case (tap_request_kind)
      TAP_SHIFT_IR: tap.shift(1'b1, tap_request_length, tap_request_data, tap_response_data);
      TAP_SHIFT_DR: tap.shift(1'b0, tap_request_length, tap_request_data, tap_response_data);
      TAP_RESET:    tap.reset_logic();
      default:      tap.move(tap_request_data[0]);
    endcase
    tap_pending = 0;
  end

  task automatic tap_access(input int kind, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_request_kind   = kind;
    tap_request_length = length;
    tap_request_data   = data_in;
    tap_pending        = 1;
    wait (!tap_pending);
    data_out = tap_response_data;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_access(TAP_SHIFT_IR, 4, {60'b0, code}, out);
    captured = out[3:0];
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_access(TAP_SHIFT_DR, length, data_in, data_out);
  endtask

  task automatic tap_move(input logic mode);
    logic [63:0] ignored;
    tap_access(TAP_MOVE, 1, {63'b0, mode}, ignored);
  endtask

  task automatic tap_reset_logic();
    logic [63:0] ignored;
    tap_access(TAP_RESET, 0, 64'h0, ignored);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("APB write of %08h to %03h: pslverr", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("APB read of %03h: pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // Wait for two new snapshots, so the next status read is fresh
  task automatic wait_snapshot();
    logic [31:0] first;
    logic [31:0] now;
    int          polls;
    read_register(REG_SNAPSHOT_COUNT, first);
    polls = 0;
    do begin
      read_register(REG_SNAPSHOT_COUNT, now);
      polls++;
      if (polls > 400)
        fail($sformatf("SNAPSHOT_COUNT stays at %0d", now));
    end while (now - first < 2);
  endtask

  task automatic write_configuration(input logic [31:0] control, input logic [31:0] length, input logic [31:0] rep1,
                                     input logic [31:0] rep2, input logic [31:0] rep3);
    write_register(REG_CONTROL, control);
    write_register(REG_DICT_LENGTH, length);
    write_register(REG_DICT_REP1, rep1);
    write_register(REG_DICT_REP2, rep2);
    write_register(REG_DICT_REP3, rep3);
  endtask

  // Commit and wait until the engine has taken the set
  task automatic commit(input bit clear, input bit expect_equal);
    logic [31:0] data;
    int          polls;
    write_register(REG_COMMIT, {30'b0, clear, 1'b1});
    polls = 0;
    do begin
      read_register(REG_COMMIT, data);
      polls++;
      if (polls > 2000)
        fail("COMMIT stays pending");
    end while (data[0]);
    if (expect_equal && data[1] !== 1'b1)
      fail($sformatf("COMMIT reads %08h after the commit, expected bit 1 set", data));
  endtask

  // Read back what the engine now holds and record it for the reference
  task automatic configure(input logic [31:0] control, input logic [31:0] length, input logic [31:0] rep1,
                           input logic [31:0] rep2, input logic [31:0] rep3, input bit clear);
    write_configuration(control, length, rep1, rep2, rep3);
    commit(clear, 1);
    cfg_enable = control[0];
    cfg_length = (length > 16384) ? 16384 : int'(length);
    cfg_rep[0] = rep1;
    cfg_rep[1] = rep2;
    cfg_rep[2] = rep3;
  endtask

  task automatic load_dictionary(input int first, input int count, input bit expect_good);
    int limit;
    dict_first_accept = -1;
    dict_next = first;
    dict_stop = first + count;
    limit = 200 + 8 * count;
    wait_dictionary(limit * (dict_gap_pct + 10) / 10);
    wait_cycles(8);
    dict_loaded = expect_good;
    if (expect_good) begin
      dict_first  = first;
      dict_lines  = count;
      dict_length = cfg_length;
    end
  endtask

  task automatic check_status_bit(input int index, input bit expected, input string what);
    logic [31:0] data;
    wait_snapshot();
    read_register(REG_STATUS, data);
    if (data[index] !== expected)
      fail($sformatf("%s: STATUS reads %08h, expected bit %0d = %0d", what, data, index, expected));
  endtask

  task automatic check_counters(input logic [7:0] errors, input int frames, input int error_frames, input string what);
    logic [31:0] data;
    wait_snapshot();
    read_register(REG_ERRORS, data);
    if (data[7:0] !== errors)
      fail($sformatf("%s: ERRORS reads %08h, expected %02h", what, data, errors));
    read_register(REG_FRAMES, data);
    if (data !== frames)
      fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, data, frames));
    read_register(REG_ERROR_FRAMES, data);
    if (data !== error_frames)
      fail($sformatf("%s: ERROR_FRAMES reads %0d, expected %0d", what, data, error_frames));
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    trst_n = 1'b0;
    wait_cycles(50);
    trst_n = 1'b1;
    apb_presetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_cycles(10);
    checks_armed = 1;
  endtask

  // Reset, vector configuration and dictionary
  task automatic start_case(input string name);
    load_case(name);
    power_on();
    configure(cfg_word[0], cfg_word[1], cfg_word[2], cfg_word[3], cfg_word[4], 1'b0);
    if (dict_count > 0) begin
      load_dictionary(0, dict_count, dict_count == (cfg_length + 31) / 32 && dict_count <= 512);
      if (dict_loaded)
        check_status_bit(STATUS_LOADED, 1'b1, "after the vector dictionary");
    end
    prepare_vector_frames(0, frame_count);
  endtask

  task automatic check_case_errors(input int first, input int last);
    check_frame_errors(first, last, 8'h00, "after the case");
  endtask

  // Counters against frames first to last - 1, all of which ran
  task automatic check_frame_errors(input int first, input int last, input logic [7:0] extra, input string what);
    logic [7:0] errors;
    int         error_frames;
    errors = extra;
    error_frames = 0;
    for (int f = first; f < last; f++) begin
      errors |= frame_errors[f];
      error_frames += frame_tuser[f];
    end
    check_counters(errors, last - first, error_frames, what);
  endtask

  // Cycles a frame may take: output, literals and a margin for stalls
  function automatic int frame_budget(input int first, input int last);
    longint bytes;
    bytes = 0;
    for (int f = first; f < last; f++)
      bytes += frame_len[f] + 64 * frame_seq_count[f] + 32 * frame_lit_count[f];
    return int'(2000 + 2 * bytes / 4);
  endfunction

  // ==========================================================================
  // Figures
  // ==========================================================================

  real sustained_start_ns = -1.0;
  real sustained_end_ns   = -1.0;

  function automatic void rate_figure(input int kind, input longint min_offset, input string name, input bit sustained);
    longint bytes;
    longint cycles;
    real    first_ns;
    real    last_ns;
    bytes    = 0;
    cycles   = 0;
    first_ns = -1.0;
    last_ns  = -1.0;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_kind[s] != kind || segment_offset[s] < min_offset || segment_beats[s] == 0)
        continue;
      if (segment_last_line[s] - segment_first_line[s] + 1 < 8)
        continue;
      bytes  += 32 * segment_beats[s];
      cycles += segment_last_beat[s] - segment_first_beat[s] + 1;
      if (verbose && segment_last_beat[s] - segment_first_beat[s] + 1 != segment_beats[s])
        $display("%s: %0d beats over %0d cycles, lines %0d to %0d, offset %0d", name, segment_beats[s],
                 segment_last_beat[s] - segment_first_beat[s] + 1, segment_first_line[s], segment_last_line[s],
                 segment_offset[s]);
      if (first_ns < 0.0 || segment_first_ns[s] < first_ns)
        first_ns = segment_first_ns[s];
      if (segment_last_ns[s] > last_ns)
        last_ns = segment_last_ns[s];
    end
    if (cycles == 0)
      fail($sformatf("no %s run of eight lines or more was measured", name));
    $display("FIGURE %s %0.3f", name, real'(bytes) / real'(cycles));
    if (sustained) begin
      if (first_ns < sustained_start_ns || sustained_start_ns < 0.0)
        sustained_start_ns = first_ns;
      if (last_ns > sustained_end_ns)
        sustained_end_ns = last_ns;
    end
  endfunction

  function automatic void latency_figure();
    if (latency_count == 0)
      fail("no sequence accepted while idle was measured");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency measured on %0d sequences", latency_count);
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  longint watchdog_cycles = 400000;

  initial begin
    string dir;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if ($value$plusargs("vectors=%s", dir))
      vector_dir = dir;
    crosscheck = $test$plusargs("crosscheck");
    verbose    = $test$plusargs("verbose");
    if ($value$plusargs("trace_first=%d", trace_first) && !$value$plusargs("trace_last=%d", trace_last))
      trace_last = trace_first + 64;
    wait (cycle > 0);
    case (test_name)
      "workload":     test_workload();
      "offsets":      test_vector_case("offsets");
      "repeat":       test_repeat();
      "dictionary":   test_dictionary();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "registers":    test_registers();
      "errors":       test_errors();
      "bist":         test_bist();
      "short":        test_short();
      "latency":      test_latency();
      "interlock":    test_interlock();
      "smoke":        test_vector_case("smoke");
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (m_axis_tvalid === 1'b1)
      fail("output beat left over after the last frame");
    wait_cycles(1);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog and TAP protocol
  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles; checker at frame %0d position %0d", cycle, chk_frame, chk_pos));
    if (tap.unknown_tdo || tap.stray_tdo)
      fail($sformatf("tdo unknown in a shift (%0d) or not 0 outside one (%0d)", tap.unknown_tdo, tap.stray_tdo));
  end

  // ==========================================================================
  // Generated traffic
  // ==========================================================================

  // Literal runs and copies over the whole reach, with some repeat codes
  // and literal-only sequences carrying stray offset values
  function automatic int gen_random_frame_work(input int length, input int dlen, input bit use_dict, input int far_pct,
                                          input bit compute);
    int pos;
    int ll;
    int ml;
    int o;
    int reach;
    gen_begin();
    pos = 0;
    while (pos < length) begin
      ll = (random_below(RNG_GEN, 4) == 0) ? random_below(RNG_GEN, 300) : random_below(RNG_GEN, 40);
      ml = (random_below(RNG_GEN, 6) == 0) ? 0 : 3 + ((random_below(RNG_GEN, 4) == 0) ? random_below(RNG_GEN, 400)
                                                                                      : random_below(RNG_GEN, 60));
      reach = pos + ll + dlen;
      if (reach > 32768)
        reach = 32768;
      if (ml == 0 || reach < 1) begin
        gen_sequence(ll, 0, next_random(RNG_GEN));
      end else if (random_below(RNG_GEN, 6) == 0) begin
        gen_sequence(ll, ml, 32'(1 + random_below(RNG_GEN, 3)));
      end else begin
        if (random_below(RNG_GEN, 100) < far_pct)
          o = 1 + random_below(RNG_GEN, reach);
        else
          o = 1 + random_below(RNG_GEN, (reach < 64) ? reach : 64);
        gen_sequence(ll, ml, 32'(o + 3));
      end
      pos += ll + ml;
    end
    return gen_end_work(use_dict, compute);
  endfunction

  // Keep a frame open by holding back its last sequence
  task automatic hold_frame_open(input int f);
    seq_stop = frame_seq_first[f] + frame_seq_count[f] - 1;
    lit_stop = frame_lit_first[f] + frame_lit_count[f];
  endtask

  task automatic wait_position(input int f, input int position, input int limit);
    int start;
    start = int'(cycle);
    while (chk_frame < f || (chk_frame == f && chk_pos < position)) begin
      @(posedge clk);
      if (int'(cycle) - start > limit)
        fail($sformatf("timeout waiting for frame %0d position %0d: checker at frame %0d position %0d",
                       f, position, chk_frame, chk_pos));
    end
    if (chk_frame != f)
      fail($sformatf("frame %0d ended before position %0d was reached", f, position));
  endtask

  // Assert and release a reset between clock edges
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs on vector cases
  // ==========================================================================

  task automatic test_vector_case(input string name);
    start_case(name);
    seq_gap_pct = 10;
    lit_gap_pct = 10;
    ready_mode  = READY_MOSTLY;
    run_frames(frame_count, frame_budget(0, frame_count));
    check_case_errors(0, frame_count);
  endtask

  // --------------------------------------------------------------------------
  // Macro activity
  // --------------------------------------------------------------------------

  // The macro models count their own accesses by instance path. Between clock
  // edges the counts are turned into one bit per instance and cycle.
  localparam int ACTIVITY_MAX = 1 << 19;

  bit     activity_on = 0;
  int     ram_index     [string];
  int     regfile_index [string];
  longint ram_reads_seen      [string];
  longint ram_writes_seen     [string];
  longint regfile_reads_seen  [string];
  longint regfile_writes_seen [string];
  logic [7:0] ram_read_mask      [ACTIVITY_MAX];
  logic [7:0] ram_write_mask     [ACTIVITY_MAX];
  logic [7:0] regfile_read_mask  [ACTIVITY_MAX];
  logic [7:0] regfile_write_mask [ACTIVITY_MAX];
  longint     activity_first = -1;
  longint     activity_last  = -1;
  real        activity_first_ns;

  function automatic int instance_bit(ref int index [string], input string path);
    if (!index.exists(path)) begin
      if (index.num() >= 8)
        fail($sformatf("more than eight macros of one type count accesses: %s", path));
      index[path] = index.num();
    end
    return index[path];
  endfunction

  function automatic logic [7:0] access_mask(ref int index [string], ref longint seen [string],
                                             ref longint unsigned count [string]);
    logic [7:0] mask;
    longint     step;
    mask = '0;
    foreach (count[path]) begin
      if (!seen.exists(path))
        seen[path] = 0;
      step = longint'(count[path]) - seen[path];
      if (step > 1)
        fail($sformatf("%s counted %0d accesses in one cycle", path, step));
      if (step == 1)
        mask[instance_bit(index, path)] = 1'b1;
      seen[path] = longint'(count[path]);
    end
    return mask;
  endfunction

  always @(negedge clk) begin
    logic [7:0] ram_reads;
    logic [7:0] ram_writes;
    logic [7:0] regfile_reads;
    logic [7:0] regfile_writes;
    ram_reads      = access_mask(ram_index, ram_reads_seen, fakeram7_256x256_counts::reads);
    ram_writes     = access_mask(ram_index, ram_writes_seen, fakeram7_256x256_counts::writes);
    regfile_reads  = access_mask(regfile_index, regfile_reads_seen, fakeregfile_128x64_counts::reads);
    regfile_writes = access_mask(regfile_index, regfile_writes_seen, fakeregfile_128x64_counts::writes);
    if (activity_on && cycle < ACTIVITY_MAX) begin
      if (activity_first < 0) begin
        activity_first    = cycle;
        activity_first_ns = $realtime - clk_period / 2.0;
      end
      activity_last = cycle;
      ram_read_mask[cycle]      = ram_reads;
      ram_write_mask[cycle]     = ram_writes;
      regfile_read_mask[cycle]  = regfile_reads;
      regfile_write_mask[cycle] = regfile_writes;
    end
  end

  function automatic int window_cycles(ref logic [7:0] mask [ACTIVITY_MAX], input int index, input longint first,
                                       input longint last);
    int count;
    count = 0;
    for (longint c = first; c <= last; c++)
      count += mask[c][index];
    return count;
  endfunction

  // Accesses per cycle over cycles first to last. The window banks are the
  // 256x256 macros that frames wrote, and the other ones the dictionary banks.
  function automatic void activity_figures(input longint first, input longint last);
    logic [7:0] window_banks;
    int         window_reads;
    int         window_writes;
    int         dictionary_accesses;
    int         literal_reads;
    int         literal_writes;
    int         short_reads;
    int         no_write;
    int         reads;
    longint     cycles;

    if (first < activity_first || last > activity_last || last <= first)
      fail($sformatf("sustained window, cycles %0d to %0d, lies outside the sampled cycles %0d to %0d",
                     first, last, activity_first, activity_last));
    window_banks = '0;
    for (longint c = activity_first; c <= activity_last; c++)
      window_banks |= ram_write_mask[c];
    if ($countones(window_banks) != 4 || regfile_index.num() != 4)
      fail($sformatf("%0d window banks written and %0d literal banks accessed, not 4 and 4",
                     $countones(window_banks), regfile_index.num()));

    window_reads        = 0;
    window_writes       = 0;
    dictionary_accesses = 0;
    literal_reads       = 0;
    literal_writes      = 0;
    short_reads         = 0;
    no_write            = 0;
    for (longint c = first; c <= last; c++) begin
      reads = $countones(ram_read_mask[c] & window_banks);
      window_reads        += reads;
      window_writes       += $countones(ram_write_mask[c] & window_banks);
      dictionary_accesses += $countones((ram_read_mask[c] | ram_write_mask[c]) & ~window_banks);
      literal_reads       += $countones(regfile_read_mask[c]);
      literal_writes      += $countones(regfile_write_mask[c]);
      short_reads         += (reads < 2);
      no_write            += (ram_write_mask[c] & window_banks) == '0;
    end
    cycles = last - first + 1;
    $display("sustained window: cycles %0d to %0d (%0d cycles)", first, last, cycles);
    $display("window banks: %0.3f reads and %0.3f writes per cycle, %0d cycles with fewer than 2 reads, %0d without a write",
             real'(window_reads) / cycles, real'(window_writes) / cycles, short_reads, no_write);
    $display("literal banks: %0.3f reads and %0.3f writes per cycle (%0.3f accesses)",
             real'(literal_reads) / cycles, real'(literal_writes) / cycles, real'(literal_reads + literal_writes) / cycles);
    $display("dictionary banks: %0d accesses", dictionary_accesses);
    foreach (ram_index[path])
      if (window_banks[ram_index[path]])
        $display("  %s: %0.3f reads and %0.3f writes per cycle", path,
                 real'(window_cycles(ram_read_mask, ram_index[path], first, last)) / cycles,
                 real'(window_cycles(ram_write_mask, ram_index[path], first, last)) / cycles);
    foreach (regfile_index[path])
      $display("  %s: %0.3f reads and %0.3f writes per cycle", path,
               real'(window_cycles(regfile_read_mask, regfile_index[path], first, last)) / cycles,
               real'(window_cycles(regfile_write_mask, regfile_index[path], first, last)) / cycles);
    if (short_reads > 0 || no_write > 0)
      fail($sformatf("sustained window below the peak of 2 window reads and 1 write every cycle: %0d cycles with fewer reads, %0d without a write",
                     short_reads, no_write));
  endfunction

  // Peak workload with the output always ready
  // R2: its frames are longer than the window, so lines wrap, and each frame
  // starts on window lines that the one before it wrote. The sustained window
  // runs over the last frame's matches, from the first full beat of the first
  // one to that of the match before the last, whose passes keep reading while
  // the window's last beats leave.
  task automatic test_workload();
    int     f;
    int     s;
    int     first_line;
    int     last_line;
    longint first;
    longint last;

    start_case("workload");
    ready_mode      = READY_HIGH;
    seq_wait_mode   = WAIT_FRAME;
    measure_latency = 1;
    activity_on     = 1;
    lit_stop = lit_count;
    wait_cycles(16);
    run_frames(frame_count, frame_budget(0, frame_count));
    check_case_errors(0, frame_count);
    rate_figure(KIND_LITERAL, 0, "literal_bytes_per_cycle", 0);
    rate_figure(KIND_COPY, FULL_RATE_OFFSET, "copy_bytes_per_cycle", 0);
    latency_figure();

    f = frame_count - 1;
    s = frame_seq_first[f] + 1;
    first_line = (frame_base[f] + seq_pos[s] + seq_ll(s) + 31) / 32;
    s = frame_seq_first[f] + frame_seq_count[f] - 2;
    last_line = (frame_base[f] + seq_pos[s] + seq_ll(s) + seq_ml(s)) / 32 - 1;
    first = line_done[first_line];
    last  = line_done[last_line];
    activity_figures(first, last);
    $display("sustained window: %0.3f bytes per cycle", 32.0 * (last_line - first_line + 1) / (last - first + 1));
    if (last - first != last_line - first_line)
      fail($sformatf("sustained window: %0d lines in %0d cycles", last_line - first_line + 1, last - first + 1));
    sustained_start_ns = activity_first_ns + (first - activity_first) * clk_period;
    sustained_end_ns   = activity_first_ns + (last - activity_first) * clk_period;
    $display("FIGURE sustained_start_ns %0.1f", sustained_start_ns);
    $display("FIGURE sustained_end_ns %0.1f", sustained_end_ns);
  endtask

  // R1: a literal-only sequence ignores its offset value and leaves the history alone
  task automatic test_repeat();
    int first;
    int f;
    logic [31:0] stray [5] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd100};

    test_vector_case("repeat");
    configure(cfg_word[0], cfg_word[1], cfg_word[2], cfg_word[3], cfg_word[4], 1'b1);
    first = frame_count;
    for (int i = 0; i < 5; i++) begin
      gen_begin();
      gen_sequence(40, 20, 32'd13);
      gen_sequence(6, 12, 32'd27);
      gen_sequence(9, 15, 32'd103);
      gen_sequence(5, 0, stray[i]);
      gen_sequence(3, 16, 32'd1);
      gen_sequence(0, 8, 32'd1);
      gen_sequence(2, 10, 32'd2);
      gen_sequence(0, 9, 32'd3);
      gen_sequence(4, 0, stray[(i + 2) % 5]);
      gen_sequence(0, 7, 32'd2);
      gen_sequence(1, 11, 32'd3);
      gen_sequence(0, 6, 32'd3);
      gen_end(1'b0, 1'b1, f);
    end
    for (int i = 0; i < 20; i++)
      gen_random_frame(1500, 0, 1'b0, 50, 1'b1, f);
    run_frames(frame_count, frame_budget(first, frame_count));
    check_case_errors(first, frame_count);
  endtask

  // R7: dictionaries whose lengths are not whole lines, and copies across the boundary
  task automatic test_dictionary();
    int lengths [6] = '{33, 1, 31, 15893, 16384, 200};
    int first;
    int d;
    int f;
    int length;

    test_vector_case("dictionary");
    for (int i = 0; i < 6; i++) begin
      length = lengths[i];
      configure(32'd1, 32'(length), 32'(length), 32'd1, 32'(1 + length / 2), 1'b1);
      gen_dictionary((length + 31) / 32, d);
      load_dictionary(d, (length + 31) / 32, 1'b1);
      first = frame_count;

      // Whole dictionary, then a copy across into the window, then repeat codes
      gen_begin();
      gen_sequence(5, (length < 40) ? length : 40, 32'(5 + length + 3));
      gen_sequence(3, 60, 32'(48 + ((length < 40) ? length : 40) + 3));
      gen_sequence(7, 20, 32'd1);
      gen_sequence(0, 12, 32'd1);
      gen_sequence(0, 10, 32'd3);
      gen_end(1'b1, 1'b1, f);

      // First sequence on the dictionary's own first offset
      gen_begin();
      gen_sequence(2, 30, 32'd1);
      gen_sequence(0, 25, 32'd2);
      gen_end(1'b1, 1'b1, f);

      for (int k = 0; k < 3; k++)
        gen_random_frame(2500, length, 1'b1, 70, 1'b1, f);
      gen_random_frame(800, 0, 1'b0, 70, 1'b1, f);
      run_frames(frame_count, frame_budget(first, frame_count));
      check_case_errors(first, frame_count);
    end
  endtask

  // R9: copies at offsets 33 to 300 under random backpressure
  task automatic test_backpressure();
    int first;
    int queued;
    int f;

    start_case("backpressure");
    seq_gap_pct = 20;
    lit_gap_pct = 20;
    long_gaps   = 1;
    ready_mode  = READY_RANDOM;
    run_frames(frame_count, 4 * frame_budget(0, frame_count));
    check_case_errors(0, frame_count);

    configure(cfg_word[0], cfg_word[1], cfg_word[2], cfg_word[3], cfg_word[4], 1'b1);
    first = frame_count;
    gen_begin();
    gen_sequence(320, 0, 32'd0);
    for (int o = 33; o <= 300; o++)
      gen_sequence(random_below(RNG_GEN, 9), 40 + random_below(RNG_GEN, 90), 32'(o + 3));
    gen_end(1'b0, 1'b1, f);
    for (int i = 0; i < 4; i++)
      gen_random_frame(3000, 0, 1'b0, 60, 1'b1, f);
    run_frames(frame_count, 4 * frame_budget(first, frame_count));
    check_case_errors(first, frame_count);

    // Empty frames piling up behind a stalled output
    queued = frame_count;
    for (int i = 0; i < 10; i++) begin
      gen_begin();
      gen_end(1'b0, 1'b1, f);
    end
    seq_gap_pct = 0;
    lit_gap_pct = 0;
    long_gaps   = 0;
    ready_mode  = READY_FIXED;
    ready_fixed = 1'b0;
    for (int i = 0; i < 8; i++) begin
      issue_frames(queued + i + 1);
      while (seq_next < seq_stop)
        @(posedge clk);
      wait_cycles(30);
      check_status_bit(STATUS_RUNNING, 1'b1, $sformatf("with %0d frames held at the output", i + 1));
    end

    // The core takes no set while the held frames run, and the last two
    // frames wait at the port once the request has reached the core
    write_register(REG_COMMIT, 32'h1);
    wait_cycles(apb_cycles(1) + 4);
    issue_frames(queued + 10);
    wait_cycles(200);
    expect_register(REG_COMMIT, 32'h1, 32'h1, "COMMIT with eight frames held at the output");
    if (seq_next != frame_seq_first[queued + 8])
      fail($sformatf("%0d of the ten frames started while a commit waited behind eight", seq_next - frame_seq_first[queued]));
    ready_fixed = 1'b1;
    wait_frames(frame_count, 2000);
    commit(1'b0, 1'b1);
    check_case_errors(first, frame_count);
  endtask

  // R4, R5: rate of copies below the span, and every offset from every lane
  task automatic test_short();
    int span;
    int first;
    int f;
    int lane;
    int pos;

    start_case("short");
    ready_mode = READY_HIGH;
    run_frames(frame_count, frame_budget(0, frame_count));
    check_case_errors(0, frame_count);

    // One long copy per offset, for the rate
    configure(cfg_word[0], cfg_word[1], cfg_word[2], cfg_word[3], cfg_word[4], 1'b1);
    first = frame_count;
    gen_begin();
    gen_sequence(64, 0, 32'd0);
    for (int o = 1; o <= 40; o++)
      gen_sequence(1 + random_below(RNG_GEN, 40), 32 * 12 + random_below(RNG_GEN, 32), 32'(o + 3));
    gen_end(1'b0, 1'b1, f);

    // Every offset below 41 starting at every lane
    for (int start = 0; start < 32; start++) begin
      gen_begin();
      gen_sequence(32 + start, 0, 32'd0);
      pos = 32 + start;
      for (int o = 1; o <= 40; o++) begin
        lane = (pos + 1) % 32;
        gen_sequence(1 + (start - lane + 32) % 32, 40 + random_below(RNG_GEN, 30), 32'(o + 3));
        pos += seq_ll(seq_count - 1) + seq_ml(seq_count - 1);
      end
      gen_end(1'b0, 1'b1, f);
    end
    run_frames(frame_count, frame_budget(first, frame_count));
    check_case_errors(first, frame_count);

    span = check_copy_rates();
    void'(rate_figure_if_any(KIND_COPY, span, "copy_bytes_per_cycle"));
  endtask

  // Offsets below the span run at the offset's bytes per cycle, the others at
  // 32. The bench cannot read the span, so it finds the spans from 8 to 32
  // that explain every measured copy, and fails when there is none.
  function automatic int check_copy_rates();
    int     measured [41];
    bit     fits_offset [41];
    bit     fits_full [41];
    int     total_lines [41];
    longint total_cycles [41];
    longint o;
    int     lines;
    longint cycles;
    int     span_low;
    int     span_high;
    bit     consistent;
    for (int i = 0; i <= 40; i++) begin
      measured[i]     = 0;
      fits_offset[i]  = (i < 32);
      fits_full[i]    = 1;
      total_lines[i]  = 0;
      total_cycles[i] = 0;
    end
    for (int s = 0; s < segment_count; s++) begin
      o = segment_offset[s];
      if (segment_kind[s] != KIND_COPY || o < 1 || o > 40)
        continue;
      lines = segment_last_line[s] - segment_first_line[s];
      if (lines < 2 || line_done[segment_last_line[s]] < 0 || line_done[segment_first_line[s]] < 0)
        continue;
      cycles = line_done[segment_last_line[s]] - line_done[segment_first_line[s]];
      if (real'(cycles) < 32.0 * lines / o - 1.0 || real'(cycles) > 32.0 * lines / o + 1.0)
        fits_offset[o] = 0;
      if (cycles < lines - 1 || cycles > lines + 1)
        fits_full[o] = 0;
      if (!fits_offset[o] && !fits_full[o])
        fail($sformatf("copy at offset %0d over lines %0d to %0d took %0d cycles (%0.2f bytes per cycle), neither %0d nor 32",
                       o, segment_first_line[s], segment_last_line[s], cycles, 32.0 * lines / cycles, o));
      measured[o]++;
      total_lines[o]  += lines;
      total_cycles[o] += cycles;
    end
    for (int i = 1; i <= 40; i++) begin
      if (measured[i] == 0)
        fail($sformatf("no copy at offset %0d was long enough to measure", i));
      $display("copy offset %0d: %0.2f bytes per cycle over %0d lines in %0d copies", i,
               32.0 * total_lines[i] / total_cycles[i], total_lines[i], measured[i]);
    end

    // Spans that split the offsets into the two rates
    span_low  = 0;
    span_high = 0;
    for (int span = 8; span <= 32; span++) begin
      consistent = 1;
      for (int i = 1; i <= 40; i++)
        if ((i < span) ? !fits_offset[i] : !fits_full[i])
          consistent = 0;
      if (consistent) begin
        if (span_low == 0)
          span_low = span;
        span_high = span;
      end
    end
    if (span_high == 0)
      fail("no replication span from 8 to 32 explains the copy rates");
    $display("copy rates fit a replication span from %0d to %0d", span_low, span_high);
    return span_high;
  endfunction

  function automatic bit rate_figure_if_any(input int kind, input longint min_offset, input string name);
    for (int s = 0; s < segment_count; s++)
      if (segment_kind[s] == kind && segment_offset[s] >= min_offset && segment_beats[s] > 0 &&
          segment_last_line[s] - segment_first_line[s] + 1 >= 8) begin
        rate_figure(kind, min_offset, name, 0);
        return 1;
      end
    return 0;
  endfunction

  // R3: first bytes of short sequences, an offset-1 copy and a burst ending mid-line
  task automatic test_latency();
    int vector_frames;
    int first;
    int f;

    start_case("latency");
    vector_frames   = frame_count;
    ready_mode      = READY_HIGH;
    measure_latency = 1;

    // Eleven three-byte copies after an idle wait
    gen_begin();
    gen_sequence(40, 0, 32'd0);
    gen_sequence(0, 3, 32'd10);
    gen_mark_wait();
    for (int i = 0; i < 10; i++)
      gen_sequence(0, 3, 32'(3 + 5 + i));
    gen_end(1'b0, 1'b1, f);

    // Offset 1, after a literal and from an idle engine
    gen_begin();
    gen_sequence(1, 100, 32'd4);
    gen_sequence(0, 90, 32'd4);
    gen_mark_wait();
    gen_sequence(3, 40, 32'd4);
    gen_mark_wait();
    gen_end(1'b0, 1'b1, f);

    // A burst that ends mid-line, then the next burst
    gen_begin();
    gen_sequence(64, 0, 32'd0);
    gen_sequence(10, 20, 32'd33);
    gen_sequence(7, 0, 32'd0);
    gen_sequence(20, 0, 32'd0);
    gen_mark_wait();
    gen_sequence(1, 5, 32'd9);
    gen_sequence(2, 0, 32'd0);
    gen_sequence(0, 4, 32'd7);
    gen_mark_wait();
    gen_end(1'b0, 1'b1, f);

    // Bursts: an idle wait before each frame and where marked
    lit_stop = lit_count;
    wait_cycles(16);
    seq_wait_mode = WAIT_FRAME;
    run_frames(frame_count, frame_budget(0, frame_count));
    check_case_errors(0, frame_count);

    // Single sequences: an idle wait before every one
    first = frame_count;
    replay_frames(first);
    seq_wait_mode = WAIT_EVERY;
    lit_stop = lit_count;
    run_frames(frame_count, 4 * frame_budget(first, frame_count));

    // Slow literal beats: two of 32 bytes before the first sequence and the
    // last one 20 cycles after it, then a second beat that comes late
    seq_wait_mode = WAIT_NONE;
    gen_begin();
    gen_sequence(32, 0, 32'd0);
    gen_sequence(40, 0, 32'd0);
    gen_end(1'b0, 1'b1, f);
    timed_frame(f, -2, 2, 20, 0, "LL 32 with its last beat in cycle 20");

    gen_begin();
    gen_sequence(5, 0, 32'd0);
    gen_sequence(50, 0, 32'd0);
    gen_end(1'b0, 1'b1, f);
    timed_frame(f, -1, 1, 20, 0, "LL 5 with the second beat in cycle 20");

    // A frame's last sequence, alone and after an idle wait
    gen_begin();
    gen_sequence(20, 0, 32'd0);
    gen_end(1'b0, 1'b1, f);
    timed_frame(f, -2, 1, 0, 0, "LL 20 alone in its frame");
    check_last_sequence(f);

    gen_begin();
    gen_sequence(40, 0, 32'd0);
    gen_sequence(12, 0, 32'd0);
    gen_end(1'b0, 1'b1, f);
    timed_frame(f, -2, 2, 0, 40, "LL 40, then LL 12 last in cycle 40");
    check_last_sequence(f);
    latency_figure();
  endtask

  localparam int LAST_SEQUENCE_LATENCY = 9;

  // Offer frame f on a fixed schedule around cycle 0, in which its first
  // sequence must be accepted. Its literal beats follow each other from cycle
  // first_beat, except that beat late_beat and those after it wait for cycle
  // late_cycle. With last_cycle above 0 the last sequence waits for that cycle.
  task automatic timed_frame(input int f, input int first_beat, input int late_beat, input int late_cycle,
                             input int last_cycle, input string name);
    longint zero;
    longint expected;
    int     first_seq;
    int     last_seq;
    int     beat;

    first_seq = frame_seq_first[f];
    last_seq  = first_seq + frame_seq_count[f] - 1;
    beat      = frame_lit_first[f];
    wait_frames(f, frame_budget(0, f));
    while (idle_cycles < 8)
      @(posedge clk);
    zero = cycle + 8;
    for (int b = 0; b < frame_lit_count[f]; b++)
      lit_release[beat + b] = zero + ((b < late_beat) ? first_beat : late_cycle) - 1;
    seq_release[first_seq] = zero - 1;
    if (last_cycle > 0)
      seq_release[last_seq] = zero + last_cycle - 1;
    issue_frames(f + 1);
    wait_frames(f + 1, 1000);

    // The schedule must have held, or the case measured something else
    for (int b = 0; b < frame_lit_count[f]; b++) begin
      expected = zero + ((b < late_beat) ? first_beat + b : late_cycle + b - late_beat);
      if (lit_accept_cycle[beat + b] != expected)
        fail($sformatf("%s: literal beat %0d accepted in cycle %0d, not %0d", name, b, lit_accept_cycle[beat + b] - zero,
                       expected - zero));
    end
    if (seq_accept_cycle[first_seq] != zero || (last_cycle > 0 && seq_accept_cycle[last_seq] != zero + last_cycle))
      fail($sformatf("%s: first and last sequences accepted in cycles %0d and %0d", name, seq_accept_cycle[first_seq] - zero,
                     seq_accept_cycle[last_seq] - zero));
    if (seq_latency[first_seq] < 0 || seq_latency[first_seq] > LATENCY_LIMIT)
      fail($sformatf("%s: latency %0d cycles", name, seq_latency[first_seq]));
    $display("latency %0d: %s", seq_latency[first_seq], name);
  endtask

  // The specification's latency for a frame's last sequence, whose line the
  // frame end closes
  task automatic check_last_sequence(input int f);
    int s;
    s = frame_seq_first[f] + frame_seq_count[f] - 1;
    if (seq_latency[s] < 0 || seq_latency[s] > LAST_SEQUENCE_LATENCY)
      fail($sformatf("frame %0d: its last sequence had latency %0d, above %0d", f, seq_latency[s], LAST_SEQUENCE_LATENCY));
    $display("latency %0d: last sequence of frame %0d (LL %0d)", seq_latency[s], f, seq_ll(s));
  endtask

  // A second pass over earlier frames, with the same expectations
  task automatic replay_frames(input int count);
    int first;
    int f;
    first = frame_count;
    for (int i = 0; i < count; i++) begin
      f = repeat_frame(i);
      for (int s = frame_seq_first[i]; s < frame_seq_first[i] + frame_seq_count[i]; s++) begin
        seq_frame[s] = f;
        seq_accept_cycle[s] = -1;
      end
    end
    seq_next = frame_seq_first[0];
    lit_next = frame_lit_first[0];
    last_accepted = -1;
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  // Each frame's own error bits, cleared by a commit in between
  task automatic test_errors();
    int d;
    int f;

    start_case("errors");
    ready_mode = READY_MOSTLY;
    for (f = 0; f < frame_count; f++) begin
      run_frames(f + 1, frame_budget(f, f + 1));
      check_counters(frame_errors[f], 1, frame_tuser[f], $sformatf("after error frame %0d", f));
      if ((frame_errors[f] != 8'h00) !== frame_tuser[f])
        fail($sformatf("vector frame %0d: error bits %02h but tuser %0d", f, frame_errors[f], frame_tuser[f]));
      commit(1'b1, 1'b1);
    end

    // One of each frame error, generated
    // R7: literal underrun and overrun, with pad bytes beyond lit_bytes
    gen_begin();
    gen_sequence(10, 5, 32'd0);
    gen_sequence(4, 4, 32'd10);
    gen_end(1'b0, 1'b1, f);
    gen_begin();
    gen_sequence(10, 5, 32'd3 + 32'd40);
    gen_end(1'b0, 1'b1, f);
    gen_begin();
    gen_sequence(10, 5, 32'd7);
    gen_drop_literals(4);
    gen_end(1'b0, 1'b1, f);
    gen_begin();
    gen_sequence(10, 5, 32'd7);
    gen_literals(3);
    gen_end(1'b0, 1'b1, f);
    gen_begin();
    gen_sequence(0, 0, 32'd0);
    gen_end(1'b0, 1'b1, f);
    gen_begin();
    gen_sequence(1, 4, 32'd1);
    gen_sequence(0, 4, 32'd3);
    gen_sequence(0, 4, 32'd3);
    gen_end(1'b0, 1'b1, f);
    for (int g = frame_count - 6; g < frame_count; g++) begin
      run_frames(g + 1, frame_budget(g, g + 1));
      check_counters(frame_errors[g], 1, frame_tuser[g], $sformatf("after generated error frame %0d", g));
      commit(1'b1, 1'b1);
    end

    // DICT_ERROR: a line count that does not match the length, then too many lines
    configure(32'd1, 32'd100, 32'd5, 32'd6, 32'd7, 1'b1);
    gen_dictionary(5, d);
    load_dictionary(d, 5, 1'b0);
    check_counters(ERR_DICT_ERROR, 0, 0, "after a dictionary of 5 lines for 100 bytes");
    check_status_bit(STATUS_LOADED, 1'b0, "after a dictionary error");
    gen_random_frame(300, 0, 1'b1, 50, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));
    check_frame_errors(f, f + 1, ERR_DICT_ERROR, "after a dictionary frame without a dictionary");
    if (!(frame_errors[f] & ERR_DICT_MISSING))
      fail("bench: the frame after a failed load does not expect DICT_MISSING");

    configure(32'd1, 32'd16384, 32'd5, 32'd6, 32'd7, 1'b1);
    gen_dictionary(513, d);
    load_dictionary(d, 513, 1'b0);
    check_counters(ERR_DICT_ERROR, 0, 0, "after a dictionary of 513 lines");
    check_status_bit(STATUS_LOADED, 1'b0, "after 513 dictionary lines");

    // A good load afterwards
    configure(32'd1, 32'd100, 32'd5, 32'd6, 32'd7, 1'b1);
    gen_dictionary(4, d);
    load_dictionary(d, 4, 1'b1);
    check_status_bit(STATUS_LOADED, 1'b1, "after a good dictionary");
    gen_random_frame(600, 100, 1'b1, 80, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));
    check_frame_errors(f, f + 1, 8'h00, "after a dictionary frame");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic expect_slave_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    if (write)
      apb_write(address, 32'hFFFF_FFFF, error);
    else
      apb_read(address, data, error);
    if (error !== 1'b1)
      fail($sformatf("APB %s of %03h: no pslverr", write ? "write" : "read", address));
    if (!write && data !== 32'h0)
      fail($sformatf("APB read of unmapped %03h returns %08h", address, data));
  endtask

  task automatic check_write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    write_register(address, data);
    expect_register(address, 32'hFFFF_FFFF, expected, $sformatf("write of %08h", data));
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [6] = '{12'h01C, 12'h034, 12'h040, 12'h400, 12'hFFC, 12'h006};
    logic [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_ERRORS, REG_FRAMES, REG_ERROR_FRAMES, REG_SNAPSHOT_COUNT};
    logic [31:0] data;
    logic [31:0] frames_seen;
    logic [31:0] error_frames_seen;
    logic [31:0] previous;
    int          d;
    int          f;
    int          first;
    int          reads;

    // Reset values
    load_case("smoke");
    power_on();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
    expect_register(REG_DICT_LENGTH, 32'hFFFF_FFFF, 32'h0, "DICT_LENGTH after reset");
    expect_register(REG_DICT_REP1, 32'hFFFF_FFFF, 32'd1, "DICT_REP1 after reset");
    expect_register(REG_DICT_REP2, 32'hFFFF_FFFF, 32'd4, "DICT_REP2 after reset");
    expect_register(REG_DICT_REP3, 32'hFFFF_FFFF, 32'd8, "DICT_REP3 after reset");
    wait_cycles(2000);
    expect_register(REG_COMMIT, 32'h3, 32'h2, "COMMIT after reset");
    check_status_bit(STATUS_CONFIGURED, 1'b1, "after reset");
    expect_register(REG_STATUS, 32'h1F, 32'h10, "STATUS after reset");
    check_counters(8'h00, 0, 0, "after reset");

    // Read and write
    check_write_read(REG_CONTROL, 32'h1, 32'h1);
    check_write_read(REG_CONTROL, 32'h0, 32'h0);
    check_write_read(REG_DICT_LENGTH, 32'h1234, 32'h1234);
    check_write_read(REG_DICT_LENGTH, 32'h4000, 32'h4000);
    check_write_read(REG_DICT_LENGTH, 32'h4001, 32'h4000);
    check_write_read(REG_DICT_LENGTH, 32'h7FFF, 32'h4000);
    check_write_read(REG_DICT_LENGTH, 32'h0, 32'h0);
    for (int r = 0; r < 3; r++) begin
      check_write_read(REG_DICT_REP1 + 12'(4 * r), 32'hA5A5_5A5A, 32'hA5A5_5A5A);
      check_write_read(REG_DICT_REP1 + 12'(4 * r), 32'h5A5A_A5A5, 32'h5A5A_A5A5);
      check_write_read(REG_DICT_REP1 + 12'(4 * r), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      check_write_read(REG_DICT_REP1 + 12'(4 * r), 32'h0, 32'h0);
    end

    // Slave errors, with no effect
    foreach (unmapped[i]) begin
      expect_slave_error(1'b0, unmapped[i]);
      expect_slave_error(1'b1, unmapped[i]);
    end
    foreach (read_only[i])
      expect_slave_error(1'b1, read_only[i]);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    check_counters(8'h00, 0, 0, "after writes to read-only registers");

    // Traffic from the vector case
    configure(cfg_word[0], cfg_word[1], cfg_word[2], cfg_word[3], cfg_word[4], 1'b0);
    if (dict_count > 0)
      load_dictionary(0, dict_count, 1'b1);
    seq_gap_pct = 10;
    lit_gap_pct = 10;
    prepare_vector_frames(0, frame_count);
    run_frames(frame_count, frame_budget(0, frame_count));
    check_case_errors(0, frame_count);

    // Commit equality flag
    configure(32'd1, 32'd200, 32'd50, 32'd3, 32'd120, 1'b1);
    write_register(REG_DICT_REP2, 32'd9);
    expect_register(REG_COMMIT, 32'h3, 32'h0, "COMMIT after a write that is not committed");
    write_register(REG_DICT_REP2, 32'd3);
    gen_dictionary(7, d);
    load_dictionary(d, 7, 1'b1);
    check_status_bit(STATUS_LOADED, 1'b1, "after the dictionary");

    // A commit waits while a frame runs; the frame keeps the set it started with
    first = frame_count;
    gen_begin();
    gen_sequence(4, 20, 32'd1);
    gen_sequence(30, 40, 32'd2);
    gen_sequence(10, 30, 32'd3);
    gen_sequence(5, 0, 32'd0);
    gen_end(1'b1, 1'b1, f);
    hold_frame_open(f);
    wait_position(f, 60, 2000);
    write_configuration(32'd1, 32'd200, 32'd77, 32'd2, 32'd160);
    write_register(REG_COMMIT, 32'h1);
    check_status_bit(STATUS_RUNNING, 1'b1, "with a frame held open");
    for (int i = 0; i < 5; i++) begin
      expect_register(REG_COMMIT, 32'h1, 32'h1, "COMMIT while a frame runs");
      wait_cycles(200);
    end
    issue_frames(f + 1);
    wait_frames(f + 1, 2000);
    commit(1'b0, 1'b1);
    cfg_rep[0] = 32'd77;
    cfg_rep[1] = 32'd2;
    cfg_rep[2] = 32'd160;
    gen_begin();
    gen_sequence(3, 20, 32'd1);
    gen_sequence(0, 10, 32'd1);
    gen_end(1'b1, 1'b1, f);
    run_frames(f + 1, 2000);

    // A write while a commit is pending goes to the register only
    gen_begin();
    gen_sequence(4, 20, 32'd1);
    gen_sequence(10, 30, 32'd45);
    gen_sequence(5, 0, 32'd0);
    gen_end(1'b1, 1'b1, f);
    hold_frame_open(f);
    wait_position(f, 30, 2000);
    write_register(REG_DICT_REP1, 32'd90);
    write_register(REG_COMMIT, 32'h1);
    wait_cycles(100);
    write_register(REG_DICT_REP1, 32'd110);
    expect_register(REG_DICT_REP1, 32'hFFFF_FFFF, 32'd110, "DICT_REP1 written during a commit");
    expect_register(REG_COMMIT, 32'h1, 32'h1, "COMMIT while a frame runs");
    issue_frames(f + 1);
    wait_frames(f + 1, 2000);
    commit_wait();
    expect_register(REG_COMMIT, 32'h3, 32'h0, "COMMIT after a commit overtaken by a write");
    cfg_rep[0] = 32'd90;
    gen_begin();
    gen_sequence(6, 24, 32'd1);
    gen_end(1'b1, 1'b1, f);
    run_frames(f + 1, 2000);
    commit(1'b0, 1'b1);
    cfg_rep[0] = 32'd110;
    gen_begin();
    gen_sequence(6, 24, 32'd1);
    gen_end(1'b1, 1'b1, f);
    run_frames(f + 1, 2000);
    check_case_errors(first, frame_count);

    // Clear at commit
    gen_begin();
    gen_sequence(8, 8, 32'd0);
    gen_end(1'b0, 1'b1, f);
    run_frames(f + 1, 2000);
    check_counters(ERR_OFFSET, frame_count - first, 1, "after an offset error");
    commit(1'b1, 1'b1);
    check_counters(8'h00, 0, 0, "after a commit with clear");

    // Counters read while they change: every odd frame has an error, so a
    // coherent snapshot has ERROR_FRAMES = FRAMES / 2
    first = frame_count;
    for (int i = 0; i < 60; i++) begin
      gen_begin();
      gen_sequence(20 + random_below(RNG_GEN, 60), 6, (i % 2) ? 32'd0 : 32'd4);
      gen_end(1'b0, 1'b1, f);
    end
    seq_gap_pct = 40;
    lit_gap_pct = 40;
    issue_frames(frame_count);
    previous = 0;
    reads = 0;
    while (chk_frame < frame_count) begin
      read_register(REG_ERROR_FRAMES, error_frames_seen);
      read_register(REG_FRAMES, frames_seen);
      if (error_frames_seen < previous / 2 || error_frames_seen > frames_seen / 2 || frames_seen < previous)
        fail($sformatf("counters torn: FRAMES %0d after %0d, ERROR_FRAMES %0d", frames_seen, previous, error_frames_seen));
      if (frames_seen > chk_frame - first)
        fail($sformatf("FRAMES reads %0d with %0d frames out", frames_seen, chk_frame - first));
      previous = frames_seen;
      reads++;
      if (reads > 5000)
        fail("timeout reading counters");
    end
    check_counters(ERR_OFFSET, 60, 30, "after sixty frames");
    commit_clear_during_frame();
  endtask

  // Wait until the pending commit is through, without judging equality
  task automatic commit_wait();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_register(REG_COMMIT, data);
      polls++;
      if (polls > 2000)
        fail("COMMIT stays pending");
    end while (data[0]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Accesses started right after the reset pin rises wait for pready and then
  // complete normally
  task automatic first_access_after_apb_reset();
    expect_register(REG_DICT_REP2, 32'hFFFF_FFFF, 32'd4, "first APB read after apb_presetn");
    write_register(REG_DICT_REP3, 32'h0000_0321);
    expect_register(REG_DICT_REP3, 32'hFFFF_FFFF, 32'h0000_0321, "APB write right after apb_presetn");
    write_register(REG_DICT_REP3, 32'd8);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [63:0] idcode;
    logic [63:0] scanned;
    logic [3:0]  captured;
    int          smoke_frames;
    int          d;
    int          f;
    int          f_next;

    start_case("smoke");
    ready_mode  = READY_MOSTLY;
    seq_gap_pct = 5;
    lit_gap_pct = 5;
    run_frames(frame_count, frame_budget(0, frame_count));
    check_case_errors(0, frame_count);
    smoke_frames = frame_count;

    tap_reset_logic();
    tap_shift_dr(32, 64'h0, idcode);

    configure(32'd1, 32'd1000, 32'd1000, 32'd17, 32'd300, 1'b1);
    gen_dictionary(32, d);
    load_dictionary(d, 32, 1'b1);

    // ---- rst_n alone, in mid-frame ----
    // R8: the registers change before the reset without a commit, and the
    // engine must come back with them
    write_register(REG_DICT_REP1, 32'd250);
    write_register(REG_DICT_LENGTH, 32'd2000);
    gen_random_frame(6000, 1000, 1'b1, 60, 1'b1, f);
    gen_random_frame(1500, 0, 1'b1, 60, 1'b0, f_next);
    issue_frames(f + 1);
    wait_position(f, 2000, 20000);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    dict_loaded = 0;
    cfg_length  = 2000;
    cfg_rep[0]  = 32'd250;
    restart_at_frame(f_next);
    expect_frame(f_next);
    issue_frames(f_next + 1);
    expect_register(REG_DICT_REP1, 32'hFFFF_FFFF, 32'd250, "DICT_REP1 during rst_n");
    wait_cycles(6);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_frames(f_next + 1, frame_budget(f_next, f_next + 1));
    if (frame_last_beat[f] >= 0)
      fail("the frame in flight at rst_n got its tlast");
    check_frame_errors(f_next, f_next + 1, 8'h00, "after rst_n and a dictionary frame");
    if (seq_ready_rise < 0 || seq_ready_rise > 2 + int'(130.0 / clk_period))
      fail($sformatf("seq_ready rose %0d edges after rst_n, beyond 12 APB cycles", seq_ready_rise));
    check_status_bit(STATUS_LOADED, 1'b0, "after rst_n");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'd1, "CONTROL after rst_n");
    expect_register(REG_DICT_LENGTH, 32'hFFFF_FFFF, 32'd2000, "DICT_LENGTH after rst_n");
    expect_register(REG_DICT_REP2, 32'hFFFF_FFFF, 32'd17, "DICT_REP2 after rst_n");
    gen_dictionary(63, d);
    load_dictionary(d, 63, 1'b1);
    check_frame_errors(f_next, f_next + 1, 8'h00, "after the dictionary reload");
    gen_random_frame(3000, 2000, 1'b1, 70, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));

    // ---- apb_presetn alone, in mid-frame ----
    // The running frame keeps its set, and the next one gets the defaults
    configure(32'd1, 32'd2000, 32'd40, 32'd2, 32'd9, 1'b1);
    gen_random_frame(8000, 2000, 1'b1, 60, 1'b1, f);
    gen_random_frame(1500, 0, 1'b1, 60, 1'b0, f_next);
    read_register(REG_SNAPSHOT_COUNT, count_before);
    issue_frames(f + 1);
    wait_position(f, 1500, 20000);
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    first_access_after_apb_reset();
    read_register(REG_SNAPSHOT_COUNT, data);
    if (data >= count_before)
      fail($sformatf("SNAPSHOT_COUNT reads %0d after apb_presetn, %0d before", data, count_before));
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after apb_presetn");
    expect_register(REG_DICT_LENGTH, 32'hFFFF_FFFF, 32'd0, "DICT_LENGTH after apb_presetn");
    expect_register(REG_DICT_REP1, 32'hFFFF_FFFF, 32'd1, "DICT_REP1 after apb_presetn");
    wait_frames(f + 1, frame_budget(f, f + 1));
    commit_wait();
    wait_cycles(500);
    cfg_enable = 0;
    cfg_length = 0;
    cfg_rep = '{32'd1, 32'd4, 32'd8};
    expect_frame(f_next);
    run_frames(f_next + 1, frame_budget(f_next, f_next + 1));
    check_frame_errors(f, f_next + 1, 8'h00, "after apb_presetn");

    // ---- trst_n alone, in mid-frame and in mid-shift ----
    gen_random_frame(6000, 0, 1'b0, 60, 1'b1, f);
    issue_frames(f + 1);
    wait_position(f, 500, 20000);
    tap_shift_ir(IR_BYPASS, captured);
    fork
      tap_shift_dr(40, 64'hFFFF_FFFF_FF, scanned);
      begin
        repeat (12) @(posedge tck);
        #3.0;
        trst_n = 1'b0;
        repeat (2) @(posedge tck);
        #3.0;
        trst_n = 1'b1;
      end
    join
    tap_reset_logic();
    check_idcode(idcode, "after trst_n in mid-frame");
    wait_frames(f + 1, frame_budget(f, f + 1));

    // R6: the TAP resets with tck stopped
    tap_shift_ir(IR_BYPASS, captured);
    tck_running = 0;
    #100.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    #50.0;
    tck_running = 1;
    tap_after_reset();
    check_idcode(idcode, "after trst_n with tck stopped");

    // trst_n in a BIST run stops it and hands the macros back
    wait_cycles(50);
    tap_shift_ir(IR_MBIST, captured);
    wait_grant(1'b1, "BIST request on an idle engine");
    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b1}, scanned);
    wait_cycles(300);
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    dict_loaded = 0;
    tap_after_reset();
    tap_shift_ir(IR_MBIST_STATUS, captured);
    tap_shift_dr(13, 64'h0, scanned);
    if (scanned[2] !== 1'b0)
      fail($sformatf("BIST still busy after trst_n: status %04h", scanned[12:0]));
    tap_shift_ir(IR_BYPASS, captured);
    wait_cycles(100);
    check_status_bit(STATUS_GRANTED, 1'b0, "after BIST was left");
    check_status_bit(STATUS_LOADED, 1'b0, "after BIST was stopped");
    configure(32'd1, 32'd1000, 32'd100, 32'd17, 32'd300, 1'b1);
    gen_random_frame(3000, 0, 1'b1, 60, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));
    check_frame_errors(f, f + 1, 8'h00, "after BIST and a dictionary frame");

    // ---- trst_n in test mode ----
    // The synchronizer is bypassed, so the TAP leaves reset with the pin and
    // the first tck edge with tms low already reaches Run-Test/Idle.
    tap_shift_ir(IR_BYPASS, captured);
    test_mode = 1'b1;
    #30.0;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idcode(idcode, "after trst_n in test mode");
    tap_shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction capture %b in test mode, expected 0001", captured));
    tap_shift_dr(9, 64'h0B3, scanned);
    if (scanned[8:0] !== 9'h166)
      fail($sformatf("BYPASS shifts %03h out for %03h in, in test mode", scanned[8:0], 9'h0B3));
    test_mode = 1'b0;
    tap_reset_logic();
    check_idcode(idcode, "after test mode");

    core_reset_in_test_mode();
  endtask

  // The synchronizer holds the TAP in reset for two edges, and the first edge
  // with tms low after that leaves Test-Logic-Reset
  task automatic tap_after_reset();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Poll MBIST_STATUS until the grant bit takes the value
  task automatic wait_grant(input bit value, input string what);
    logic [63:0] scanned;
    logic [3:0]  captured;
    int          polls;
    tap_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_shift_dr(13, 64'h0, scanned);
      polls++;
      if (polls > 200)
        fail($sformatf("%s: grant stays %b, status %04h", what, scanned[0], scanned[12:0]));
    end while (scanned[0] !== value);
  endtask

  task automatic check_idcode(input logic [63:0] expected, input string what);
    logic [63:0] scanned;
    tap_shift_dr(32, 64'h0, scanned);
    if (scanned[31:0] !== expected[31:0] || scanned[0] !== 1'b1)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, scanned[31:0], expected[31:0]));
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  task automatic test_bist();
    logic [63:0] idcode;
    logic [63:0] scanned;
    logic [3:0]  captured;
    int          d;
    int          f;
    int          junk;
    int          waited;
    int          polls;

    start_case("smoke");
    run_frames(frame_count, frame_budget(0, frame_count));

    // Identification and bypass
    tap_reset_logic();
    tap_shift_dr(32, 64'h0, idcode);
    if (idcode[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", idcode[31:0], IDCODE_VALUE));
    tap_shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction capture %b, expected 0001", captured));
    check_idcode(idcode, "IDCODE loaded");
    tap_shift_ir(IR_BYPASS, captured);
    tap_shift_dr(9, 64'h0B3, scanned);
    if (scanned[8:0] !== 9'h166)
      fail($sformatf("BYPASS shifts %03h out for %03h in", scanned[8:0], 9'h0B3));

    configure(32'd1, 32'd3000, 32'd700, 32'd20, 32'd2900, 1'b1);
    gen_dictionary(94, d);
    load_dictionary(d, 94, 1'b1);

    // R10: a request during a frame waits for the frame's end
    gen_random_frame(3000, 3000, 1'b1, 60, 1'b1, f);
    hold_frame_open(f);
    wait_position(f, 200, 20000);
    tap_shift_ir(IR_MBIST_STATUS, captured);
    for (int i = 0; i < 6; i++) begin
      tap_shift_dr(13, 64'h0, scanned);
      if (scanned[0] !== 1'b0)
        fail($sformatf("BIST granted while a frame runs: status %04h", scanned[12:0]));
    end
    issue_frames(f + 1);
    wait_frames(f + 1, frame_budget(f, f + 1));
    wait_grant(1'b1, "BIST request after the frame");
    hold_inputs_closed = 1;
    check_status_bit(STATUS_GRANTED, 1'b1, "with BIST granted");
    hold_inputs_closed = 0;
    tap_shift_ir(IR_BYPASS, captured);
    wait_cycles(100);
    check_status_bit(STATUS_GRANTED, 1'b0, "after the request dropped");
    check_status_bit(STATUS_LOADED, 1'b0, "after the request dropped");

    // A frame that started before the request takes its literals during it
    gen_random_frame(1200, 0, 1'b0, 60, 1'b1, waited);
    seq_stop = frame_seq_first[waited] + frame_seq_count[waited];
    lit_stop = frame_lit_first[waited];
    while (seq_next < frame_seq_first[waited] + 3)
      @(posedge clk);
    wait_cycles(20);
    tap_shift_ir(IR_MBIST, captured);
    wait_cycles(100);
    lit_stop = frame_lit_first[waited] + frame_lit_count[waited];
    wait_frames(waited + 1, frame_budget(waited, waited + 1));
    wait_grant(1'b1, "BIST request after a frame that waited for literals");
    tap_shift_ir(IR_BYPASS, captured);
    wait_cycles(100);
    check_status_bit(STATUS_GRANTED, 1'b0, "after the second request dropped");

    // R10: literals of a frame that never runs are buffered before the request
    load_dictionary(d, 94, 1'b1);
    check_status_bit(STATUS_LOADED, 1'b1, "after the reload");
    gen_random_frame(400, 0, 1'b0, 50, 1'b0, junk);
    gen_random_frame(2500, 0, 1'b0, 60, 1'b0, f);
    lit_next = frame_lit_first[junk];
    lit_stop = frame_lit_first[junk] + frame_lit_count[junk];
    seq_next = frame_seq_first[f];
    seq_stop = seq_next;
    wait (lit_next == lit_stop);
    wait_cycles(20);
    tap_shift_ir(IR_MBIST, captured);
    wait_grant(1'b1, "BIST request with literals buffered");
    hold_inputs_closed = 1;

    // Sequences and literals offered during BIST must wait
    chk_frame = f;
    chk_pos   = 0;
    lat_seq   = frame_seq_first[f];
    lit_next  = frame_lit_first[f];
    expect_frame(f);
    issue_frames(f + 1);

    // R2: March C- over all ten macros, with the project's macro models
    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b1}, scanned);
    tap_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_shift_dr(13, 64'h0, scanned);
      polls++;
      if (polls > 400)
        fail($sformatf("BIST not done: status %04h", scanned[12:0]));
    end while (scanned[1] !== 1'b1);
    if (scanned[12:3] !== 10'h000 || scanned[0] !== 1'b1 || scanned[2] !== 1'b0)
      fail($sformatf("BIST done with status %04h (fail bits %03h)", scanned[12:0], scanned[12:3]));
    $display("BIST done after %0d status reads, fail bits %03h", polls, scanned[12:3]);
    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b0}, scanned);

    // R2: a stuck read bit fails its own macro alone
    bist_stuck_bit(10'h004, 77, 1'b0, "window bank 2");
    bist_stuck_bit(10'h080, 5, 1'b1, "literal bank 1");

    // A select change in mid-run waits for the next run. The new select
    // lands in the second March element, where macros taken up late would
    // miss their first writes and fail.
    tap_shift_dr(11, {53'b0, 10'h004, 1'b1}, scanned);
    wait_cycles(200);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b1}, scanned);
    tap_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_shift_dr(13, 64'h0, scanned);
      polls++;
      if (polls > 400)
        fail($sformatf("BIST on one bank not done: status %04h", scanned[12:0]));
    end while (scanned[1] !== 1'b1);
    if (scanned[12:3] !== 10'h000 || scanned[0] !== 1'b1 || scanned[2] !== 1'b0)
      fail($sformatf("BIST on one bank with its select changed in mid-run: status %04h (fail bits %03h)",
                     scanned[12:0], scanned[12:3]));
    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b0}, scanned);
    hold_inputs_closed = 0;
    tap_shift_ir(IR_IDCODE, captured);
    dict_loaded = 0;

    // The buffered literals are gone and the dictionary is not loaded
    wait_frames(f + 1, frame_budget(f, f + 1));
    gen_random_frame(2000, 0, 1'b1, 60, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));
    check_status_bit(STATUS_LOADED, 1'b0, "after BIST");
    check_counters(ERR_DICT_MISSING | frame_errors[f - 1] | frame_errors[waited], 4,
                   1 + frame_tuser[f - 1] + frame_tuser[waited], "after BIST");

    literals_during_request();
    dictionary_during_grant();
    bist_start_before_grant();
    bist_run_length();
  endtask

  // ==========================================================================
  // Interlocks
  // ==========================================================================

  task automatic test_interlock();
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          f;
    int          first;
    int          counted;
    int          last;
    int          lines;
    longint      load_done;
    longint      offered;
    longint      requested;
    logic [31:0] data;

    start_case("smoke");
    run_frames(frame_count, frame_budget(0, frame_count));
    first = frame_count;

    // Case 2: a frame's first sequence arrives in the middle of a load
    configure(32'd1, 32'd16384, 32'd100, 32'd2000, 32'd16000, 1'b1);
    gen_dictionary(512, a);
    load_dictionary(a, 512, 1'b1);
    gen_random_frame(4000, 16384, 1'b1, 80, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));

    gen_dictionary(512, b);
    dict_next = b;
    dict_stop = b + 512;
    while (dict_next < b + 200)
      @(posedge clk);
    dict_first = b;
    gen_random_frame(4000, 16384, 1'b1, 80, 1'b1, f);
    issue_frames(f + 1);
    wait_dictionary(3000);
    load_done = cycle;
    wait_frames(f + 1, frame_budget(f, f + 1));
    if (frame_first_beat[f] <= load_done - 8)
      fail($sformatf("frame started at cycle %0d, before the load ended at %0d", frame_first_beat[f], load_done));

    // Case 2: first sequence and first dictionary beat offered together
    gen_dictionary(512, c);
    gen_random_frame(3000, 16384, 1'b1, 80, 1'b0, f);
    seq_first_accept  = -1;
    dict_first_accept = -1;
    @(posedge clk);
    #(clk_period * 0.25);
    dict_next = c;
    dict_stop = c + 512;
    issue_frames(f + 1);
    while (seq_first_accept < 0)
      @(posedge clk);
    if (dict_first_accept >= 0 && dict_first_accept <= seq_first_accept) begin
      $display("interlock: the load went first (dictionary beat at %0d, sequence at %0d)", dict_first_accept, seq_first_accept);
      dict_first = c;
      expect_frame(f);
    end else begin
      $display("interlock: the frame went first (sequence at %0d)", seq_first_accept);
      expect_frame(f);
      dict_first = c;
    end
    wait_frames(f + 1, frame_budget(f, f + 1));
    wait_dictionary(3000);
    if (dict_first_accept > seq_first_accept && dict_first_accept <= frame_last_beat[f])
      fail($sformatf("dictionary beat accepted at %0d while the frame ran until %0d", dict_first_accept, frame_last_beat[f]));
    wait_cycles(8);
    gen_random_frame(3000, 16384, 1'b1, 80, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));
    check_case_errors(first, frame_count);

    // Case 3: an early partial beat with the output stalled and its line completed later
    ready_mode = READY_FIXED;
    for (int n = 0; n < 12; n++) begin
      ready_fixed = 1'b0;
      gen_begin();
      gen_sequence(32 * n + 1, 0, 32'd0);
      gen_sequence(31 + 32 * (n % 3), 20, 32'd3 + 32'd17);
      gen_sequence(5, 0, 32'd0);
      gen_end(1'b0, 1'b1, f);
      seq_stop = frame_seq_first[f] + 1;
      lit_stop = frame_lit_first[f] + frame_lit_count[f];
      wait_cycles(40);
      if (n % 2)
        pulse_ready(3);
      issue_frames(f + 1);
      wait_cycles(30);
      ready_fixed = 1'b1;
      wait_frames(f + 1, frame_budget(f, f + 1));
    end
    ready_mode = READY_HIGH;

    // Case 4: from a far match to offset 128, whose source line shares the bank
    first = frame_count;
    for (int far = 0; far < 6; far++) begin
      gen_begin();
      gen_sequence(6000, 0, 32'd0);
      foreach (near_offsets[i]) begin
        gen_sequence(far % 3, 300 + 64 * far, 32'(1000 + 700 * far + 3));
        gen_sequence(i % 2, 160, 32'(near_offsets[i] + 3));
      end
      gen_end(1'b0, 1'b1, f);
    end
    run_frames(frame_count, frame_budget(first, frame_count));
    ready_mode = READY_RANDOM;
    for (int i = first; i < first + 6; i++)
      f = repeat_frame(i);
    seq_next = frame_seq_first[first];
    lit_next = frame_lit_first[first];
    for (int s = frame_seq_first[first]; s < seq_count; s++)
      seq_frame[s] += 6;
    run_frames(frame_count, 4 * frame_budget(first, first + 6));
    ready_mode = READY_HIGH;

    // Case 5: the configuration must return before a load right after rst_n
    commit_wait();
    write_register(REG_DICT_LENGTH, 32'd256);
    write_register(REG_DICT_REP1, 32'd200);
    write_register(REG_DICT_REP2, 32'd31);
    write_register(REG_DICT_REP3, 32'd255);
    gen_dictionary(8, d);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    dict_loaded = 0;
    dict_next = d;
    dict_stop = d + 8;
    wait_cycles(4);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_dictionary(5000);
    wait_cycles(8);
    cfg_length = 256;
    cfg_rep = '{32'd200, 32'd31, 32'd255};
    dict_loaded = 1;
    dict_first  = d;
    dict_lines  = 8;
    dict_length = 256;
    check_counters(8'h00, 0, 0, "after a dictionary loaded right after rst_n");
    check_status_bit(STATUS_LOADED, 1'b1, "after a dictionary loaded right after rst_n");
    first = frame_count;
    gen_begin();
    gen_sequence(3, 40, 32'd1);
    gen_sequence(0, 20, 32'd1);
    gen_end(1'b1, 1'b1, f);
    gen_random_frame(2000, 256, 1'b1, 80, 1'b1, f);
    restart_at_frame(first);
    run_frames(frame_count, frame_budget(first, frame_count));
    check_case_errors(first, frame_count);

    // Case 6: a load, a commit and the commit after apb_presetn alone, each
    // requested while one-sequence frames are offered in every cycle
    counted = first;
    first = frame_count;
    // Each hand-over to the work process is a step of the same time slot, so
    // the generation lets a clock edge pass now and then
    for (int i = 0; i < 800; i++) begin
      gen_begin();
      gen_sequence(32, 0, 32'd0);
      gen_end(1'b0, 1'b1, f);
      if (i % 32 == 31)
        @(posedge clk);
    end
    seq_wait_mode = WAIT_NONE;
    issue_frames(frame_count);

    wait_frames(first + 40, 2000);
    gen_dictionary(8, e);
    dict_offer_first  = -1;
    dict_first_accept = -1;
    dict_next = e;
    dict_stop = e + 8;
    if (seq_next >= seq_stop)
      fail("the frames ran out before the dictionary load");
    for (int limit = 0; dict_first_accept < 0; limit++) begin
      @(posedge clk);
      if (limit == 2000)
        fail($sformatf("the dictionary load waited 2000 cycles while frames kept starting, %0d of them", seq_next - frame_seq_first[first]));
    end
    offered = dict_offer_first;
    last = last_started(first, offered);
    check_no_start(first, offered, dict_first_accept - 1, "the first dictionary line");
    check_interlock_bound("dictionary load", offered, last, dict_first_accept, 2);
    wait_dictionary(2000);
    dict_first = e;

    wait_frames(chk_frame + 40, 2000);
    write_register(REG_COMMIT, 32'h1);
    requested = cycle;
    check_commit_bound(first, requested, apb_cycles(1) + 4, "COMMIT write", 32'h2);

    // The request rises once the APB side's reset synchronizer lets go, so it
    // may reach the core up to four apb_pclk cycles after the pin
    wait_frames(chk_frame + 40, 2000);
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    requested = cycle;
    check_commit_bound(first, requested, apb_cycles(4) + 4, "apb_presetn", 32'h2);
    cfg_enable = 0;
    cfg_length = 0;
    cfg_rep = '{32'd1, 32'd4, 32'd8};

    wait_frames(frame_count, frame_budget(first, frame_count));
    check_case_errors(counted, frame_count);
  endtask

  // --------------------------------------------------------------------------
  // Load and commit bounds
  // --------------------------------------------------------------------------

  localparam real APB_PERIOD_NS = 10.0;

  function automatic int apb_cycles(input int count);
    return int'($ceil(count * APB_PERIOD_NS / clk_period));
  endfunction

  // Frame g started in the cycle that accepted its first sequence
  function automatic longint frame_start(input int g);
    return seq_accept_cycle[frame_seq_first[g]];
  endfunction

  function automatic int last_started(input int first, input longint by_cycle);
    int last;
    last = -1;
    for (int g = first; g < frame_count && frame_start(g) >= 0; g++)
      if (frame_start(g) <= by_cycle)
        last = g;
    if (last < 0)
      fail($sformatf("no frame started by cycle %0d", by_cycle));
    return last;
  endfunction

  task automatic check_no_start(input int first, input longint after, input longint through, input string what);
    for (int g = first; g < frame_count; g++)
      if (frame_start(g) > after && frame_start(g) <= through)
        fail($sformatf("frame %0d started in cycle %0d, while %s waited from cycle %0d to %0d", g, frame_start(g), what,
                       after, through));
  endtask

  task automatic check_interlock_bound(input string what, input longint requested, input int last, input longint done,
                                       input int after_tlast);
    longint tlast;
    tlast = frame_last_beat[last];
    if (tlast < 0 || done > tlast + after_tlast)
      fail($sformatf("%s requested in cycle %0d went in cycle %0d, after the bound of cycle %0d (tlast of frame %0d + %0d)",
                     what, requested, done, tlast + after_tlast, last, after_tlast));
    $display("interlock: %s requested in cycle %0d, went in cycle %0d, %0d cycles; the bound is tlast + %0d = cycle %0d",
             what, requested, done, done - requested, after_tlast, tlast + after_tlast);
  endtask

  // A commit requested mid-stream: the frames started by the time the core
  // sees the request finish, no frame starts until the set is taken in the
  // cycle after the last one's tlast beat, and COMMIT bit 0 has cleared four
  // apb_pclk cycles later. The core sees the request at most delay cycles
  // after written (one apb_pclk cycle and three clk cycles after a write).
  task automatic check_commit_bound(input int first, input longint written, input int delay, input string what,
                                    input logic [31:0] expected);
    longint      reached;
    longint      tlast;
    longint      resumed;
    int          last;
    logic [31:0] data;

    if (seq_next >= seq_stop)
      fail($sformatf("the frames ran out before the commit after %s", what));
    reached = written + delay;
    while (cycle <= reached)
      @(posedge clk);
    last = last_started(first, reached);
    wait_frames(last + 1, 2000);
    tlast = frame_last_beat[last];
    resumed = -1;
    while (resumed < 0 && cycle < tlast + 2000) begin
      @(posedge clk);
      if (last + 1 < frame_count && frame_start(last + 1) >= 0)
        resumed = frame_start(last + 1);
    end
    if (resumed < 0)
      fail($sformatf("no frame started within 2000 cycles of the commit after %s", what));
    check_no_start(first, reached, tlast + 1, {"the commit after ", what});
    while (cycle < tlast + 1 + apb_cycles(4))
      @(posedge clk);
    read_register(REG_COMMIT, data);
    if (data !== expected)
      fail($sformatf("COMMIT reads %08h four apb_pclk cycles after the set was due in cycle %0d, after %s", data, tlast + 1, what));
    $display("interlock: commit after %s in cycle %0d, set due in cycle %0d (tlast of frame %0d + 1), %0d cycles later, next frame in cycle %0d",
             what, written, tlast + 1, last, tlast + 1 - written, resumed);
  endtask

  int near_offsets [8] = '{128, 256, 129, 127, 160, 96, 132, 384};

  task automatic pulse_ready(input int cycles);
    @(posedge clk);
    #(clk_period * 0.25);
    ready_fixed = 1'b1;
    wait_cycles(cycles);
    #(clk_period * 0.25);
    ready_fixed = 1'b0;
  endtask

  // ==========================================================================
  // Literal port during a BIST request
  // ==========================================================================

  // A BIST request closes the literal port to frames that have not started,
  // also while an earlier frame still waits at a stalled output.
  task automatic literals_during_request();
    logic [3:0] captured;
    int         f;
    int         g;
    int         held;

    gen_begin();
    gen_sequence(20, 0, 32'd0);
    gen_end(1'b0, 1'b1, f);
    gen_random_frame(900, 0, 1'b0, 60, 1'b1, g);

    ready_mode  = READY_FIXED;
    ready_fixed = 1'b0;
    lit_gap_pct = 0;
    issue_frames(f + 1);
    wait_cycles(60);
    if (seq_next != seq_stop || lit_next != lit_stop || chk_frame != f)
      fail("bench: the held frame was not taken in whole");

    tap_shift_ir(IR_MBIST, captured);
    wait_cycles(20);
    held     = lit_next;
    lit_stop = frame_lit_first[g] + frame_lit_count[g];
    wait_cycles(200);
    if (lit_next != held)
      fail($sformatf("%0d literal beats of a frame that has not started were taken during a BIST request", lit_next - held));

    ready_fixed = 1'b1;
    wait_frames(f + 1, 2000);
    wait_grant(1'b1, "BIST request behind a stalled output");
    if (lit_next != held)
      fail("literal beats of a frame that has not started were taken before the grant");
    tap_shift_ir(IR_BYPASS, captured);
    dict_loaded = 0;
    ready_mode  = READY_HIGH;
    issue_frames(g + 1);
    wait_frames(g + 1, frame_budget(g, g + 1));
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // In test mode the reset synchronizers follow their pins, so the engine runs
  // with rst_n high and resets while it is low. Test mode ends before rst_n
  // rises, so that the release takes the synchronizer's two edges that the
  // reset checks expect.
  task automatic core_reset_in_test_mode();
    int f;

    test_mode = 1'b1;
    wait_cycles(4);
    gen_random_frame(1500, 0, 1'b0, 60, 1'b1, f);
    run_frames(f + 1, frame_budget(f, f + 1));

    gen_random_frame(2500, 0, 1'b0, 60, 1'b1, f);
    issue_frames(f + 1);
    wait_position(f, 500, 20000);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    dict_loaded = 0;
    wait_cycles(2);
    if (seq_ready !== 1'b0 || lit_ready !== 1'b0 || dict_ready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("rst_n in test mode: outputs not low two edges later (seq %b lit %b dict %b tvalid %b)",
                     seq_ready, lit_ready, dict_ready, m_axis_tvalid));
    wait_cycles(4);
    test_mode = 1'b0;
    gen_random_frame(1500, 0, 1'b0, 60, 1'b1, f);
    restart_at_frame(f);
    issue_frames(f + 1);
    wait_cycles(2);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_frames(f + 1, frame_budget(f, f + 1));
  endtask

  // ==========================================================================
  // BIST grant and start
  // ==========================================================================

  // The dictionary stays loaded while the macros are granted, and is marked
  // not loaded only when the request drops.
  task automatic dictionary_during_grant();
    logic [31:0] data;
    logic [3:0]  captured;
    int          d;

    configure(32'd1, 32'd64, 32'd9, 32'd10, 32'd11, 1'b1);
    gen_dictionary(2, d);
    load_dictionary(d, 2, 1'b1);
    check_status_bit(STATUS_LOADED, 1'b1, "before the BIST request");

    tap_shift_ir(IR_MBIST, captured);
    wait_grant(1'b1, "BIST request with a dictionary loaded");
    hold_inputs_closed = 1;
    wait_snapshot();
    read_register(REG_STATUS, data);
    if (data[STATUS_GRANTED] !== 1'b1 || data[STATUS_LOADED] !== 1'b1)
      fail($sformatf("STATUS reads %08h with the macros granted, expected the dictionary still loaded", data));
    hold_inputs_closed = 0;

    tap_shift_ir(IR_BYPASS, captured);
    dict_loaded = 0;
    wait_cycles(100);
    check_status_bit(STATUS_LOADED, 1'b0, "after the granted request dropped");
  endtask

  // A start bit set before the grant starts the run once the grant arrives.
  task automatic bist_start_before_grant();
    logic [63:0] scanned;
    logic [3:0]  captured;
    int          f;
    int          polls;

    gen_random_frame(2000, 0, 1'b0, 60, 1'b1, f);
    hold_frame_open(f);
    wait_position(f, 200, 20000);
    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b1}, scanned);
    tap_shift_ir(IR_MBIST_STATUS, captured);
    for (int i = 0; i < 3; i++) begin
      tap_shift_dr(13, 64'h0, scanned);
      if (scanned[2:0] !== 3'b000)
        fail($sformatf("BIST status %04h while a frame still runs, expected no grant and no run", scanned[12:0]));
    end

    issue_frames(f + 1);
    wait_frames(f + 1, frame_budget(f, f + 1));
    polls = 0;
    do begin
      tap_shift_dr(13, 64'h0, scanned);
      polls++;
      if (polls > 400)
        fail($sformatf("BIST started before the grant is not done: status %04h", scanned[12:0]));
    end while (scanned[1] !== 1'b1);
    if (scanned[12:3] !== 10'h000 || scanned[0] !== 1'b1 || scanned[2] !== 1'b0)
      fail($sformatf("BIST started before the grant: status %04h (fail bits %03h)", scanned[12:0], scanned[12:3]));

    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b0}, scanned);
    tap_shift_ir(IR_BYPASS, captured);
    dict_loaded = 0;
    wait_cycles(100);
    check_status_bit(STATUS_GRANTED, 1'b0, "after the run started before the grant");
  endtask

  // March C- makes ten passes over the 256 words of the larger macros, one
  // operation a cycle, so done cannot be seen sooner than 2,560 cycles after
  // start. The status polls shift two bits, so that they see done early.
  task automatic bist_run_length();
    logic [63:0] scanned;
    logic [3:0]  captured;
    longint      start_cycle;
    int          polls;

    tap_shift_ir(IR_MBIST, captured);
    wait_grant(1'b1, "BIST request for the timed run");
    hold_inputs_closed = 1;
    tap_shift_ir(IR_MBIST, captured);
    start_cycle = cycle;
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b1}, scanned);
    tap_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_shift_dr(2, 64'h0, scanned);
      polls++;
      if (polls > 400)
        fail("timed BIST run not done");
    end while (scanned[1] !== 1'b1);
    if (cycle - start_cycle < 2560)
      fail($sformatf("BIST done within %0d cycles of start, shorter than March C- over 256 words", cycle - start_cycle));
    tap_shift_dr(13, 64'h0, scanned);
    if (scanned[12:0] !== 13'h0003)
      fail($sformatf("timed BIST run: status %04h, expected grant and done alone", scanned[12:0]));

    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, 10'h3FF, 1'b0}, scanned);
    tap_shift_ir(IR_BYPASS, captured);
    hold_inputs_closed = 0;
    dict_loaded = 0;
    wait_cycles(100);
  endtask

  // ==========================================================================
  // BIST read compare
  // ==========================================================================

  // One run with the request already granted, ended by dropping start
  task automatic bist_run(input logic [9:0] select, input string what, output logic [12:0] status);
    logic [63:0] scanned;
    logic [3:0]  captured;
    int          polls;

    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, select, 1'b1}, scanned);
    tap_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_shift_dr(13, 64'h0, scanned);
      polls++;
      if (polls > 400)
        fail($sformatf("%s: BIST not done, status %04h", what, scanned[12:0]));
    end while (scanned[1] !== 1'b1);
    status = scanned[12:0];
    tap_shift_ir(IR_MBIST, captured);
    tap_shift_dr(11, {53'b0, select, 1'b0}, scanned);
  endtask

  // The one macro path whose count grew, from either model's counts
  function automatic string grown_path(ref longint unsigned ram_before [string],
                                       ref longint unsigned regfile_before [string], input string what);
    string path;
    int    grown;
    grown = 0;
    foreach (fakeram7_256x256_counts::paths[name])
      if (fakeram7_256x256_counts::reads.exists(name)
          && (!ram_before.exists(name) || fakeram7_256x256_counts::reads[name] != ram_before[name])) begin
        path = name;
        grown++;
      end
    foreach (fakeregfile_128x64_counts::paths[name])
      if (fakeregfile_128x64_counts::reads.exists(name)
          && (!regfile_before.exists(name) || fakeregfile_128x64_counts::reads[name] != regfile_before[name])) begin
        path = name;
        grown++;
      end
    if (grown != 1)
      fail($sformatf("%s: a run on one bank read %0d macros", what, grown));
    return path;
  endfunction

  // A run on the one bank of select finds its macro among the paths that the
  // models register, so the bench names no instance, whose name a netlist
  // flattens. That macro then gets a stuck read data bit, and a run on all
  // ten macros must set exactly the bank's fail bit.
  task automatic bist_stuck_bit(input logic [9:0] select, input int unsigned index, input bit value,
                                input string what);
    longint unsigned ram_before     [string];
    longint unsigned regfile_before [string];
    logic [12:0]     status;
    string           path;

    ram_before     = fakeram7_256x256_counts::reads;
    regfile_before = fakeregfile_128x64_counts::reads;
    bist_run(select, what, status);
    if (status !== 13'h0003)
      fail($sformatf("%s: BIST on the bank alone ends with status %04h", what, status));
    path = grown_path(ram_before, regfile_before, what);

    if (fakeram7_256x256_counts::paths.exists(path)) begin
      fakeram7_256x256_counts::fault_bit   = index;
      fakeram7_256x256_counts::fault_value = value;
      fakeram7_256x256_counts::fault_path  = path;
    end else begin
      fakeregfile_128x64_counts::fault_bit   = index;
      fakeregfile_128x64_counts::fault_value = value;
      fakeregfile_128x64_counts::fault_path  = path;
    end
    bist_run(10'h3FF, what, status);
    fakeram7_256x256_counts::fault_path   = "";
    fakeregfile_128x64_counts::fault_path = "";
    $display("BIST with %s read bit %0d stuck at %b: status %04h", path, index, value, status);
    if (status !== {select, 3'b011})
      fail($sformatf("%s read bit %0d stuck at %b: BIST status %04h, expected fail bits %03h alone",
                     what, index, value, status, select));
  endtask

  // ==========================================================================
  // Commit with clear
  // ==========================================================================

  // A commit with clear that waits for a running frame clears what was counted
  // before it, once, and the next frame, held at the port until the set is
  // taken, counts afresh.
  task automatic commit_clear_during_frame();
    logic [31:0] errors;
    logic [31:0] frames;
    logic [31:0] error_frames;
    int          f;
    int          g;

    read_register(REG_FRAMES, frames);
    if (frames < 2)
      fail("bench: the counters must hold earlier frames before the commit with clear");
    gen_random_frame(1500, 0, 1'b0, 60, 1'b1, f);
    if (frame_errors[f] != 8'h00)
      fail("bench: the frame under the commit must be free of errors");
    gen_begin();
    gen_sequence(8, 8, 32'd0);
    gen_end(1'b0, 1'b1, g);
    hold_frame_open(f);
    wait_position(f, 300, 20000);
    write_register(REG_COMMIT, 32'h3);
    wait_cycles(200);
    expect_register(REG_COMMIT, 32'h1, 32'h1, "COMMIT with clear while a frame runs");
    issue_frames(g + 1);
    wait_frames(g + 1, frame_budget(f, g + 1));
    commit_wait();

    // The held frame itself may end before or after the set is taken
    wait_snapshot();
    read_register(REG_ERRORS, errors);
    read_register(REG_FRAMES, frames);
    read_register(REG_ERROR_FRAMES, error_frames);
    if (errors !== 32'(ERR_OFFSET) || error_frames !== 32'd1 || frames < 1 || frames > 2)
      fail($sformatf("after a commit with clear that waited for a frame: ERRORS %08h, FRAMES %0d, ERROR_FRAMES %0d",
                     errors, frames, error_frames));
  endtask

endmodule
