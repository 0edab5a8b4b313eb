// Compute lane: gradient staging, MAC columns, accumulator tile and drain port.
module pim_lane
  import pim_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane_id,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         bcast_valid,
  input  logic         bcast_kind,
  input  logic [511:0] bcast_data,
  input  logic [1:0]   op_code,
  input  logic [3:0]   op_row,
  input  logic [3:0]   op_group,
  input  logic [5:0]   op_sample,
  input  logic         op_first,
  input  logic         op_half,
  input  logic         op_part,
  output logic         drain_valid,
  output logic [127:0] drain_data
);

  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  assign scan_out = 1'b0;

  // LANE NUMBER
  // lane_id is a strap that never changes, so it is registered once here to keep it off the
  // beat-select and drain-select paths.
  logic [2:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  // E0 OPERATION REGISTER
  logic                  mac_e0;
  logic                  drain_e0;
  logic                  first_e0;
  logic [1:0]            element_e0;   // dY element within the staging word
  logic [GROUP_BITS-1:0] group_e0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_e0 <= 1'b0;
      drain_e0 <= 1'b0;
    end else begin
      mac_e0 <= op_code == OP_MAC;
      drain_e0 <= op_code == OP_DRAIN && op_half == lane_number[2];
    end
  end

  always_ff @(posedge clk) begin
    first_e0 <= op_first;
    element_e0 <= op_row[1:0];
    group_e0 <= op_group[GROUP_BITS-1:0];
  end

  // E0 MACRO PIN REGISTERS
  // A staging write needs the LOAD code together with a valid gradient beat (bcast_valid with
  // bcast_kind low), which the sequencer always sends with it. The first clk edge after rst_n
  // falls asynchronously can reset either op_code bit of the station alone and turn a DRAIN into
  // a LOAD, but a DRAIN never carries a beat, so no staging word is written then.
  logic                     load_e0;
  logic                     staging_enable;
  logic                     staging_write;
  logic [STAGING_ADDR_BITS-1:0] staging_address;
  logic [63:0]              staging_write_data;
  logic                     acc_read_enable;
  logic [ACC_ADDR_BITS-1:0] acc_address_e0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_enable <= 1'b0;
      staging_write <= 1'b0;
      acc_read_enable <= 1'b0;
    end else begin
      staging_enable <= op_code == OP_MAC || load_e0;
      staging_write <= load_e0;
      acc_read_enable <= op_code == OP_MAC || (op_code == OP_DRAIN && op_half == lane_number[2]);
    end
  end

  assign load_e0 = op_code == OP_LOAD && bcast_valid && !bcast_kind;

  always_ff @(posedge clk) begin
    staging_address <= {op_sample, op_row[3:2]};
    acc_address_e0 <= ACC_ADDR_BITS'(op_row * GROUPS + op_group[GROUP_BITS-1:0]);
  end

  // The write data register and the operand register load only for their
  // own beats, so both sit behind clock gates.
  logic staging_data_clk;

  pim_clock_gate u_staging_data_gate (
    .clk(clk),
    .enable(op_code == OP_LOAD),
    .test_enable(scan_en),
    .gated_clk(staging_data_clk)
  );

  always_ff @(posedge staging_data_clk) begin
    staging_write_data <= bcast_data[64 * lane_number +: 64];
  end

  // E0 OPERAND REGISTER
  logic         operand_clk;
  logic [511:0] operand;

  pim_clock_gate u_operand_gate (
    .clk(clk),
    .enable(bcast_valid && bcast_kind),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= bcast_data;
  end

  // STAGING MEMORY
  logic [63:0] staging_read_data;

  pim_staging_ram u_staging (
    .clk(clk),
    .enable(staging_enable),
    .write(staging_write),
    .address(staging_address),
    .write_data(staging_write_data),
    .read_data(staging_read_data)
  );

  // E1 OPERAND SELECT
  logic [COLUMNS-1:0][15:0] operand_e1;
  logic [COLUMNS-1:0]       slot_e1;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_select
    logic [GROUPS-1:0][15:0] candidates;

    for (genvar g = 0; g < GROUPS; g++) begin : g_candidate
      if (COLUMNS * g + c < SEGMENT) begin : g_element
        assign candidates[g] = operand[16 * (COLUMNS * g + c) +: 16];
      end else begin : g_empty
        assign candidates[g] = 16'd0;
      end
    end

    always_ff @(posedge clk) begin
      operand_e1[c] <= candidates[group_e0];
      slot_e1[c] <= COLUMNS * group_e0 + c < SEGMENT;
    end
  end

  // E1 PIPELINE
  logic                     mac_e1;
  logic                     drain_e1;
  logic                     first_e1;
  logic [1:0]               element_e1;
  logic [ACC_ADDR_BITS-1:0] acc_address_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_e1 <= 1'b0;
      drain_e1 <= 1'b0;
    end else begin
      mac_e1 <= mac_e0;
      drain_e1 <= drain_e0;
    end
  end

  always_ff @(posedge clk) begin
    first_e1 <= first_e0;
    element_e1 <= element_e0;
    acc_address_e1 <= acc_address_e0;
  end

  // ACCUMULATOR MEMORIES
  logic [ACC_MACROS-1:0][63:0] acc_read_data;
  logic [ACC_MACROS-1:0][63:0] acc_write_data;
  logic                        acc_write_enable;
  logic [ACC_ADDR_BITS-1:0]    acc_write_address;

  for (genvar m = 0; m < ACC_MACROS; m++) begin : g_acc
    pim_acc_ram u_acc (
      .clk(clk),
      .read_enable(acc_read_enable),
      .read_address(acc_address_e0),
      .read_data(acc_read_data[m]),
      .write_enable(acc_write_enable),
      .write_address(acc_write_address),
      .write_data(acc_write_data[m])
    );
  end

  // E2 READ DATA
  logic [15:0]                gradient_e2;
  logic [COLUMNS-1:0][15:0]   operand_e2;
  logic [COLUMNS-1:0]         slot_e2;
  logic [ACC_MACROS-1:0][63:0] acc_e2;
  logic                       mac_e2;
  logic                       first_e2;
  logic [ACC_ADDR_BITS-1:0]   acc_address_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_e2 <= 1'b0;
    end else begin
      mac_e2 <= mac_e1;
    end
  end

  always_ff @(posedge clk) begin
    gradient_e2 <= staging_read_data[16 * element_e1 +: 16];
    operand_e2 <= operand_e1;
    slot_e2 <= slot_e1;
    acc_e2 <= acc_read_data;
    first_e2 <= first_e1;
    acc_address_e2 <= acc_address_e1;
  end

  // MAC COLUMNS
  logic [COLUMNS-1:0][31:0] column_sum;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    pim_mac_column u_column (
      .clk(clk),
      .first(first_e2),
      .slot_valid(slot_e2[c]),
      .gradient(gradient_e2),
      .operand(operand_e2[c]),
      .accumulator(acc_e2[c / 2][32 * (c % 2) +: 32]),
      .sum(column_sum[c])
    );
  end

  assign acc_write_data = column_sum;

  // WRITE-BACK PIPELINE
  // The column sums are registered at E7 and written at E8, one edge ahead
  // of the read by the next operation on the same word.
  logic [7:3]                    mac_stage;
  logic [7:3][ACC_ADDR_BITS-1:0] address_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_stage <= '0;
    end else begin
      mac_stage <= {mac_stage[6:3], mac_e2};
    end
  end

  always_ff @(posedge clk) begin
    address_stage <= {address_stage[6:3], acc_address_e2};
  end

  assign acc_write_enable = mac_stage[7];
  assign acc_write_address = address_stage[7];

  // DRAIN REGISTER
  logic [PARTS*4-1:0][31:0] drain_values;
  logic [127:0]             drain_next;
  logic                     drain_clk;

  for (genvar v = 0; v < PARTS * 4; v++) begin : g_drain_value
    if (v < COLUMNS) begin : g_column_value
      assign drain_values[v] = acc_read_data[v / 2][32 * (v % 2) +: 32];
    end else begin : g_zero_value
      assign drain_values[v] = 32'd0;
    end
  end

  if (PARTS > 1) begin : g_drain_part
    logic part_e0;
    logic part_e1;

    always_ff @(posedge clk) begin
      part_e0 <= op_part;
      part_e1 <= part_e0;
    end

    // PARTS is at most 2. A plain select, because an indexed part select of this packed array stops Icarus.
    assign drain_next = part_e1 ? drain_values[7:4] : drain_values[3:0];
  end else begin : g_drain_single
    assign drain_next = drain_values;
  end

  pim_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_e1),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_e1;
    end
  end

endmodule
