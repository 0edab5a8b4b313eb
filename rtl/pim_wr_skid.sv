// Two-entry write skid at the north edge; wr_valid and wr_data come straight from its output register.
module pim_wr_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [511:0] wr_data
);

  logic         out_valid;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic         out_free;
  logic         take;
  logic         load_out;
  logic         load_spare;
  logic         out_clk;
  logic         spare_clk;

  // HANDSHAKE
  // in_ready is a register so that the long wire back to the merge FIFO starts at a flop.
  assign in_ready = !spare_valid;
  assign take = in_valid && !spare_valid;
  assign out_free = !out_valid || wr_ready;
  assign load_out = out_free && (spare_valid || take);
  assign load_spare = take && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= out_free ? (spare_valid || take) : 1'b1;
      spare_valid <= spare_valid ? !out_free : load_spare;
    end
  end

  assign wr_valid = out_valid & rst_n;

  // DATA
  pim_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  pim_clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
