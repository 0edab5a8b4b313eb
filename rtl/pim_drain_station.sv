// Column drain station: takes the word of the upper or the lower lane of its column.
module pim_drain_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         upper_valid,
  input  logic [127:0] upper_data,
  input  logic         lower_valid,
  input  logic [127:0] lower_data,

  output logic         out_valid,
  output logic [127:0] out_data
);

  logic word_valid;
  logic data_clk;

  // Only the half named by the DRAIN operation drives its port, so at most one input is valid.
  assign word_valid = upper_valid | lower_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  pim_clock_gate u_data_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= upper_valid ? upper_data : lower_data;
  end

endmodule
