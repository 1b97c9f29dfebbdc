// ----------------------------------------------------------------------------
// seqx_registers.sv : APB registers, configuration commit and status snapshot
// ----------------------------------------------------------------------------

module seqx_registers (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_idle,
  output logic        cfg_valid,
  output logic        cfg_dict_enable,
  output logic [14:0] cfg_dict_length,
  output logic [31:0] cfg_dict_rep1,
  output logic [31:0] cfg_dict_rep2,
  output logic [31:0] cfg_dict_rep3,
  output logic        cfg_clear,
  output logic        cfg_request,
  input  logic [4:0]  core_status,
  input  logic [5:0]  core_errors,
  input  logic [31:0] core_frames,
  input  logic [31:0] core_error_frames
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_DICT_LENGTH    = 12'h008;
  localparam logic [11:0] ADDR_DICT_REP1      = 12'h00C;
  localparam logic [11:0] ADDR_DICT_REP2      = 12'h010;
  localparam logic [11:0] ADDR_DICT_REP3      = 12'h014;
  localparam logic [11:0] ADDR_COMMIT         = 12'h018;
  localparam logic [11:0] ADDR_STATUS         = 12'h020;
  localparam logic [11:0] ADDR_ERRORS         = 12'h024;
  localparam logic [11:0] ADDR_FRAMES         = 12'h028;
  localparam logic [11:0] ADDR_ERROR_FRAMES   = 12'h02C;
  localparam logic [11:0] ADDR_SNAPSHOT_COUNT = 12'h030;

  localparam logic [31:0] ID_VALUE        = 32'h5345_5158;
  localparam logic [31:0] DICT_LENGTH_MAX = 32'd16384;
  localparam logic [31:0] REP1_DEFAULT    = 32'd1;
  localparam logic [31:0] REP2_DEFAULT    = 32'd4;
  localparam logic [31:0] REP3_DEFAULT    = 32'd8;

  // ==========================================================================
  // APB side registers
  // ==========================================================================

  logic        dict_enable;
  logic [14:0] dict_length;
  logic [31:0] dict_rep1;
  logic [31:0] dict_rep2;
  logic [31:0] dict_rep3;

  logic        setup_phase;
  logic        write_access;
  logic        read_hit;
  logic        write_hit;
  logic [31:0] read_value;

  logic        commit_write;
  logic        commit_pending;
  logic        commit_in_sync;

  logic [4:0]  status;
  logic [5:0]  errors;
  logic [31:0] frames;
  logic [31:0] error_frames;
  logic [31:0] snapshot_count;

  assign setup_phase  = apb_psel & ~apb_penable;
  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign commit_write = write_access && apb_paddr == ADDR_COMMIT && apb_pwdata[0];

  // Address decode
  always_comb begin
    read_hit   = 1'b1;
    write_hit  = 1'b0;
    read_value = '0;
    case (apb_paddr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL: begin
        read_value = {31'b0, dict_enable};
        write_hit  = 1'b1;
      end
      ADDR_DICT_LENGTH: begin
        read_value = {17'b0, dict_length};
        write_hit  = 1'b1;
      end
      ADDR_DICT_REP1: begin
        read_value = dict_rep1;
        write_hit  = 1'b1;
      end
      ADDR_DICT_REP2: begin
        read_value = dict_rep2;
        write_hit  = 1'b1;
      end
      ADDR_DICT_REP3: begin
        read_value = dict_rep3;
        write_hit  = 1'b1;
      end
      ADDR_COMMIT: begin
        read_value = {30'b0, commit_in_sync, commit_pending};
        write_hit  = 1'b1;
      end
      ADDR_STATUS:         read_value = {27'b0, status};
      ADDR_ERRORS:         read_value = {26'b0, errors};
      ADDR_FRAMES:         read_value = frames;
      ADDR_ERROR_FRAMES:   read_value = error_frames;
      ADDR_SNAPSHOT_COUNT: read_value = snapshot_count;
      default:             read_hit   = 1'b0;
    endcase
  end

  // Ready
  // pready stays low through reset and one cycle after it, so that an access
  // held in reset has its read data registered before it completes.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // Read data and error
  // Both are registered in the setup phase, or in an access phase that waits,
  // and held through the access phase that completes.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup_phase || (apb_psel && apb_penable && !apb_pready)) begin
      apb_prdata  <= apb_pwrite ? '0 : read_value;
      apb_pslverr <= apb_pwrite ? !write_hit : !read_hit;
    end else begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      dict_enable <= 1'b0;
      dict_length <= '0;
      dict_rep1   <= REP1_DEFAULT;
      dict_rep2   <= REP2_DEFAULT;
      dict_rep3   <= REP3_DEFAULT;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_CONTROL:     dict_enable <= apb_pwdata[0];
        ADDR_DICT_LENGTH: dict_length <= apb_pwdata > DICT_LENGTH_MAX ? 15'(DICT_LENGTH_MAX) : apb_pwdata[14:0];
        ADDR_DICT_REP1:   dict_rep1   <= apb_pwdata;
        ADDR_DICT_REP2:   dict_rep2   <= apb_pwdata;
        ADDR_DICT_REP3:   dict_rep3   <= apb_pwdata;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Configuration commit, APB side
  // ==========================================================================

  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_ack_sync;
  logic        core_configured_sync;
  logic        cfg_start;
  logic        commit_wanted;
  logic        clear_wanted;
  logic        committed;

  logic        held_dict_enable;
  logic [14:0] held_dict_length;
  logic [31:0] held_dict_rep1;
  logic [31:0] held_dict_rep2;
  logic [31:0] held_dict_rep3;
  logic        held_clear;

  seqx_sync #(.WIDTH(2)) u_cfg_to_apb (
    .clk (apb_pclk),
    .d   ({cfg_ack, cfg_valid}),
    .q   ({cfg_ack_sync, core_configured_sync})
  );

  // A commit starts on a COMMIT write, after apb_presetn with the defaults, and
  // whenever the core has no set, which is the case after rst_n alone. Either
  // reset holds its side for at least three APB cycles, in which the core side,
  // at ten times the rate, sees the request fall and drops its acknowledge, so
  // no new request starts while an old one can still be sampled.
  assign cfg_start = !cfg_req && !cfg_ack_sync && (commit_wanted || !core_configured_sync);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      cfg_req       <= 1'b0;
      commit_wanted <= 1'b1;
      clear_wanted  <= 1'b0;
      committed     <= 1'b0;
    end else begin
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;

      if (cfg_req && cfg_ack_sync)
        committed <= 1'b1;

      if (cfg_start) begin
        commit_wanted <= commit_write;
        clear_wanted  <= commit_write & apb_pwdata[1];
      end else if (commit_write) begin
        commit_wanted <= 1'b1;
        clear_wanted  <= clear_wanted | apb_pwdata[1];
      end
    end
  end

  // Held set
  // Loaded only when a request starts and never reset, so that it stays stable
  // while the core may still sample it after a reset of the APB side alone.
  always_ff @(posedge apb_pclk) begin
    if (cfg_start) begin
      held_dict_enable <= dict_enable;
      held_dict_length <= dict_length;
      held_dict_rep1   <= dict_rep1;
      held_dict_rep2   <= dict_rep2;
      held_dict_rep3   <= dict_rep3;
      held_clear       <= clear_wanted;
    end
  end

  assign commit_pending = commit_wanted | cfg_req;
  assign commit_in_sync = committed && !commit_pending
                          && held_dict_enable == dict_enable
                          && held_dict_length == dict_length
                          && held_dict_rep1   == dict_rep1
                          && held_dict_rep2   == dict_rep2
                          && held_dict_rep3   == dict_rep3;

  // ==========================================================================
  // Configuration commit, core side
  // ==========================================================================

  logic cfg_req_sync;
  logic cfg_capture;

  seqx_sync u_cfg_to_core (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  assign cfg_capture = cfg_req_sync && !cfg_ack && core_idle;
  assign cfg_request = cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack         <= 1'b0;
      cfg_valid       <= 1'b0;
      cfg_clear       <= 1'b0;
      cfg_dict_enable <= 1'b0;
      cfg_dict_length <= '0;
      cfg_dict_rep1   <= REP1_DEFAULT;
      cfg_dict_rep2   <= REP2_DEFAULT;
      cfg_dict_rep3   <= REP3_DEFAULT;
    end else begin
      cfg_clear <= cfg_capture & held_clear;
      if (cfg_capture) begin
        cfg_ack         <= 1'b1;
        cfg_valid       <= 1'b1;
        cfg_dict_enable <= held_dict_enable;
        cfg_dict_length <= held_dict_length;
        cfg_dict_rep1   <= held_dict_rep1;
        cfg_dict_rep2   <= held_dict_rep2;
        cfg_dict_rep3   <= held_dict_rep3;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status snapshot, core side
  // ==========================================================================

  logic        snap_req;
  logic        snap_req_sync;
  logic        snap_ack;
  logic        snap_ack_sync;
  logic [4:0]  snap_status;
  logic [5:0]  snap_errors;
  logic [31:0] snap_frames;
  logic [31:0] snap_error_frames;

  seqx_sync u_snap_to_core (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // The acknowledge follows the request and the set is taken as the request
  // rises, so this side needs no reset and rst_n alone leaves it running.
  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
    if (snap_req_sync && !snap_ack) begin
      snap_status       <= core_status;
      snap_errors       <= core_errors;
      snap_frames       <= core_frames;
      snap_error_frames <= core_error_frames;
    end
  end

  // ==========================================================================
  // Status snapshot, APB side
  // ==========================================================================

  seqx_sync u_snap_to_apb (
    .clk (apb_pclk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      snap_req       <= 1'b0;
      status         <= '0;
      errors         <= '0;
      frames         <= '0;
      error_frames   <= '0;
      snapshot_count <= '0;
    end else begin
      if (!snap_req && !snap_ack_sync)
        snap_req <= 1'b1;
      else if (snap_req && snap_ack_sync)
        snap_req <= 1'b0;

      if (snap_req && snap_ack_sync) begin
        status         <= snap_status;
        errors         <= snap_errors;
        frames         <= snap_frames;
        error_frames   <= snap_error_frames;
        snapshot_count <= snapshot_count + 32'd1;
      end
    end
  end

endmodule
