// Core reset pipeline to the lanes, one root stage and one stage per column station.
module pim_reset_pipe #(
  parameter int COLUMNS = 4                        // lane columns, one station each
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [COLUMNS-1:0] lane_rst_n
);

  logic root_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= {COLUMNS{root_rst_n}};
  end

endmodule
