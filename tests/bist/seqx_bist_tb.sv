// ----------------------------------------------------------------------------
// seqx_bist_tb.sv : memory BIST run through the TAP
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module seqx_bist_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic tck         = 1'b0;
  logic rst_n       = 1'bx;
  logic apb_presetn = 1'bx;
  logic trst_n      = 1'bx;

  // The core clock's period in ns, +period_ns=N, 1.0 by default
  realtime clk_half_ns = 0.5;
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    $display("BIST clk period %.3f ns", 2.0 * clk_half_ns);
  end

  always #(clk_half_ns) clk = ~clk;
  always #5   apb_pclk = ~apb_pclk;
  always #10  tck = ~tck;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  logic         seq_valid     = 1'b0;
  logic [71:0]  seq_data      = '0;
  logic         seq_last      = 1'b0;
  logic         seq_dict      = 1'b0;
  logic         lit_valid     = 1'b0;
  logic [255:0] lit_data      = '0;
  logic         lit_last      = 1'b0;
  logic [5:0]   lit_bytes     = '0;
  logic         dict_valid    = 1'b0;
  logic [255:0] dict_data     = '0;
  logic         dict_last     = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;

  logic         seq_ready;
  logic         lit_ready;
  logic         dict_ready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tdo;
  logic [15:0]  scan_out;

  seqx dut (.*);

  // ==========================================================================
  // TAP master
  // ==========================================================================

  localparam logic [3:0] IR_MBIST        = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // TMS and TDI change on the falling edge, and TDO is taken on the rising
  // edge, where the controller samples TMS and TDI.
  task automatic clock_tap(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic move(input logic mode);
    logic ignored;
    clock_tap(mode, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back, first bit first
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    logic out;

    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end

    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] ignored;
    scan(1'b1, 4, {28'b0, code}, ignored);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam int      POLLS       = 30;
  localparam realtime WATCHDOG_NS = 60000.0;

  // March C- reads and writes every word five times.
  localparam int MACROS         = 10;
  localparam int MARCH_PER_WORD = 5;

  string macros [10] = '{"window bank 0", "window bank 1", "window bank 2", "window bank 3",
                         "dictionary bank 0", "dictionary bank 1", "literal bank 0",
                         "literal bank 1", "literal bank 2", "literal bank 3"};

  logic [9:0]  expect_fail;
  logic [31:0] status;
  logic [31:0] ignored;
  bit          finished;
  int          record_errors;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;

    // Resets
    #0.1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    trst_n      = 1'b0;
    #100;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    #100;
    trst_n      = 1'b1;

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) move(1'b1);
    move(1'b0);

    // Select all ten macros with start, then poll the status
    load_instruction(IR_MBIST);
    scan(1'b0, 11, {21'b0, 10'h3FF, 1'b1}, ignored);
    load_instruction(IR_MBIST_STATUS);

    finished = 1'b0;
    for (int poll = 0; poll < POLLS && !finished; poll++) begin
      repeat (50) move(1'b0);
      scan(1'b0, 13, '0, status);
      if (!$isunknown(status[1]) && status[1])
        finished = 1'b1;
    end

    $display("BIST status 0x%04h: grant %b, done %b, busy %b, fail %010b, expected fail %010b",
             status[12:0], status[0], status[1], status[2], status[12:3], expect_fail);
    for (int i = 0; i < 10; i++)
      if (status[3 + i] !== 1'b0)
        $display("BIST fail bit %0d (%s) is %b", i, macros[i], status[3 + i]);

    record_errors = seqx_fault::march_errors(MACROS, MARCH_PER_WORD);

    if (!finished) begin
      $error("done not seen after %0d polls", POLLS);
      $display("BIST FAIL");
    end else if (record_errors != 0) begin
      $error("%0d macros off the March C- access pattern", record_errors);
      $display("BIST FAIL");
    end else if (status[0] !== 1'b1 || status[2] !== 1'b0 || status[12:3] !== expect_fail) begin
      $error("status differs from grant 1, busy 0, fail %010b", expect_fail);
      $display("BIST FAIL");
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BIST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
