// ----------------------------------------------------------------------------
// fakeram7_256x256.sv : simulation model of the 256x256 1RW macro
// ----------------------------------------------------------------------------

// Access counts
// Every instance counts its reads and writes under its own path, so that a
// testbench can measure macro activity without reaching into the design.
package fakeram7_256x256_counts;
  longint unsigned reads  [string];
  longint unsigned writes [string];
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

  assign rd_out = read_valid ? read_word : ~read_word ^ {256{unknown}};

  // Access counts
  string path;

  initial
    path = $sformatf("%m");

  always @(posedge clk)
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        fakeram7_256x256_counts::writes[path]++;
      else
        fakeram7_256x256_counts::reads[path]++;
    end

endmodule
