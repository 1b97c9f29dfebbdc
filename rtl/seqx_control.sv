// ----------------------------------------------------------------------------
// seqx_control.sv : frame tracking, errors, counters and BIST grant
// ----------------------------------------------------------------------------

module seqx_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        literal_frame_done,
  input  logic        frame_done,
  input  logic        frame_error,
  input  logic [5:0]  error_events,
  input  logic        cfg_clear,

  input  logic        bist_request,
  input  logic        load_offered,
  input  logic        commit_request,
  input  logic        pipeline_empty,
  input  logic        first_waiting,
  input  logic        load_active,
  input  logic        ports_ready,

  output logic        frame_running,
  output logic [3:0]  literal_frames_next,
  output logic        frame_block,
  output logic        bist_stop,
  output logic        bist_granted,
  output logic        bist_release,
  output logic        core_idle,

  output logic [5:0]  errors,
  output logic [31:0] frames,
  output logic [31:0] error_frames
);

  // ==========================================================================
  // Frames in flight
  // ==========================================================================

  logic [3:0] frames_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_in_flight <= '0;
    end else begin
      frames_in_flight <= frames_in_flight + {3'd0, frame_start} - {3'd0, frame_done};
    end
  end

  assign frame_running = frames_in_flight != 4'd0;

  // Started frames whose literals the line scheduler has not yet closed
  logic [3:0] literal_frames;

  assign literal_frames_next = literal_frames + {3'd0, frame_start} - {3'd0, literal_frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      literal_frames <= '0;
    end else begin
      literal_frames <= literal_frames_next;
    end
  end
  assign core_idle     = ~frame_running & ~first_waiting & ~load_active;

  // ==========================================================================
  // Sticky errors and counters
  // ==========================================================================

  // Events are registered once before they count, to keep port and pipeline
  // paths out of the counters.
  logic [5:0] error_events_q;
  logic       frame_done_q;
  logic       frame_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events_q <= '0;
      frame_done_q   <= 1'b0;
      frame_error_q  <= 1'b0;
    end else begin
      error_events_q <= error_events;
      frame_done_q   <= frame_done;
      frame_error_q  <= frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear) begin
      errors       <= '0;
      frames       <= '0;
      error_frames <= '0;
    end else begin
      errors <= errors | error_events_q;
      if (frame_done_q) begin
        frames <= frames + 32'd1;
      end
      if (frame_error_q) begin
        error_frames <= error_frames + 32'd1;
      end
    end
  end

  // ==========================================================================
  // BIST grant
  // ==========================================================================

  // New frames stop at the request, the ports close once the engine is idle,
  // and the macros are granted one cycle after every ready output is low.
  logic stop;
  logic stop_now;

  assign stop_now = bist_request & core_idle & pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop         <= 1'b0;
      bist_granted <= 1'b0;
    end else begin
      stop         <= bist_request & (stop | stop_now);
      bist_granted <= bist_request & (bist_granted | (stop & pipeline_empty & ~ports_ready));
    end
  end

  // A load or commit waits only for the frames already started, because no
  // new frame starts while it is offered.
  assign frame_block  = bist_request | load_offered | commit_request;
  assign bist_stop    = stop | bist_granted;
  assign bist_release = bist_granted & ~bist_request;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_done && frames_in_flight == 4'd0 && !frame_start))
        else $error("frame ended that never started");
      assert (!(bist_granted && frame_running))
        else $error("frame running while BIST holds the macros");
    end
  end

endmodule
