// ----------------------------------------------------------------------------
// seqx_faulty_macros.sv : macro models with access records and stuck bits
// ----------------------------------------------------------------------------

// Each wrapper takes the name of its macro model and runs a renamed copy of
// it. The one instance whose path contains +fault_macro has bit +fault_bit
// of its read data stuck at +fault_value. Every wrapper records its reads
// and writes by address, so that the bench can hold them to March C-.

package seqx_fault;

  function automatic bit selected(string path);
    string target;
    if (!$value$plusargs("fault_macro=%s", target) || target.len() == 0)
      return 1'b0;
    for (int i = 0; i + target.len() <= path.len(); i++)
      if (path.substr(i, i + target.len() - 1) == target)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int stuck_bit();
    int index;
    if (!$value$plusargs("fault_bit=%d", index))
      index = 0;
    return index;
  endfunction

  function automatic bit stuck_value();
    int value;
    if (!$value$plusargs("fault_value=%d", value))
      value = 0;
    return value != 0;
  endfunction

  // Access record
  int unsigned words [string];
  int unsigned reads [string][int unsigned];
  int unsigned writes [string][int unsigned];

  function automatic void enroll(string path, int unsigned size);
    words[path] = size;
  endfunction

  function automatic void record(string path, bit write, int unsigned address);
    if (write)
      writes[path][address]++;
    else
      reads[path][address]++;
  endfunction

  // Every enrolled macro must have had each of its words read exactly
  // per_word times and written exactly per_word times, and nothing else.
  function automatic int march_errors(int unsigned macros, int unsigned per_word);
    int errors = 0;
    if (words.num() != macros) begin
      $display("BIST record: %0d macros enrolled, expected %0d", words.num(), macros);
      errors++;
    end
    foreach (words[path]) begin
      int unsigned total_reads = 0;
      int unsigned total_writes = 0;
      int unsigned wrong = 0;
      for (int unsigned address = 0; address < words[path]; address++) begin
        int unsigned read_count = reads[path].exists(address) ? reads[path][address] : 0;
        int unsigned write_count = writes[path].exists(address) ? writes[path][address] : 0;
        total_reads += read_count;
        total_writes += write_count;
        if (read_count != per_word || write_count != per_word)
          wrong++;
      end
      if (reads[path].num() > words[path] || writes[path].num() > words[path])
        wrong++;
      $display("BIST record: %s %0d words, %0d reads, %0d writes, %0d words off the march",
               path, words[path], total_reads, total_writes, wrong);
      if (wrong != 0)
        errors++;
    end
    return errors;
  endfunction

endpackage

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] read_data;
  logic [255:0] mask = '0;
  logic         value;
  string        path;

  fakeram7_256x256_model u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (read_data)
  );

  initial begin
    path  = $sformatf("%m");
    value = seqx_fault::stuck_value();
    seqx_fault::enroll(path, 256);
    if (seqx_fault::selected(path)) begin
      mask[seqx_fault::stuck_bit()] = 1'b1;
      $display("FAULT %m read data bit %0d stuck at %b", seqx_fault::stuck_bit(), value);
    end
  end

  always @(posedge clk)
    if (ce_in === 1'b1)
      seqx_fault::record(path, we_in === 1'b1, $isunknown(addr_in) ? 256 : addr_in);

  assign rd_out = value ? read_data | mask : read_data & ~mask;

endmodule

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

  logic [63:0] read_data;
  logic [63:0] mask = '0;
  logic        value;
  string       path;

  fakeregfile_128x64_model u_model (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (read_data),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  initial begin
    path  = $sformatf("%m");
    value = seqx_fault::stuck_value();
    seqx_fault::enroll(path, 128);
    if (seqx_fault::selected(path)) begin
      mask[seqx_fault::stuck_bit()] = 1'b1;
      $display("FAULT %m read data bit %0d stuck at %b", seqx_fault::stuck_bit(), value);
    end
  end

  always @(posedge rclk)
    if (ren_in === 1'b1)
      seqx_fault::record(path, 1'b0, $isunknown(raddr_in) ? 128 : raddr_in);

  // A write with any mask bit off, or an unknown address, counts off the
  // march, because March C- writes whole words.
  always @(posedge wclk)
    if (wen_in === 1'b1)
      seqx_fault::record(path, 1'b1, &wmask_in === 1'b1 && !$isunknown(waddr_in) ? waddr_in : 128);

  assign rdata_out = value ? read_data | mask : read_data & ~mask;

endmodule
