// AHB-Lite register slave on hclk with the hclk end of the register request handshake.
module pim_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        rst_n,               // core reset, synchronized here
  output logic        core_reset_n_h,      // core reset as seen on hclk
  input  logic        fabric_reset_n_c,    // hresetn as seen on clk, returned here

  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic [2:0]  request_data,       // only CONTROL, STATUS and COUNTER_CLEAR bits are written
  input  logic        acknowledge,
  input  logic [31:0] snapshot
);

  import pim_pkg::*;

  localparam logic [31:0] ID_VALUE = {24'h50494D, 4'd1, 4'(COLUMNS)};

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    REQUEST,
    WAIT
  } state_t;

  state_t state;
  logic acknowledge_h;
  logic fabric_echo_n_h;
  logic echo_pending;                      // fabric reset not yet seen back from clk
  logic crossing_ready;
  logic transfer;
  logic legal;
  logic core_register;

  // SYNCHRONIZERS
  pim_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_h)
  );

  pim_sync u_core_reset_sync (
    .clk(hclk),
    .d(rst_n),
    .q(core_reset_n_h)
  );

  pim_sync u_fabric_echo_sync (
    .clk(hclk),
    .d(fabric_reset_n_c),
    .q(fabric_echo_n_h)
  );

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & htrans[1] & hresetn;
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:5] == '0) & (haddr[4:2] != 3'd7);
  assign core_register = haddr[4:2] != 3'd0;

  // CROSSING READY AFTER FABRIC RESET
  // A request dropped by hresetn may still be acknowledged late by the clk end. No new request is
  // raised until the clk end has seen this reset and its end, so a stale acknowledge can never
  // complete a later transfer.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      echo_pending <= 1'b1;
    end else if (!fabric_echo_n_h) begin
      echo_pending <= 1'b0;
    end
  end

  assign crossing_ready = !echo_pending && fabric_echo_n_h && !acknowledge_h;

  // TRANSFER CONTROL
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            if (!legal || (core_register && !core_reset_n_h)) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR;
            end else if (core_register) begin
              hreadyout <= 1'b0;
              state <= REQUEST;
            end else if (!hwrite) begin
              hrdata <= ID_VALUE;
            end
          end
        end

        ERROR: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end

        REQUEST: begin
          if (!core_reset_n_h) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (crossing_ready) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_reset_n_h) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end else if (acknowledge_h) begin
            request <= 1'b0;
            hreadyout <= 1'b1;
            if (!request_write) begin
              hrdata <= snapshot;
            end
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Loaded at the address phase of a core register transfer and not reset: hresetn drops the request
  // asynchronously, and the clk end may still act on it at up to two clk edges after that, so the
  // fields must keep the values that the request was raised with until the next transfer.
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer && legal && core_register && core_reset_n_h) begin
      request_index <= haddr[4:2];
      request_write <= hwrite;
    end
  end

  // WRITE DATA
  // Loaded in every data-phase cycle before the request rises and held while it is high, so the
  // clk end reads it as qualified data.
  always_ff @(posedge hclk) begin
    if (state == REQUEST) begin
      request_data <= hwdata[2:0];
    end
  end

endmodule
