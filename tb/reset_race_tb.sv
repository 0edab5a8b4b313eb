// Reset races between bits of one register or flops of one reset net, with picosecond skew.
`timescale 1ns/100fs

module reset_race_fabric_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.222;
  localparam real HOLD = 0.1;                     // input change after a clock edge
  localparam int PHASE_STEP_PS = 5;
  localparam int PHASES = 445;
  localparam real FIELD_SKEW = 0.050;
  localparam real RESET_DELAY = 0.300;            // hresetn fall after the edge that raises request
  localparam int CORE_RESET_CLK = 12;
  localparam int FABRIC_RESET_HCLK = 6;
  localparam int SETTLE_HCLK = 12;
  localparam int REQUEST_WAIT_HCLK = 16;
  localparam int MAC_PULSES = 3;
  localparam int STALL_PULSES = 5;
  localparam int TILE_PULSES = 7;
  localparam logic [11:0] COUNTER_CLEAR_ADDRESS = 12'h00c;
  localparam logic [31:0] CLEAR_DATA = 32'h6;      // STALL_CYCLES and TILES

  localparam int APPLIED = 0;
  localparam int NOT_APPLIED = 1;
  localparam int WRONG = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic mac_issued = 1'b0;
  logic stall_cycle = 1'b0;
  logic tile_done = 1'b0;
  logic illegal_cmd = 1'b0;
  logic unexpected_beat = 1'b0;

  logic        request;
  logic [2:0]  request_index;
  logic        request_write;
  logic [2:0]  request_data;
  logic        acknowledge;
  logic [31:0] snapshot;
  logic        core_reset_n_h;
  logic        fabric_reset_n_c;

  // REQUEST FIELD SKEW
  // Bits set in late_mask reach the status block FIELD_SKEW after the slave drives them.
  logic [3:0] fields;                             // {request_write, request_index}
  logic [3:0] fields_late;
  logic [3:0] fields_seen;
  logic [3:0] late_mask = 4'b0000;

  assign fields = {request_write, request_index};

  always @(fields) begin
    fields_late <= #(FIELD_SKEW) fields;
  end

  assign fields_seen = (fields & ~late_mask) | (fields_late & late_mask);

  // UNITS
  pim_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .rst_n(rst_n),
    .core_reset_n_h(core_reset_n_h),
    .fabric_reset_n_c(fabric_reset_n_c),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .snapshot(snapshot)
  );

  pim_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mac_issued(mac_issued),
    .stall_cycle(stall_cycle),
    .tile_done(tile_done),
    .illegal_cmd(illegal_cmd),
    .unexpected_beat(unexpected_beat),
    .run_active(1'b0),
    .run_expects(1'b0),
    .drain_active(1'b0),
    .load_owed(1'b0),
    .credits_free(3'd4),
    .hresetn(hresetn),
    .fabric_reset_n_c(fabric_reset_n_c),
    .core_reset_n_h(core_reset_n_h),
    .request(request),
    .request_index(fields_seen[2:0]),
    .request_write(fields_seen[3]),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .snapshot(snapshot)
  );

  // CLOCKS
  // Both clocks stop between trials and restart with clk rising phase after hclk.
  event clocks_start;
  logic clocks_on = 1'b0;
  real phase = 0.0;

  always begin
    @(clocks_start);
    while (clocks_on) begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  always begin
    @(clocks_start);
    #(phase + HCLK_PERIOD / 2 - CLK_PERIOD / 2);
    while (clocks_on) begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  // ONE TRIAL
  task automatic run_trial(input string name, input int step, output int outcome);
    logic request_raised;
    logic count_enable;
    logic [1:0] sticky;
    logic [31:0] mac_ops;
    logic [31:0] stall_cycles;
    logic [31:0] tiles;
    logic untouched;

    rst_n = 1'b0;
    hresetn = 1'b0;
    phase = step * PHASE_STEP_PS / 1000.0;
    clocks_on = 1'b1;
    -> clocks_start;

    // RESETS
    fork
      begin
        repeat (CORE_RESET_CLK) @(posedge clk);
        #(HOLD) rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_HCLK) @(posedge hclk);
        #(HOLD) hresetn = 1'b1;
      end
    join
    repeat (SETTLE_HCLK) @(posedge hclk);

    // STICKY BITS AND COUNTERS
    for (int cycle = 0; cycle < TILE_PULSES; cycle++) begin
      @(posedge clk);
      #(HOLD);
      illegal_cmd = cycle == 0;
      unexpected_beat = cycle == 0;
      mac_issued = cycle < MAC_PULSES;
      stall_cycle = cycle < STALL_PULSES;
      tile_done = 1'b1;
    end
    @(posedge clk);
    #(HOLD);
    illegal_cmd = 1'b0;
    unexpected_beat = 1'b0;
    mac_issued = 1'b0;
    stall_cycle = 1'b0;
    tile_done = 1'b0;

    // COUNTER_CLEAR WRITE
    @(posedge hclk);
    #(HOLD);
    hsel = 1'b1;
    haddr = COUNTER_CLEAR_ADDRESS;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;

    @(posedge hclk);
    #(HOLD);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = CLEAR_DATA;

    // FABRIC RESET AFTER THE REQUEST
    request_raised = 1'b0;
    for (int cycle = 0; cycle < REQUEST_WAIT_HCLK && !request_raised; cycle++) begin
      @(posedge hclk);
      #(RESET_DELAY);
      request_raised = request;
    end
    hresetn = 1'b0;

    repeat (FABRIC_RESET_HCLK) @(posedge hclk);
    #(HOLD) hresetn = 1'b1;
    repeat (SETTLE_HCLK) @(posedge hclk);

    // CHECK
    count_enable = u_status.count_enable;
    sticky = u_status.sticky;
    mac_ops = u_status.mac_ops;
    stall_cycles = u_status.stall_cycles;
    tiles = u_status.tiles;
    untouched = count_enable === 1'b1 && sticky === 2'b11 && mac_ops === MAC_PULSES;

    if (request_raised && untouched && stall_cycles === STALL_PULSES && tiles === TILE_PULSES) begin
      outcome = NOT_APPLIED;
    end else if (request_raised && untouched && stall_cycles === 0 && tiles === 0) begin
      outcome = APPLIED;
    end else begin
      outcome = WRONG;
      $display("WRONG %s, phase %0d ps: request %0s, count_enable %b, sticky %b, mac_ops %0d, stall_cycles %0d, tiles %0d",
               name, step * PHASE_STEP_PS, request_raised ? "raised" : "never raised", count_enable, sticky, mac_ops, stall_cycles, tiles);
    end

    clocks_on = 1'b0;
    #5;
  endtask

  // SWEEP
  // Each field bit is skewed both ways, 50 ps late alone or on time with the other three 50 ps
  // late. One late bit alone cannot turn the write into another one, because the clk end writes
  // only while request_write still holds its 1.
  function automatic string field_name(input int field);
    case (field)
      0: return "request_index[0]";
      1: return "request_index[1]";
      2: return "request_index[2]";
      default: return "request_write";
    endcase
  endfunction

  int wrong_total = 0;

  initial begin
    for (int field = 0; field < 4; field++) begin
      for (int early = 0; early < 2; early++) begin
        string name;
        int count [3];
        int outcome;

        name = {field_name(field), early ? " 50 ps early" : " 50 ps late"};
        late_mask = early ? ~(4'b0001 << field) : 4'b0001 << field;
        foreach (count[i])
          count[i] = 0;
        for (int step = 0; step < PHASES; step++) begin
          run_trial(name, step, outcome);
          count[outcome]++;
        end
        wrong_total += count[WRONG];
        $display("%s: %0d phases, %0d applied, %0d not applied, %0d wrong",
                 name, PHASES, count[APPLIED], count[NOT_APPLIED], count[WRONG]);
      end
    end

    if (wrong_total == 0)
      $display("FABRIC RESET RACE PASS: COUNTER_CLEAR applied whole or not at all in %0d trials", 8 * PHASES);
    else
      $display("FABRIC RESET RACE FAIL: %0d of %0d trials changed other registers or part of the clear", wrong_total, 8 * PHASES);
    $finish;
  end

  initial begin
    #2ms;
    $display("FABRIC RESET RACE FAIL: time-out");
    $finish;
  end

endmodule

module reset_race_core_tb;

  import pim_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real HOLD = 0.1;
  localparam int RESET_SKEW_PS = 20;              // second station's reset after the first's
  localparam int RESET_CYCLES = 12;
  localparam int WORDS = 256;
  localparam int ACC_WORDS = 2 ** ACC_ADDR_BITS;
  localparam int DRAIN_BEFORE_RESET = 10;
  localparam int IDLE_CYCLES = 8;
  localparam logic [15:0] ACT_ELEMENT = 16'hbad0;
  // The raced DRAIN uses row 7, so a MAC made from it reads element 3 of word 13 (16'h5eed).
  // Elements 0 and 2 hold the word number, a subnormal that the multiplier flushes to zero,
  // and a MAC with a zero product would write its accumulator word back unchanged.
  localparam logic [3:0] RACE_ROW = 4'd7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_late;

  always #(CLK_PERIOD / 2) clk = !clk;

  always @(rst_n) begin
    rst_n_late <= #(RESET_SKEW_PS / 1000.0) rst_n;
  end

  // STATION INPUTS
  logic [1:0]   in_code = OP_NOP;
  logic [3:0]   in_row = '0;
  logic [3:0]   in_group = '0;
  logic [5:0]   in_sample = '0;
  logic         in_first = 1'b0;
  logic         in_half = 1'b0;
  logic         in_part = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_kind = 1'b0;
  logic [511:0] in_data = '0;

  // LAST STATION, TWO COPIES
  logic [1:0]   early_code;
  logic [3:0]   early_row;
  logic [3:0]   early_group;
  logic [5:0]   early_sample;
  logic         early_first;
  logic         early_half;
  logic         early_part;
  logic         early_valid;
  logic         early_kind;
  logic [511:0] early_data;
  logic [1:0]   late_code;
  logic [3:0]   late_row;
  logic [3:0]   late_group;
  logic [5:0]   late_sample;
  logic         late_first;
  logic         late_half;
  logic         late_part;
  logic         late_valid;
  logic         late_kind;
  logic [511:0] late_data;

  pim_bcast_station u_station_early (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_code(in_code),
    .in_row(in_row),
    .in_group(in_group),
    .in_sample(in_sample),
    .in_first(in_first),
    .in_half(in_half),
    .in_part(in_part),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .out_code(early_code),
    .out_row(early_row),
    .out_group(early_group),
    .out_sample(early_sample),
    .out_first(early_first),
    .out_half(early_half),
    .out_part(early_part),
    .out_valid(early_valid),
    .out_kind(early_kind),
    .out_data(early_data)
  );

  pim_bcast_station u_station_late (
    .clk(clk),
    .rst_n(rst_n_late),
    .scan_en(1'b0),
    .in_code(in_code),
    .in_row(in_row),
    .in_group(in_group),
    .in_sample(in_sample),
    .in_first(in_first),
    .in_half(in_half),
    .in_part(in_part),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .out_code(late_code),
    .out_row(late_row),
    .out_group(late_group),
    .out_sample(late_sample),
    .out_first(late_first),
    .out_half(late_half),
    .out_part(late_part),
    .out_valid(late_valid),
    .out_kind(late_kind),
    .out_data(late_data)
  );

  // LANE
  // One op_code bit comes from the late copy, every other field from the early one.
  int late_bit = 0;
  logic [1:0] lane_code;
  logic [0:0] lane_rst_n;
  logic scan_out;
  logic drain_valid;
  logic [127:0] drain_data;

  assign lane_code[0] = late_bit == 0 ? late_code[0] : early_code[0];
  assign lane_code[1] = late_bit == 1 ? late_code[1] : early_code[1];

  pim_reset_pipe #(
    .COLUMNS(1)
  ) u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .lane_rst_n(lane_rst_n)
  );

  pim_lane u_lane (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .lane_id(3'd0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .bcast_valid(early_valid),
    .bcast_kind(early_kind),
    .bcast_data(early_data),
    .op_code(lane_code),
    .op_row(early_row),
    .op_group(early_group),
    .op_sample(early_sample),
    .op_first(early_first),
    .op_half(early_half),
    .op_part(early_part),
    .drain_valid(drain_valid),
    .drain_data(drain_data)
  );

  // STAGING CONTENT
  // Word 13 is 64'h5eed000d600d000d.
  function automatic logic [63:0] word_value(input int word);
    return {16'h5eed, 16'(word), 16'h600d, 16'(word)};
  endfunction

  // ACCUMULATOR CONTENT
  // Normal FP32 values near 1.0, far below any product with the ACT element, so a spurious
  // MAC always changes the word. Macro 1, word 42 is 64'h3f815401_3f815400.
  function automatic logic [63:0] acc_value(input int macro, input int word);
    return {1'b0, 8'd127, 7'(macro), 7'(word), 9'd1, 1'b0, 8'd127, 7'(macro), 7'(word), 9'd0};
  endfunction

  // The macro instances sit in a generate loop, so they are reached with constant indices here.
  wire  [63:0] acc_word [ACC_MACROS][ACC_WORDS];
  logic [63:0] acc_before [ACC_MACROS][ACC_WORDS];
  event        acc_preload;

  for (genvar m = 0; m < ACC_MACROS; m++) begin : g_acc_access
    for (genvar a = 0; a < ACC_WORDS; a++) begin : g_word
      assign acc_word[m][a] = u_lane.g_acc[m].u_acc.u_macro.memory[a];
    end

    always @(acc_preload) begin
      for (int word = 0; word < ACC_WORDS; word++)
        u_lane.g_acc[m].u_acc.u_macro.memory[word] = acc_value(m, word);
    end
  end

  task automatic next_cycle;
    @(posedge clk);
    #(HOLD);
  endtask

  task automatic drive_nop;
    in_code = OP_NOP;
    in_valid = 1'b0;
    in_kind = 1'b0;
  endtask

  // ONE TRIAL
  task automatic run_trial(input int offset_ps, output logic pass);
    logic [1:0] expected_code;
    logic [1:0] code_after;
    int changed;
    int acc_changed;
    int acc_missed;
    string staging_result;
    string acc_result;

    // RESET
    next_cycle;
    drive_nop;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle;
    rst_n = 1'b1;
    repeat (4) next_cycle;

    // LOAD EVERY STAGING WORD
    for (int word = 0; word < WORDS; word++) begin
      in_code = OP_LOAD;
      in_valid = 1'b1;
      in_kind = 1'b0;
      in_sample = 6'(word >> 2);
      in_row = 4'((word & 3) << 2);
      in_data = {8{~word_value(word)}};
      in_data[63:0] = word_value(word);
      next_cycle;
    end

    // ACT BEAT LEFT IN THE STATION
    in_code = OP_NOP;
    in_kind = 1'b1;
    in_data = {32{ACT_ELEMENT}};
    next_cycle;
    drive_nop;
    repeat (2) next_cycle;

    // PRELOAD ACCUMULATORS
    -> acc_preload;
    next_cycle;
    acc_missed = 0;
    for (int macro = 0; macro < ACC_MACROS; macro++) begin
      for (int word = 0; word < ACC_WORDS; word++) begin
        acc_before[macro][word] = acc_word[macro][word];
        if (acc_word[macro][word] !== acc_value(macro, word))
          acc_missed++;
      end
    end

    // DRAIN STREAM OVER WORD 13
    in_code = OP_DRAIN;
    in_sample = 6'd3;
    for (int cycle = 0; cycle < DRAIN_BEFORE_RESET; cycle++) begin
      in_row = 4'(4 + cycle % 4);
      next_cycle;
    end
    in_row = RACE_ROW;

    // ASYNCHRONOUS CORE RESET
    // rst_n falls offset_ps before the edge that captures the last DRAIN, and the sequencer
    // sends NOP from that edge on.
    #(CLK_PERIOD - HOLD - offset_ps / 1000.0);
    rst_n = 1'b0;
    next_cycle;
    drive_nop;
    code_after = lane_code;
    repeat (RESET_CYCLES - 1) next_cycle;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) next_cycle;

    // CHECK
    // An offset below the skew must show the mixed code at the lane, or the race was not modelled.
    expected_code = offset_ps < RESET_SKEW_PS ? 2'b01 << late_bit : OP_NOP;
    changed = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (u_lane.u_staging.u_macro.memory[word] !== word_value(word))
        changed++;
    end

    acc_changed = 0;
    for (int macro = 0; macro < ACC_MACROS; macro++) begin
      for (int word = 0; word < ACC_WORDS; word++) begin
        if (acc_word[macro][word] !== acc_before[macro][word])
          acc_changed++;
      end
    end

    staging_result = "staging unchanged";
    if (changed != 0)
      staging_result = $sformatf("%0d staging words changed", changed);
    acc_result = "accumulators unchanged";
    if (acc_missed != 0)
      acc_result = $sformatf("%0d accumulator words missed the preload", acc_missed);
    else if (acc_changed != 0)
      acc_result = $sformatf("%0d accumulator words changed", acc_changed);
    pass = changed == 0 && acc_missed == 0 && acc_changed == 0 && code_after === expected_code;
    if (code_after !== expected_code)
      $display("op_code[%0d] late, rst_n %0d ps before the edge: FAIL, lane op_code %b after the edge, expected %b, %s, %s",
               late_bit, offset_ps, code_after, expected_code, staging_result, acc_result);
    else
      $display("op_code[%0d] late, rst_n %0d ps before the edge: %s, lane op_code %b, %s, %s",
               late_bit, offset_ps, pass ? "pass" : "FAIL", code_after, staging_result, acc_result);

    for (int word = 0; word < WORDS; word++) begin
      if (u_lane.u_staging.u_macro.memory[word] !== word_value(word))
        $display("  staging word %0d is %h, loaded %h", word, u_lane.u_staging.u_macro.memory[word], word_value(word));
    end
    for (int macro = 0; macro < ACC_MACROS; macro++) begin
      for (int word = 0; word < ACC_WORDS; word++) begin
        if (acc_word[macro][word] !== acc_before[macro][word])
          $display("  accumulator macro %0d word %0d was %h, is %h", macro, word, acc_before[macro][word], acc_word[macro][word]);
      end
    end
  endtask

  // OFFSETS
  localparam int OFFSETS = 7;

  function automatic int offset_ps(input int index);
    case (index)
      0: return 5;
      1: return 10;
      2: return 15;
      3: return 19;
      4: return 21;
      5: return 30;
      default: return 100;
    endcase
  endfunction

  int failed = 0;

  initial begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      late_bit = bit_index;
      for (int i = 0; i < OFFSETS; i++) begin
        logic pass;

        run_trial(offset_ps(i), pass);
        if (!pass)
          failed++;
      end
    end

    if (failed == 0)
      $display("CORE RESET RACE PASS: staging and accumulators kept in %0d trials", 2 * OFFSETS);
    else
      $display("CORE RESET RACE FAIL: %0d of %0d trials", failed, 2 * OFFSETS);
    $finish;
  end

  initial begin
    #1ms;
    $display("CORE RESET RACE FAIL: time-out");
    $finish;
  end

endmodule

module reset_race_read_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.222;
  localparam real HOLD = 0.1;
  localparam int RESET_SKEW_PS = 20;              // late copy's rst_n after the early copy's
  localparam int PHASE_STEP_PS = 50;
  localparam int PHASES = 45;
  localparam int OFFSET_STEP_PS = 3;
  localparam int OFFSETS = 14;                    // 1 to 40 ps
  localparam int ACKNOWLEDGE_WIRES = 2;
  localparam int RESET_WIRES = 6;
  localparam int CORE_RESET_CLK = 12;
  localparam int FABRIC_RESET_HCLK = 6;
  localparam int SETTLE_HCLK = 12;
  localparam int MAC_PULSES = 3;
  localparam int TILE_PULSES = 7;
  localparam logic [11:0] MAC_OPS_ADDRESS = 12'h010;
  localparam logic [11:0] TILES_ADDRESS = 12'h018;
  localparam int TRIALS = 2 * ACKNOWLEDGE_WIRES * RESET_WIRES * PHASES * OFFSETS;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int WRONG = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic mac_issued = 1'b0;
  logic tile_done = 1'b0;

  logic        request;
  logic [2:0]  request_index;
  logic        request_write;
  logic [2:0]  request_data;
  logic        acknowledge;
  logic [31:0] snapshot;
  logic        core_reset_n_h;
  logic        fabric_reset_n_c;

  // RESET SKEW
  // The clk end is built twice and the copies differ only in when rst_n reaches them. The slave
  // takes the acknowledge from one copy and the snapshot from the other, as if the reset net
  // reached the acknowledge register and the snapshot clock gate RESET_SKEW_PS apart.
  logic acknowledge_late = 1'b0;
  logic rst_n_late = 1'b0;
  logic acknowledge_rst_n;
  logic snapshot_rst_n;

  always @(rst_n) begin
    rst_n_late <= #(RESET_SKEW_PS / 1000.0) rst_n;
  end

  assign acknowledge_rst_n = acknowledge_late ? rst_n_late : rst_n;
  assign snapshot_rst_n = acknowledge_late ? rst_n : rst_n_late;

  // WIRES TO THE SLAVE
  // At the nominal clocks the request leaves on an hclk edge, so the acknowledge rises at least one
  // clk period before the next hclk edge. A reset at that clk edge drops the acknowledge one period
  // later, so hclk can catch it only through a longer acknowledge wire, and only before the reset
  // through a longer rst_n wire still. Both wires are swept within the crossing bounds of the
  // constraints, 1,111 ps for the acknowledge and 2,222 ps for rst_n.
  real  acknowledge_wire = 0.0;
  real  reset_wire = 0.0;
  logic acknowledge_slave = 1'b0;
  logic slave_rst_n = 1'b0;

  always @(acknowledge) begin
    acknowledge_slave <= #(acknowledge_wire) acknowledge;
  end

  always @(rst_n) begin
    slave_rst_n <= #(reset_wire) rst_n;
  end

  // UNITS
  pim_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .rst_n(slave_rst_n),
    .core_reset_n_h(core_reset_n_h),
    .fabric_reset_n_c(fabric_reset_n_c),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge_slave),
    .snapshot(snapshot)
  );

  pim_status u_status_acknowledge (
    .clk(clk),
    .rst_n(acknowledge_rst_n),
    .scan_en(1'b0),
    .mac_issued(mac_issued),
    .stall_cycle(1'b0),
    .tile_done(tile_done),
    .illegal_cmd(1'b0),
    .unexpected_beat(1'b0),
    .run_active(1'b0),
    .run_expects(1'b0),
    .drain_active(1'b0),
    .load_owed(1'b0),
    .credits_free(3'd4),
    .hresetn(hresetn),
    .fabric_reset_n_c(fabric_reset_n_c),
    .core_reset_n_h(core_reset_n_h),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .snapshot()
  );

  pim_status u_status_snapshot (
    .clk(clk),
    .rst_n(snapshot_rst_n),
    .scan_en(1'b0),
    .mac_issued(mac_issued),
    .stall_cycle(1'b0),
    .tile_done(tile_done),
    .illegal_cmd(1'b0),
    .unexpected_beat(1'b0),
    .run_active(1'b0),
    .run_expects(1'b0),
    .drain_active(1'b0),
    .load_owed(1'b0),
    .credits_free(3'd4),
    .hresetn(hresetn),
    .fabric_reset_n_c(),
    .core_reset_n_h(core_reset_n_h),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(),
    .snapshot(snapshot)
  );

  // CLOCKS
  // Both clocks stop between trials and restart with clk rising phase after hclk.
  event clocks_start;
  logic clocks_on = 1'b0;
  real phase = 0.0;

  always begin
    @(clocks_start);
    while (clocks_on) begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  always begin
    @(clocks_start);
    #(phase + HCLK_PERIOD / 2 - CLK_PERIOD / 2);
    while (clocks_on) begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  // AHB READ
  // Outputs change only at rising hclk edges, so the response is sampled at the falling edge
  // before the edge that completes the transfer.
  task automatic read_register(input logic [11:0] address, output logic error, output logic [31:0] data);
    @(posedge hclk);
    #(HOLD);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;

    @(posedge hclk);
    #(HOLD);
    hsel = 1'b0;
    htrans = 2'b00;

    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    error = hresp;
    data = hrdata;
    @(posedge hclk);
  endtask

  // ONE TRIAL
  task automatic run_trial(input string name, input int phase_ps, input int offset_ps, output int outcome);
    logic tiles_error;
    logic [31:0] tiles_value;
    logic error;
    logic [31:0] value;
    logic acknowledge_edge;
    logic acknowledge_expected;
    string trial;
    string tiles_response;
    string response;

    rst_n = 1'b0;
    hresetn = 1'b0;
    phase = phase_ps / 1000.0;
    clocks_on = 1'b1;
    -> clocks_start;

    // RESETS
    fork
      begin
        repeat (CORE_RESET_CLK) @(posedge clk);
        #(HOLD) rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_HCLK) @(posedge hclk);
        #(HOLD) hresetn = 1'b1;
      end
    join
    repeat (SETTLE_HCLK) @(posedge hclk);

    // COUNTERS
    for (int cycle = 0; cycle < TILE_PULSES; cycle++) begin
      @(posedge clk);
      #(HOLD);
      mac_issued = cycle < MAC_PULSES;
      tile_done = 1'b1;
    end
    @(posedge clk);
    #(HOLD);
    mac_issued = 1'b0;
    tile_done = 1'b0;

    // TILES READ
    read_register(TILES_ADDRESS, tiles_error, tiles_value);

    // MAC_OPS READ AND CORE RESET
    // Without a reset the acknowledge rises at the clk edge after request_c rises. rst_n falls
    // offset_ps before that edge and stays low for CORE_RESET_CLK clk edges.
    fork
      read_register(MAC_OPS_ADDRESS, error, value);
      begin
        @(posedge u_status_acknowledge.request_c);
        #(CLK_PERIOD - offset_ps / 1000.0);
        rst_n = 1'b0;
        @(posedge clk);
        #(HOLD);
        acknowledge_edge = acknowledge;
        repeat (CORE_RESET_CLK - 1) @(posedge clk);
        #(HOLD) rst_n = 1'b1;
      end
    join
    repeat (SETTLE_HCLK) @(posedge hclk);

    // CHECK
    // The acknowledge must rise at the edge exactly when its copy still sees rst_n high there,
    // or the edge was missed and the trial says nothing about the race.
    acknowledge_expected = acknowledge_late && offset_ps < RESET_SKEW_PS;
    trial = $sformatf("%s, acknowledge wire %0d ps, rst_n wire %0d ps, phase %0d ps, rst_n %0d ps before the edge",
                      name, int'(acknowledge_wire * 1000.0), int'(reset_wire * 1000.0), phase_ps, offset_ps);
    tiles_response = tiles_error === 1'b0 ? "OKAY" : "ERROR";
    response = error === 1'b0 ? "OKAY" : "ERROR";
    if (tiles_error !== 1'b0 || tiles_value !== TILE_PULSES) begin
      outcome = WRONG;
      $display("WRONG %s: TILES read before the reset ended with %s and %0d", trial, tiles_response, tiles_value);
    end else if (acknowledge_edge !== acknowledge_expected) begin
      outcome = WRONG;
      $display("WRONG %s: acknowledge %b after the edge, expected %b", trial, acknowledge_edge, acknowledge_expected);
    end else if (error === 1'b1) begin
      outcome = ERROR;
    end else if (error === 1'b0 && value === MAC_PULSES) begin
      outcome = OKAY;
    end else begin
      outcome = WRONG;
      $display("WRONG %s: MAC_OPS read ended with %s and %0d, MAC_OPS was %0d", trial, response, value, MAC_PULSES);
    end

    clocks_on = 1'b0;
    #5;
  endtask

  // SWEEP
  function automatic int acknowledge_wire_ps(input int index);
    return index == 0 ? 0 : 500;
  endfunction

  function automatic int reset_wire_ps(input int index);
    case (index)
      0: return 0;
      1: return 500;
      2: return 900;
      3: return 1300;
      4: return 1700;
      default: return 2100;
    endcase
  endfunction

  int wrong_total = 0;

  initial begin
    for (int late = 0; late < 2; late++) begin
      string name;

      acknowledge_late = late;
      name = late ? "acknowledge copy 20 ps late" : "snapshot copy 20 ps late";
      for (int acknowledge_index = 0; acknowledge_index < ACKNOWLEDGE_WIRES; acknowledge_index++) begin
        acknowledge_wire = acknowledge_wire_ps(acknowledge_index) / 1000.0;
        for (int reset_index = 0; reset_index < RESET_WIRES; reset_index++) begin
          int count [3];
          int outcome;

          reset_wire = reset_wire_ps(reset_index) / 1000.0;
          foreach (count[i])
            count[i] = 0;
          for (int step = 0; step < PHASES; step++) begin
            for (int offset = 0; offset < OFFSETS; offset++) begin
              run_trial(name, step * PHASE_STEP_PS, 1 + offset * OFFSET_STEP_PS, outcome);
              count[outcome]++;
            end
          end
          wrong_total += count[WRONG];
          $display("%s, acknowledge wire %0d ps, rst_n wire %0d ps: %0d trials, %0d okay, %0d error, %0d wrong",
                   name, acknowledge_wire_ps(acknowledge_index), reset_wire_ps(reset_index), PHASES * OFFSETS,
                   count[OKAY], count[ERROR], count[WRONG]);
        end
      end
    end

    if (wrong_total == 0)
      $display("READ RESET RACE PASS: every MAC_OPS read ended with ERROR or its value before the reset in %0d trials", TRIALS);
    else
      $display("READ RESET RACE FAIL: %0d of %0d MAC_OPS reads went wrong", wrong_total, TRIALS);
    $finish;
  end

  initial begin
    #5ms;
    $display("READ RESET RACE FAIL: time-out");
    $finish;
  end

endmodule

module reset_race_echo_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.222;
  localparam real HOLD = 0.1;
  localparam int RESET_SKEW_PS = 20;              // echo_pending's rst_n after the acknowledge register's
  localparam int PHASE_STEP_PS = 50;
  localparam int PHASES = 45;
  localparam int OFFSET_STEP_PS = 3;
  localparam int OFFSETS = 14;                    // 1 to 40 ps
  localparam int ACKNOWLEDGE_WIRES = 3;
  localparam int RESET_WIRES = 3;
  localparam int CORE_RESET_CLK = 12;
  localparam int FABRIC_RESET_HCLK = 6;
  localparam int SETTLE_HCLK = 12;
  localparam int MAC_PULSES = 3;
  localparam int TILE_PULSES = 7;
  localparam logic [11:0] MAC_OPS_ADDRESS = 12'h010;
  localparam logic [11:0] TILES_ADDRESS = 12'h018;
  localparam int TRIALS = ACKNOWLEDGE_WIRES * RESET_WIRES * PHASES * OFFSETS;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int WRONG = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic mac_issued = 1'b0;
  logic tile_done = 1'b0;

  logic        request;
  logic [2:0]  request_index;
  logic        request_write;
  logic [2:0]  request_data;
  logic        acknowledge;
  logic [31:0] snapshot;
  logic        core_reset_n_h;
  logic        fabric_reset_n_c;

  // WIRES TO THE SLAVE
  // Swept within the crossing bounds of the constraints, 1,111 ps for the acknowledge and
  // 2,222 ps for rst_n.
  real  acknowledge_wire = 0.0;
  real  reset_wire = 0.0;
  logic acknowledge_slave = 1'b0;
  logic slave_rst_n = 1'b0;

  always @(acknowledge) begin
    acknowledge_slave <= #(acknowledge_wire) acknowledge;
  end

  always @(rst_n) begin
    slave_rst_n <= #(reset_wire) rst_n;
  end

  // UNITS
  pim_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .rst_n(slave_rst_n),
    .core_reset_n_h(core_reset_n_h),
    .fabric_reset_n_c(fabric_reset_n_c),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge_slave),
    .snapshot(snapshot)
  );

  pim_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mac_issued(mac_issued),
    .stall_cycle(1'b0),
    .tile_done(tile_done),
    .illegal_cmd(1'b0),
    .unexpected_beat(1'b0),
    .run_active(1'b0),
    .run_expects(1'b0),
    .drain_active(1'b0),
    .load_owed(1'b0),
    .credits_free(3'd4),
    .hresetn(hresetn),
    .fabric_reset_n_c(fabric_reset_n_c),
    .core_reset_n_h(core_reset_n_h),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .snapshot(snapshot)
  );

  // ECHO_PENDING RESET SKEW
  // Every flop of the unit takes rst_n, except echo_pending, which takes it RESET_SKEW_PS later.
  // At an edge between the two arrivals the next value under the late copy is worked out before
  // the nonblocking updates and forced after every flop has sampled the edge, so the unit's own
  // update of echo_pending is discarded. The force is released at the falling edge, and
  // echo_pending keeps the forced value until the unit assigns it at the next edge.
  logic rst_n_late = 1'b0;
  logic echo_next;

  always @(rst_n) begin
    rst_n_late <= #(RESET_SKEW_PS / 1000.0) rst_n;
  end

  always @(posedge clk) begin
    if (rst_n !== rst_n_late) begin
      echo_next = !rst_n_late ? 1'b1 : !u_status.core_echo_n_c ? 1'b0 : u_status.echo_pending;
      #0;
      force u_status.echo_pending = echo_next;
      @(negedge clk);
      release u_status.echo_pending;
    end
  end

  // CLOCKS
  // Both clocks stop between trials and restart with clk rising phase after hclk.
  event clocks_start;
  logic clocks_on = 1'b0;
  real phase = 0.0;

  always begin
    @(clocks_start);
    while (clocks_on) begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  always begin
    @(clocks_start);
    #(phase + HCLK_PERIOD / 2 - CLK_PERIOD / 2);
    while (clocks_on) begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  // AHB READ
  task automatic read_register(input logic [11:0] address, output logic error, output logic [31:0] data);
    @(posedge hclk);
    #(HOLD);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;

    @(posedge hclk);
    #(HOLD);
    hsel = 1'b0;
    htrans = 2'b00;

    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    error = hresp;
    data = hrdata;
    @(posedge hclk);
  endtask

  // ONE TRIAL
  task automatic run_trial(input int phase_ps, input int offset_ps, output int outcome);
    logic tiles_error;
    logic [31:0] tiles_value;
    logic error;
    logic [31:0] value;
    logic acknowledge_edge;
    logic echo_edge;
    logic echo_expected;
    logic [31:0] mac_ops_edge;
    string trial;
    string response;

    rst_n = 1'b0;
    hresetn = 1'b0;
    phase = phase_ps / 1000.0;
    clocks_on = 1'b1;
    -> clocks_start;

    // RESETS
    fork
      begin
        repeat (CORE_RESET_CLK) @(posedge clk);
        #(HOLD) rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_HCLK) @(posedge hclk);
        #(HOLD) hresetn = 1'b1;
      end
    join
    repeat (SETTLE_HCLK) @(posedge hclk);

    // COUNTERS
    for (int cycle = 0; cycle < TILE_PULSES; cycle++) begin
      @(posedge clk);
      #(HOLD);
      mac_issued = cycle < MAC_PULSES;
      tile_done = 1'b1;
    end
    @(posedge clk);
    #(HOLD);
    mac_issued = 1'b0;
    tile_done = 1'b0;

    // TILES READ
    // Leaves TILE_PULSES in the snapshot, so a MAC_OPS read that misses its own snapshot shows.
    read_register(TILES_ADDRESS, tiles_error, tiles_value);

    // MAC_OPS READ AND CORE RESET
    // rst_n falls offset_ps before the clk edge after the one that raises the acknowledge, and
    // stays low for CORE_RESET_CLK clk edges.
    fork
      read_register(MAC_OPS_ADDRESS, error, value);
      begin
        @(posedge acknowledge);
        #(CLK_PERIOD - offset_ps / 1000.0);
        rst_n = 1'b0;
        @(posedge clk);
        #(HOLD);
        acknowledge_edge = acknowledge;
        echo_edge = u_status.echo_pending;
        mac_ops_edge = u_status.mac_ops;
        repeat (CORE_RESET_CLK - 1) @(posedge clk);
        #(HOLD) rst_n = 1'b1;
      end
    join
    repeat (SETTLE_HCLK) @(posedge hclk);

    // CHECK
    // At the edge the acknowledge and the counters must take the reset, and echo_pending only
    // when its late rst_n is already low, or the trial says nothing about the race.
    echo_expected = offset_ps >= RESET_SKEW_PS;
    trial = $sformatf("acknowledge wire %0d ps, rst_n wire %0d ps, phase %0d ps, rst_n %0d ps before the edge",
                      int'(acknowledge_wire * 1000.0), int'(reset_wire * 1000.0), phase_ps, offset_ps);
    response = error === 1'b0 ? "OKAY" : "ERROR";
    if (tiles_error !== 1'b0 || tiles_value !== TILE_PULSES) begin
      outcome = WRONG;
      $display("WRONG %s: TILES read before the reset ended with %s and %0d", trial,
               tiles_error === 1'b0 ? "OKAY" : "ERROR", tiles_value);
    end else if (acknowledge_edge !== 1'b0 || mac_ops_edge !== 0) begin
      outcome = WRONG;
      $display("WRONG %s: acknowledge %b and MAC_OPS %0d after the edge, expected 0 and 0", trial,
               acknowledge_edge, mac_ops_edge);
    end else if (echo_edge !== echo_expected) begin
      outcome = WRONG;
      $display("WRONG %s: echo_pending %b after the edge, expected %b", trial, echo_edge, echo_expected);
    end else if (error === 1'b1) begin
      outcome = ERROR;
    end else if (error === 1'b0 && value === MAC_PULSES) begin
      outcome = OKAY;
    end else begin
      outcome = WRONG;
      $display("WRONG %s: MAC_OPS read ended with %s and %0d, MAC_OPS was %0d", trial, response, value, MAC_PULSES);
    end

    clocks_on = 1'b0;
    #5;
  endtask

  // SWEEP
  function automatic int acknowledge_wire_ps(input int index);
    return 500 * index;
  endfunction

  function automatic int reset_wire_ps(input int index);
    case (index)
      0: return 0;
      1: return 500;
      default: return 1500;
    endcase
  endfunction

  int wrong_total = 0;

  initial begin
    for (int acknowledge_index = 0; acknowledge_index < ACKNOWLEDGE_WIRES; acknowledge_index++) begin
      acknowledge_wire = acknowledge_wire_ps(acknowledge_index) / 1000.0;
      for (int reset_index = 0; reset_index < RESET_WIRES; reset_index++) begin
        int count [3];
        int outcome;

        reset_wire = reset_wire_ps(reset_index) / 1000.0;
        foreach (count[i])
          count[i] = 0;
        for (int step = 0; step < PHASES; step++) begin
          for (int offset = 0; offset < OFFSETS; offset++) begin
            run_trial(step * PHASE_STEP_PS, 1 + offset * OFFSET_STEP_PS, outcome);
            count[outcome]++;
          end
        end
        wrong_total += count[WRONG];
        $display("echo_pending %0d ps late, acknowledge wire %0d ps, rst_n wire %0d ps: %0d trials, %0d okay, %0d error, %0d wrong",
                 RESET_SKEW_PS, acknowledge_wire_ps(acknowledge_index), reset_wire_ps(reset_index),
                 PHASES * OFFSETS, count[OKAY], count[ERROR], count[WRONG]);
      end
    end

    if (wrong_total == 0)
      $display("ECHO RESET RACE PASS: every MAC_OPS read ended with ERROR or its value before the reset in %0d trials", TRIALS);
    else
      $display("ECHO RESET RACE FAIL: %0d of %0d MAC_OPS reads went wrong", wrong_total, TRIALS);
    $finish;
  end

  initial begin
    #5ms;
    $display("ECHO RESET RACE FAIL: time-out");
    $finish;
  end

endmodule
