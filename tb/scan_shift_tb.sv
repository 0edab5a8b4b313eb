// Scan shift of every chain of a netlist, with scan_en held high and both clocks at the shift period.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam real FABRIC_OFFSET = 2.0;   // hclk has no phase relation to clk
  localparam int RANDOM_BITS = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  bit done [2];

  function automatic int port(int chain);
    return PORTS_BY_CHAIN[32*chain +: 32];
  endfunction

  function automatic int length(int chain);
    return LENGTHS[32*chain +: 32];
  endfunction

  // DESIGN
`ifdef SCAN_LANE
  pim_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .lane_id(3'd0),
    .scan_en(1'b1),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .bcast_valid(1'b0),
    .bcast_kind(1'b0),
    .bcast_data(512'h0),
    .op_code(2'd0),
    .op_row(4'd0),
    .op_group(4'd0),
    .op_sample(6'd0),
    .op_first(1'b0),
    .op_half(1'b0),
    .op_part(1'b0),
    .drain_valid(),
    .drain_data()
  );
`else
  valongo_pim dut (
    .clk(clk),
    .rst_n(1'b1),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_data(64'h0),
    .rd_valid(1'b0),
    .rd_data(512'h0),
    .wr_valid(),
    .wr_ready(1'b0),
    .wr_data(),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hready(1'b1),
    .hwdata(32'h0),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCKS
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  // PATTERNS
  // Each chain gets a random fill of its own length, a walking 1 in zeros, a walking 0 in ones, and random bits to
  // the end. The walking bit passes every flop, and the random bits tell a chain one flop longer or shorter.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] lfsr;
      int walk_one;
      int walk_zero;
      lfsr = 32'hACE1_2B4D ^ (32'h9E37_79B9 * (chain + 1));
      walk_one = length(chain) + RANDOM_BITS;
      walk_zero = walk_one + length(chain) + 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (cycle == walk_one)
          pattern[chain][cycle] = 1'b1;
        else if (cycle > walk_one && cycle < walk_zero)
          pattern[chain][cycle] = 1'b0;
        else if (cycle == walk_zero)
          pattern[chain][cycle] = 1'b0;
        else if (cycle > walk_zero && cycle <= walk_zero + length(chain))
          pattern[chain][cycle] = 1'b1;
        else
          pattern[chain][cycle] = lfsr[0];
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // SHIFT
  // scan_out is compared and scan_in driven at the falling edge, half a period from the capturing edge.
  task automatic shift(input bit fabric);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (fabric)
        @(negedge hclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < TRACED; chain++) begin
        if (FABRIC[chain] == fabric) begin
          if (cycle >= length(chain)) begin
            checked[chain]++;
            if (scan_out[port(chain)] !== (pattern[chain][cycle - length(chain)] ^ INVERTS[chain])) begin
              if (errors[chain] == 0)
                first_error[chain] = cycle;
              errors[chain]++;
            end
          end
          scan_in[port(chain)] = pattern[chain][cycle];
        end
      end
    end
    done[fabric] = 1'b1;
  endtask

  initial shift(1'b0);
  initial shift(1'b1);

  // VERDICT
  initial begin
    wait (done[0] && done[1]);
    for (int chain = 0; chain < TRACED; chain++) begin
      if (errors[chain] == 0 && checked[chain] == CYCLES - length(chain))
        $display("SCAN PASS chain %0d: length %0d, %0s, %0d bits compared on %0s", port(chain), length(chain),
                 INVERTS[chain] ? "inverting" : "not inverting", checked[chain], FABRIC[chain] ? "hclk" : "clk");
      else
        $display("SCAN FAIL chain %0d: length %0d, %0d of %0d bits wrong, first at shift cycle %0d", port(chain),
                 length(chain), errors[chain], checked[chain], first_error[chain]);
    end
    $display("SCAN DONE %0d chains", TRACED);
    $finish;
  end

endmodule
