// Valongo-PIM top level: channel interface, sequencer, broadcast and drain buses, eight lanes and the register block.
module valongo_pim (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [511:0] wr_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import pim_pkg::*;

  localparam int STATIONS = LANES / 2;             // one column station per lane column

  // CHANNEL INTERFACE
  logic [4:0]   flags_next;
  logic         command_valid;
  logic [24:0]  command;
  logic         beat_valid;
  logic [511:0] beat_data;

  pim_channel_if u_channel_if (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .flags_next(flags_next),
    .command_valid(command_valid),
    .command(command),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // BEAT QUEUE
  logic       queue_push;
  logic [1:0] queue_kind;
  logic [7:0] queue_count;
  logic [7:0] queue_word;
  logic [3:0] queue_entries_next;
  logic       fifo_write;
  logic       fifo_kind;
  logic [7:0] fifo_word;
  logic       load_owed;
  logic       unexpected_beat;

  pim_beat_queue u_beat_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_kind(queue_kind),
    .push_count(queue_count),
    .push_word(queue_word),
    .beat_valid(beat_valid),
    .fifo_write(fifo_write),
    .fifo_kind(fifo_kind),
    .fifo_word(fifo_word),
    .entries_next(queue_entries_next),
    .load_owed(load_owed),
    .unexpected_beat(unexpected_beat)
  );

  // DISPATCH FIFO
  logic         head_valid;
  logic         head_kind;
  logic [7:0]   head_word;
  logic [511:0] head_data;
  logic         pop;

  pim_dispatch_fifo u_dispatch_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_kind(fifo_kind),
    .write_word(fifo_word),
    .write_data(beat_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_word(head_word),
    .head_data(head_data)
  );

  // SEQUENCER
  logic [1:0] issue_code;
  logic [3:0] issue_row;
  logic [3:0] issue_group;
  logic [5:0] issue_sample;
  logic       issue_first;
  logic       issue_half;
  logic       issue_part;
  logic       issue_valid;
  logic       issue_kind;
  logic       merge_credit_return;
  logic       mac_issued;
  logic       stall_cycle;
  logic       tile_done;
  logic       illegal_cmd;
  logic       run_active;
  logic       run_expects;
  logic       drain_active;
  logic [2:0] credits_free;

  pim_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .command_valid(command_valid),
    .command(command),
    .flags_next(flags_next),
    .queue_push(queue_push),
    .queue_kind(queue_kind),
    .queue_count(queue_count),
    .queue_word(queue_word),
    .queue_entries_next(queue_entries_next),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_word(head_word),
    .pop(pop),
    .op_code(issue_code),
    .op_row(issue_row),
    .op_group(issue_group),
    .op_sample(issue_sample),
    .op_first(issue_first),
    .op_half(issue_half),
    .op_part(issue_part),
    .bcast_valid(issue_valid),
    .bcast_kind(issue_kind),
    .merge_credit_return(merge_credit_return),
    .mac_issued(mac_issued),
    .stall_cycle(stall_cycle),
    .tile_done(tile_done),
    .illegal_cmd(illegal_cmd),
    .run_active(run_active),
    .run_expects(run_expects),
    .drain_active(drain_active),
    .credits_free(credits_free)
  );

  // ROOT STATION S1
  logic [1:0]   root_code;
  logic [3:0]   root_row;
  logic [3:0]   root_group;
  logic [5:0]   root_sample;
  logic         root_first;
  logic         root_half;
  logic         root_part;
  logic         root_valid;
  logic         root_kind;
  logic [511:0] root_data;

  pim_bcast_station u_root_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_code(issue_code),
    .in_row(issue_row),
    .in_group(issue_group),
    .in_sample(issue_sample),
    .in_first(issue_first),
    .in_half(issue_half),
    .in_part(issue_part),
    .in_valid(issue_valid),
    .in_kind(issue_kind),
    .in_data(head_data),
    .out_code(root_code),
    .out_row(root_row),
    .out_group(root_group),
    .out_sample(root_sample),
    .out_first(root_first),
    .out_half(root_half),
    .out_part(root_part),
    .out_valid(root_valid),
    .out_kind(root_kind),
    .out_data(root_data)
  );

  // COLUMN STATIONS S2 AND RESET PIPELINE
  logic [1:0]   column_code [STATIONS];
  logic [3:0]   column_row [STATIONS];
  logic [3:0]   column_group [STATIONS];
  logic [5:0]   column_sample [STATIONS];
  logic         column_first [STATIONS];
  logic         column_half [STATIONS];
  logic         column_part [STATIONS];
  logic         column_valid [STATIONS];
  logic         column_kind [STATIONS];
  logic [511:0] column_data [STATIONS];
  logic [STATIONS-1:0] lane_rst_n;

  pim_reset_pipe #(
    .COLUMNS(STATIONS)
  ) u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .lane_rst_n(lane_rst_n)
  );

  for (genvar c = 0; c < STATIONS; c++) begin : g_column
    pim_bcast_station u_station (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_code(root_code),
      .in_row(root_row),
      .in_group(root_group),
      .in_sample(root_sample),
      .in_first(root_first),
      .in_half(root_half),
      .in_part(root_part),
      .in_valid(root_valid),
      .in_kind(root_kind),
      .in_data(root_data),
      .out_code(column_code[c]),
      .out_row(column_row[c]),
      .out_group(column_group[c]),
      .out_sample(column_sample[c]),
      .out_first(column_first[c]),
      .out_half(column_half[c]),
      .out_part(column_part[c]),
      .out_valid(column_valid[c]),
      .out_kind(column_kind[c]),
      .out_data(column_data[c])
    );
  end

  // LANES
  // Lane k sits in column k mod 4, above the band for k < 4 and mirrored below it otherwise.
  logic         drain_valid [LANES];
  logic [127:0] drain_data [LANES];

  pim_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .lane_id(3'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .bcast_valid(column_valid[0]),
    .bcast_kind(column_kind[0]),
    .bcast_data(column_data[0]),
    .op_code(column_code[0]),
    .op_row(column_row[0]),
    .op_group(column_group[0]),
    .op_sample(column_sample[0]),
    .op_first(column_first[0]),
    .op_half(column_half[0]),
    .op_part(column_part[0]),
    .drain_valid(drain_valid[0]),
    .drain_data(drain_data[0])
  );

  pim_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .lane_id(3'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .bcast_valid(column_valid[1]),
    .bcast_kind(column_kind[1]),
    .bcast_data(column_data[1]),
    .op_code(column_code[1]),
    .op_row(column_row[1]),
    .op_group(column_group[1]),
    .op_sample(column_sample[1]),
    .op_first(column_first[1]),
    .op_half(column_half[1]),
    .op_part(column_part[1]),
    .drain_valid(drain_valid[1]),
    .drain_data(drain_data[1])
  );

  pim_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .lane_id(3'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .bcast_valid(column_valid[2]),
    .bcast_kind(column_kind[2]),
    .bcast_data(column_data[2]),
    .op_code(column_code[2]),
    .op_row(column_row[2]),
    .op_group(column_group[2]),
    .op_sample(column_sample[2]),
    .op_first(column_first[2]),
    .op_half(column_half[2]),
    .op_part(column_part[2]),
    .drain_valid(drain_valid[2]),
    .drain_data(drain_data[2])
  );

  pim_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .lane_id(3'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .bcast_valid(column_valid[3]),
    .bcast_kind(column_kind[3]),
    .bcast_data(column_data[3]),
    .op_code(column_code[3]),
    .op_row(column_row[3]),
    .op_group(column_group[3]),
    .op_sample(column_sample[3]),
    .op_first(column_first[3]),
    .op_half(column_half[3]),
    .op_part(column_part[3]),
    .drain_valid(drain_valid[3]),
    .drain_data(drain_data[3])
  );

  pim_lane u_lane4 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .lane_id(3'd4),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .bcast_valid(column_valid[0]),
    .bcast_kind(column_kind[0]),
    .bcast_data(column_data[0]),
    .op_code(column_code[0]),
    .op_row(column_row[0]),
    .op_group(column_group[0]),
    .op_sample(column_sample[0]),
    .op_first(column_first[0]),
    .op_half(column_half[0]),
    .op_part(column_part[0]),
    .drain_valid(drain_valid[4]),
    .drain_data(drain_data[4])
  );

  pim_lane u_lane5 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .lane_id(3'd5),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5]),
    .bcast_valid(column_valid[1]),
    .bcast_kind(column_kind[1]),
    .bcast_data(column_data[1]),
    .op_code(column_code[1]),
    .op_row(column_row[1]),
    .op_group(column_group[1]),
    .op_sample(column_sample[1]),
    .op_first(column_first[1]),
    .op_half(column_half[1]),
    .op_part(column_part[1]),
    .drain_valid(drain_valid[5]),
    .drain_data(drain_data[5])
  );

  pim_lane u_lane6 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .lane_id(3'd6),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out(scan_out[6]),
    .bcast_valid(column_valid[2]),
    .bcast_kind(column_kind[2]),
    .bcast_data(column_data[2]),
    .op_code(column_code[2]),
    .op_row(column_row[2]),
    .op_group(column_group[2]),
    .op_sample(column_sample[2]),
    .op_first(column_first[2]),
    .op_half(column_half[2]),
    .op_part(column_part[2]),
    .drain_valid(drain_valid[6]),
    .drain_data(drain_data[6])
  );

  pim_lane u_lane7 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .lane_id(3'd7),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out(scan_out[7]),
    .bcast_valid(column_valid[3]),
    .bcast_kind(column_kind[3]),
    .bcast_data(column_data[3]),
    .op_code(column_code[3]),
    .op_row(column_row[3]),
    .op_group(column_group[3]),
    .op_sample(column_sample[3]),
    .op_first(column_first[3]),
    .op_half(column_half[3]),
    .op_part(column_part[3]),
    .drain_valid(drain_valid[7]),
    .drain_data(drain_data[7])
  );

  assign scan_out[8] = 1'b0;

  // DRAIN STATIONS
  logic [STATIONS-1:0] station_valid;
  logic [511:0]        station_data;

  for (genvar c = 0; c < STATIONS; c++) begin : g_drain
    pim_drain_station u_drain_station (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .upper_valid(drain_valid[c]),
      .upper_data(drain_data[c]),
      .lower_valid(drain_valid[c + STATIONS]),
      .lower_data(drain_data[c + STATIONS]),
      .out_valid(station_valid[c]),
      .out_data(station_data[128*c +: 128])
    );
  end

  // MERGE FIFO AND WRITE SKID
  logic         merge_valid;
  logic         merge_ready;
  logic [511:0] merge_data;

  pim_merge_fifo u_merge_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .station_valid(station_valid),
    .station_data(station_data),
    .credit_return(merge_credit_return),
    .out_valid(merge_valid),
    .out_ready(merge_ready),
    .out_data(merge_data)
  );

  pim_wr_skid u_wr_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(merge_valid),
    .in_ready(merge_ready),
    .in_data(merge_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data)
  );

  // REGISTER BLOCK
  pim_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mac_issued(mac_issued),
    .stall_cycle(stall_cycle),
    .tile_done(tile_done),
    .illegal_cmd(illegal_cmd),
    .unexpected_beat(unexpected_beat),
    .run_active(run_active),
    .run_expects(run_expects),
    .drain_active(drain_active),
    .load_owed(load_owed),
    .credits_free(credits_free),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

endmodule
