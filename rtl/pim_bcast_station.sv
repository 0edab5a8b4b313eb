// Broadcast station: a free-running operation register and a beat register gated by its valid.
module pim_bcast_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   in_code,
  input  logic [3:0]   in_row,
  input  logic [3:0]   in_group,
  input  logic [5:0]   in_sample,
  input  logic         in_first,
  input  logic         in_half,
  input  logic         in_part,
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic [511:0] in_data,

  output logic [1:0]   out_code,
  output logic [3:0]   out_row,
  output logic [3:0]   out_group,
  output logic [5:0]   out_sample,
  output logic         out_first,
  output logic         out_half,
  output logic         out_part,
  output logic         out_valid,
  output logic         out_kind,
  output logic [511:0] out_data
);

  import pim_pkg::*;

  logic data_clk;

  // OPERATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_code <= OP_NOP;
      out_valid <= 1'b0;
    end else begin
      out_code <= in_code;
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_row <= in_row;
    out_group <= in_group;
    out_sample <= in_sample;
    out_first <= in_first;
    out_half <= in_half;
    out_part <= in_part;
    out_kind <= in_kind;
  end

  // BEAT
  pim_clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
