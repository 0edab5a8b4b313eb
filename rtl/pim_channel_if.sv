// North input registers for read data and commands, and the registered command ready flags.
module pim_channel_if (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,

  input  logic [4:0]   flags_next,                 // LOAD, RUN, ACT, DRAIN, other
  output logic         command_valid,
  output logic [24:0]  command,
  output logic         beat_valid,
  output logic [511:0] beat_data
);

  import pim_pkg::*;

  localparam int FLAG_LOAD = 0;
  localparam int FLAG_RUN = 1;
  localparam int FLAG_ACT = 2;
  localparam int FLAG_DRAIN = 3;
  localparam int FLAG_OTHER = 4;

  logic [4:0] flags;
  logic       selected_flag;
  logic       taken;

  // READY SELECT
  // This mux and the AND are the only logic between cmd_data and cmd_ready.
  always_comb begin
    case (cmd_data[3:0])
      CMD_LOAD: selected_flag = flags[FLAG_LOAD];
      CMD_RUN: selected_flag = flags[FLAG_RUN];
      CMD_ACT: selected_flag = flags[FLAG_ACT];
      CMD_DRAIN: selected_flag = flags[FLAG_DRAIN];
      default: selected_flag = flags[FLAG_OTHER];
    endcase
  end

  assign cmd_ready = selected_flag & rst_n;
  assign taken = cmd_valid & cmd_ready;

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || taken) begin
      flags <= '0;
    end else begin
      flags <= flags_next;
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      command <= cmd_data[24:0];
    end
  end

  // READ REGISTER S0
  always_ff @(posedge clk) begin
    beat_valid <= rd_valid & rst_n;
    beat_data <= rd_data;
  end

endmodule
