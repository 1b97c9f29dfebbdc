// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W macro
// ----------------------------------------------------------------------------

// Access counts and read fault
// Every instance registers its path and counts its reads and writes under
// it, so that a testbench can measure macro activity without reaching into
// the design. A testbench can also hold one read data bit of the instance at
// fault_path stuck at fault_value, which no instance matches while the path
// is empty.
package fakeregfile_128x64_counts;
  bit              paths  [string];
  longint unsigned reads  [string];
  longint unsigned writes [string];
  string           fault_path  = "";
  int unsigned     fault_bit   = 0;
  bit              fault_value = 1'b0;
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        read_valid;
  logic        collision;
  logic        seed;
  logic        unknown;
  logic [63:0] read_data;
  logic [63:0] stuck_mask  = '0;
  logic        stuck_value = 1'b0;
  string       path;

  // Unknown read data
  // The seed is never loaded, so seed & ~seed is X in a four-state simulator and
  // 0 in a two-state one. Outside the cycle after a read the model then drives X,
  // or the complement of the last word read, which no late sample can match.
  always_ff @(posedge rclk)
    seed <= seed;

  assign unknown = seed & ~seed;

  // Write with bit mask
  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read
  // A read and a write of one address at the same edge return an unknown word,
  // old and new bits alike. The check takes rclk and wclk as one clock.
  assign collision = wen_in && waddr_in == raddr_in;

  always_ff @(posedge rclk) begin
    read_valid <= ren_in & ~collision;
    if (ren_in)
      read_word <= memory[raddr_in];
  end

  assign read_data = read_valid ? read_word : ~read_word ^ {64{unknown}};

  // Read fault
  // The fault is taken up at each clock edge, so a change reaches the next read.
  always_ff @(posedge rclk) begin
    stuck_mask  <= fakeregfile_128x64_counts::fault_path == path ? 64'(1) << fakeregfile_128x64_counts::fault_bit : '0;
    stuck_value <= fakeregfile_128x64_counts::fault_value;
  end

  assign rdata_out = stuck_value ? read_data | stuck_mask : read_data & ~stuck_mask;

  // Access counts
  initial begin
    path = $sformatf("%m");
    fakeregfile_128x64_counts::paths[path] = 1'b1;
  end

  always @(posedge rclk)
    if (ren_in === 1'b1)
      fakeregfile_128x64_counts::reads[path]++;

  always @(posedge wclk)
    if (wen_in === 1'b1)
      fakeregfile_128x64_counts::writes[path]++;

endmodule
