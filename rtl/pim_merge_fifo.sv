// Drain merge FIFO of four-lane beats with its output register toward the north skid.
module pim_merge_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   station_valid,
  input  logic [511:0] station_data,

  output logic         credit_return,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data
);

  localparam int DEPTH = 8;

  logic [511:0]     data [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       entries;
  logic             write;
  logic             pop;
  logic             out_clk;

  assign write = &station_valid;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pim_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [511:0] entry_data;

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= station_data;
    end

    assign data[i] = entry_data;
  end

  // OUTPUT REGISTER
  assign pop = entries != 4'd0 && (!out_valid || out_ready);
  assign credit_return = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write};
      read_pointer <= read_pointer + {2'd0, pop};
      entries <= entries + {3'd0, write} - {3'd0, pop};
      out_valid <= pop || (out_valid && !out_ready);
    end
  end

  pim_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= data[read_pointer];
  end

endmodule
