`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CLK = 8;
  localparam int FABRIC_RESET_HCLK = 4;
  localparam int CHECK_CYCLES = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic cmd_ready;
  logic wr_valid;
  logic [511:0] wr_data;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [8:0] scan_out;
  integer failures = 0;

  valongo_pim dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(64'h0),
    .rd_valid(1'b0),
    .rd_data(512'h0),
    .wr_valid(wr_valid),
    .wr_ready(1'b0),
    .wr_data(wr_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hready(1'b1),
    .hwdata(32'h0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  // CLOCKS (asynchronous, fabric phase offset)
  always #0.5555 clk = !clk;

  initial begin
    #0.37;
    forever #1.1115 hclk = !hclk;
  end

  // RESETS AT THEIR MINIMUM LENGTH
  initial begin
    repeat (CORE_RESET_CLK) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_HCLK) @(posedge hclk);
    #0.1 hresetn = 1'b1;
  end

  // CHECKS
  // A bit that is X or Z makes the reduction XOR unknown.
  task check_core;
    begin
      if (^{cmd_ready, wr_valid, scan_out} === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK FAIL at %0t: cmd_ready %b, wr_valid %b, scan_out %b", $time, cmd_ready, wr_valid, scan_out);
      end
    end
  endtask

  task check_fabric;
    begin
      if (^{hreadyout, hresp} === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK FAIL at %0t: hreadyout %b, hresp %b", $time, hreadyout, hresp);
      end
    end
  endtask

  initial begin
    wait (rst_n && hresetn);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_core;
      @(negedge hclk);
      check_fabric;
    end
    if (failures == 0)
      $display("XCHECK PASS: cmd_ready, wr_valid, hreadyout, hresp and scan_out known for %0d cycles after reset", CHECK_CYCLES);
    else
      $display("XCHECK FAIL: %0d samples with an unknown control output", failures);
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
