// ----------------------------------------------------------------------------
// seqx_literal_buffer.sv : literal ring, frame accounting and aligner
// ----------------------------------------------------------------------------

module seqx_literal_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lit_valid,
  output logic             lit_ready,
  input  logic [255:0]     lit_data,
  input  logic             lit_last,
  input  logic [5:0]       lit_bytes,

  input  logic             block,
  input  logic             hold,
  input  logic [3:0]       frames_started,
  input  logic             flush,

  output logic             line_available,
  output logic             last_seen,
  output logic [12:0]      available_bytes,
  output logic [6:0]       read_line,
  input  logic             fetch,
  input  logic [5:0]       consume,
  input  logic             frame_done,

  input  logic             p4_fetch,
  input  logic [6:0]       p4_line,
  input  logic             p5_valid,
  input  logic             p5_fetch,
  input  logic             p5_single,
  input  logic [4:0]       p5_lit_lane,
  input  logic [4:0]       p5_write_lane,
  output logic [255:0]     lit_aligned,

  output logic             idle,

  input  logic             bist_sel,
  input  logic [3:0]       bist_ren,
  input  logic [3:0]       bist_wen,
  input  logic [6:0]       bist_raddr,
  input  logic [6:0]       bist_waddr,
  input  logic [63:0]      bist_wdata,
  output logic [3:0][63:0] bank_rdata
);

  // ==========================================================================
  // Port
  // ==========================================================================

  // The port tracks only where the current and the next frame end, so that it
  // takes no beat of a third frame. Byte and line counts follow a cycle later,
  // from the staging register.
  logic         write;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         port_ahead;
  logic         port_next_last;
  logic         port_ahead_next;
  logic         port_next_last_next;
  logic         writer_started;
  logic         room_now;
  logic         room_after_write;

  assign write = lit_valid & lit_ready;

  always_comb begin
    if (frame_done) begin
      port_ahead_next     = port_next_last | (write & port_ahead & lit_last);
      port_next_last_next = 1'b0;
    end else begin
      port_ahead_next     = port_ahead | (write & ~port_ahead & lit_last);
      port_next_last_next = port_next_last | (write & port_ahead & lit_last);
    end
  end

  // During a BIST request only beats of a frame that has started are taken.
  assign writer_started = port_ahead_next ? (frames_started >= 4'd2) : (frames_started != 4'd0);

  // A fetched line is free from the next cycle on.
  assign room_now         = (write_pointer - read_pointer) < 8'd128;
  assign room_after_write = (write_pointer - read_pointer) < 8'd127;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer  <= '0;
      port_ahead     <= 1'b0;
      port_next_last <= 1'b0;
      lit_ready      <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + {7'd0, write};
      port_ahead     <= port_ahead_next;
      port_next_last <= port_next_last_next;
      lit_ready      <= ~block & (write ? room_after_write : room_now) & ~(port_ahead_next & port_next_last_next) &
                        ~(hold & ~writer_started);
    end
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic         stage_valid;
  logic         stage_last;
  logic [5:0]   stage_bytes;
  logic [6:0]   stage_line;
  logic [255:0] stage_data;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      stage_bytes <= '0;
    end else begin
      stage_valid <= write;
      stage_last  <= lit_last;
      stage_bytes <= ~lit_last ? 6'd32 : (lit_bytes > 6'd32) ? 6'd32 : lit_bytes;
    end
  end

  seqx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_line <= write_pointer[6:0];
    stage_data <= lit_data;
  end

  assign idle = ~stage_valid;

  // ==========================================================================
  // Frame accounting
  // ==========================================================================

  logic        write_current;
  logic        write_next;
  logic [7:0]  current_unread;
  logic [12:0] current_bytes;
  logic        current_last;
  logic        ahead;
  logic [7:0]  next_unread;
  logic [12:0] next_bytes;
  logic        next_last;
  logic [7:0]  next_base;
  logic [7:0]  account_pointer;
  logic [7:0]  account_pointer_next;

  assign account_pointer_next = account_pointer + {7'd0, stage_valid};

  assign write_current = stage_valid & ~ahead;
  assign write_next    = stage_valid & ahead;

  // Staged beats are added first, so the scheduler's late fetch and consume
  // meet only a final select and a six-bit subtraction.
  logic [7:0]  unread_added;
  logic [12:0] bytes_added;
  logic [6:0]  bytes_low;
  logic [6:0]  bytes_high_less;

  assign unread_added    = current_unread + {7'd0, write_current};
  assign bytes_added     = current_bytes + (write_current ? {7'd0, stage_bytes} : 13'd0);
  assign bytes_low       = {1'b0, bytes_added[5:0]} - {1'b0, consume};
  assign bytes_high_less = bytes_added[12:6] - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer   <= '0;
      current_unread <= '0;
      current_bytes  <= '0;
      current_last   <= 1'b0;
      ahead          <= 1'b0;
      next_unread    <= '0;
      next_bytes     <= '0;
      next_last      <= 1'b0;
      next_base      <= '0;
      account_pointer <= '0;
    end else begin
      account_pointer <= account_pointer_next;
      if (frame_done) begin
        read_pointer   <= next_base;
        current_unread <= next_unread + {7'd0, write_next};
        current_bytes  <= next_bytes + (write_next ? {7'd0, stage_bytes} : 13'd0);
        current_last   <= next_last | (write_next & stage_last);
        ahead          <= next_last | (write_next & stage_last);
        next_unread    <= '0;
        next_bytes     <= '0;
        next_last      <= 1'b0;
        next_base      <= account_pointer_next;
      end else begin
        read_pointer   <= read_pointer + {7'd0, fetch};
        current_unread <= fetch ? unread_added - 8'd1 : unread_added;
        current_bytes  <= {bytes_low[6] ? bytes_high_less : bytes_added[12:6], bytes_low[5:0]};
        if (write_current && stage_last) begin
          current_last <= 1'b1;
          ahead        <= 1'b1;
          next_base    <= account_pointer_next;
        end
        next_unread <= next_unread + {7'd0, write_next};
        next_bytes  <= next_bytes + (write_next ? {7'd0, stage_bytes} : 13'd0);
        next_last   <= next_last | (write_next & stage_last);
      end
    end
  end

  assign line_available  = current_unread != 8'd0;
  assign last_seen       = current_last;
  assign available_bytes = current_bytes;
  assign read_line       = read_pointer[6:0];

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_bank
    seqx_ram_128x64 u_bank (
      .clk        (clk),
      .ren        (p4_fetch),
      .raddr      (p4_line),
      .rdata      (bank_rdata[b]),
      .wen        (stage_valid),
      .waddr      (stage_line),
      .wdata      (stage_data[64*b +: 64]),
      .bist_sel   (bist_sel),
      .bist_ren   (bist_ren[b]),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen[b]),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end

  // ==========================================================================
  // Aligner
  // ==========================================================================

  logic [255:0] read_data;
  logic [255:0] window0;
  logic [255:0] window1;
  logic [255:0] natural;
  logic         p6_shift;
  logic         p6_single;
  logic [4:0]   p6_lit_lane;
  logic [4:0]   p6_rotate;
  logic         read_clk;
  logic         shift_clk;

  // P5 read register
  seqx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (p5_fetch),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_shift <= 1'b0;
    end else begin
      p6_shift <= p5_valid & p5_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (p5_valid) begin
      p6_single   <= p5_single;
      p6_lit_lane <= p5_lit_lane;
      p6_rotate   <= p5_write_lane - p5_lit_lane;
    end
  end

  // P6 two-line window. Every fetched line enters window1 and moves the older
  // line into window0, so the pointer's line sits in window1 while the next
  // line is still unread, and in window0 once it has arrived.
  seqx_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (p6_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    window0 <= window1;
    window1 <= read_data;
  end

  logic [31:0] first_line_lanes;

  assign first_line_lanes = p6_single ? 32'd0 : 32'hFFFF_FFFF << p6_lit_lane;

  for (genvar m = 0; m < 32; m++) begin : g_natural
    assign natural[8*m +: 8] = first_line_lanes[m] ? window0[8*m +: 8] : window1[8*m +: 8];
  end

  seqx_rotator #(.LANES(32)) u_rotator (
    .data_in  (natural),
    .amount   (p6_rotate),
    .data_out (lit_aligned)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(fetch && current_unread == 8'd0))
        else $error("literal fetch beyond the written lines");
      assert (!(!frame_done && {7'd0, consume} > current_bytes + (write_current ? {7'd0, stage_bytes} : 13'd0)))
        else $error("literal bytes consumed before they arrived");
      assert (!(frame_done && !current_last))
        else $error("literal frame switched before its last beat");
    end
  end

endmodule
