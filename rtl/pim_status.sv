// Control, sticky errors and counters on clk, with the clk end of the register request handshake.
module pim_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mac_issued,
  input  logic        stall_cycle,
  input  logic        tile_done,
  input  logic        illegal_cmd,
  input  logic        unexpected_beat,
  input  logic        run_active,
  input  logic        run_expects,
  input  logic        drain_active,
  input  logic        load_owed,
  input  logic [2:0]  credits_free,

  input  logic        hresetn,             // fabric reset, synchronized here
  output logic        fabric_reset_n_c,    // fabric reset as seen on clk
  input  logic        core_reset_n_h,      // core reset as seen on hclk, returned here

  input  logic        request,
  input  logic [2:0]  request_index,
  input  logic        request_write,
  input  logic [2:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] snapshot
);

  localparam logic [2:0] CONTROL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] COUNTER_CLEAR = 3'd3;
  localparam logic [2:0] MAC_OPS = 3'd4;
  localparam logic [2:0] STALL_CYCLES = 3'd5;
  localparam logic [2:0] TILES = 3'd6;

  logic request_c;
  logic core_echo_n_c;
  logic echo_pending;                      // core reset not yet seen back from hclk
  logic acknowledged;                      // acknowledge raised for the request now up
  logic answered;
  logic held;
  logic blocked;
  logic action;
  logic apply_write;
  logic [2:0] clear;
  logic [1:0] sticky_clear;
  logic count_enable;
  logic [1:0] sticky;
  logic [31:0] mac_ops;
  logic [31:0] stall_cycles;
  logic [31:0] tiles;
  logic [31:0] read_value;
  logic snapshot_clk;

  // SYNCHRONIZERS
  pim_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_c)
  );

  pim_sync u_fabric_reset_sync (
    .clk(clk),
    .d(hresetn),
    .q(fabric_reset_n_c)
  );

  pim_sync u_core_echo_sync (
    .clk(clk),
    .d(core_reset_n_h),
    .q(core_echo_n_c)
  );

  // HANDSHAKE
  // After rst_n the clk end stays blocked until the core reset has been seen on hclk and back,
  // because a request raised just before hclk saw the reset can reach clk after rst_n rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_pending <= 1'b1;
    end else if (!core_echo_n_c) begin
      echo_pending <= 1'b0;
    end
  end

  assign held = echo_pending || !core_echo_n_c || !fabric_reset_n_c;
  assign blocked = !rst_n || held;
  assign action = request_c && !answered && !blocked;

  always_ff @(posedge clk) begin
    acknowledge <= request_c && !blocked;
  end

  // A request is answered from the edge at which its acknowledge rises until request_c falls, even
  // where rst_n drops the acknowledge first. This flop takes no reset, so no skew on the rst_n net can
  // clear it at another edge than the acknowledge register, and request_c, which falls before any
  // later request can rise, clears it.
  always_ff @(posedge clk) begin
    acknowledged <= request_c && (acknowledge || acknowledged);
  end

  assign answered = acknowledge || acknowledged;

  // REGISTER WRITES
  assign apply_write = action && request_write;
  assign clear = (apply_write && request_index == COUNTER_CLEAR) ? request_data[2:0] : 3'b000;
  assign sticky_clear = (apply_write && request_index == STATUS) ? request_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (apply_write && request_index == CONTROL) begin
      count_enable <= request_data[0];
    end
  end

  // STICKY ERRORS
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | {unexpected_beat, illegal_cmd};
    end
  end

  // COUNTERS
  // A clear drops the increment of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear[0]) begin
      mac_ops <= '0;
    end else begin
      mac_ops <= mac_ops + 32'(mac_issued && count_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[1]) begin
      stall_cycles <= '0;
    end else begin
      stall_cycles <= stall_cycles + 32'(stall_cycle && count_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[2]) begin
      tiles <= '0;
    end else begin
      tiles <= tiles + 32'(tile_done && count_enable);
    end
  end

  // READ SNAPSHOT
  always_comb begin
    case (request_index)
      CONTROL: read_value = {31'd0, count_enable};
      STATUS: read_value = {21'd0, credits_free, load_owed, drain_active, run_expects, run_active, 2'b00, sticky};
      MAC_OPS: read_value = mac_ops;
      STALL_CYCLES: read_value = stall_cycles;
      TILES: read_value = tiles;
      default: read_value = '0;
    endcase
  end

  // The snapshot loads for a read at every edge at which its acknowledge may rise, rst_n aside, and
  // holds from the acknowledge until request_c falls. An asynchronous rst_n can reach the acknowledge
  // register, echo_pending and this gate at different edges: an acknowledge without its snapshot
  // would end the read with OKAY and the previous read's value, and a snapshot taken after a reset
  // dropped the acknowledge would end it with OKAY and a value from after the reset.
  pim_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(request_c && !answered && !held && !request_write),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= read_value;
  end

endmodule
