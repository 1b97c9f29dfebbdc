// ----------------------------------------------------------------------------
// fakeram7_256x256.sv : simulation model of the 256x256 1RW macro
// ----------------------------------------------------------------------------

// Access counts and read fault
// Every instance registers its path and counts its reads and writes under
// it, so that a testbench can measure macro activity without reaching into
// the design. A testbench can also hold one read data bit of the instance at
// fault_path stuck at fault_value, which no instance matches while the path
// is empty.
package fakeram7_256x256_counts;
  bit              paths  [string];
  longint unsigned reads  [string];
  longint unsigned writes [string];
  string           fault_path  = "";
  int unsigned     fault_bit   = 0;
  bit              fault_value = 1'b0;
endpackage

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];
  logic [255:0] read_word;
  logic         read_valid;
  logic         seed;
  logic         unknown;
  logic [255:0] read_data;
  logic [255:0] stuck_mask  = '0;
  logic         stuck_value = 1'b0;
  string        path;

  // Unknown read data
  // The seed is never loaded, so seed & ~seed is X in a four-state simulator and
  // 0 in a two-state one. Outside the cycle after a read the model then drives X,
  // or the complement of the last word read, which no late sample can match.
  always_ff @(posedge clk)
    seed <= seed;

  assign unknown = seed & ~seed;

  // Write or read
  always_ff @(posedge clk) begin
    read_valid <= ce_in & ~we_in;
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      read_word <= memory[addr_in];
  end

  assign read_data = read_valid ? read_word : ~read_word ^ {256{unknown}};

  // Read fault
  // The fault is taken up at each clock edge, so a change reaches the next read.
  always_ff @(posedge clk) begin
    stuck_mask  <= fakeram7_256x256_counts::fault_path == path ? 256'(1) << fakeram7_256x256_counts::fault_bit : '0;
    stuck_value <= fakeram7_256x256_counts::fault_value;
  end

  assign rd_out = stuck_value ? read_data | stuck_mask : read_data & ~stuck_mask;

  // Access counts
  initial begin
    path = $sformatf("%m");
    fakeram7_256x256_counts::paths[path] = 1'b1;
  end

  always @(posedge clk)
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        fakeram7_256x256_counts::writes[path]++;
      else
        fakeram7_256x256_counts::reads[path]++;
    end

endmodule
