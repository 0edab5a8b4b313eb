// Queue of accepted commands that still owe read beats, and the routing of each beat.
module pim_beat_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [1:0] push_kind,
  input  logic [7:0] push_count,                   // beats - 1
  input  logic [7:0] push_word,                    // first staging word of a LOAD

  input  logic       beat_valid,
  output logic       fifo_write,
  output logic       fifo_kind,                    // 0 gradient, 1 activation
  output logic [7:0] fifo_word,

  output logic [3:0] entries_next,
  output logic       load_owed,
  output logic       unexpected_beat
);

  localparam int DEPTH = 8;

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_ACT = 2'd1;
  localparam logic [1:0] KIND_DISCARD = 2'd2;

  logic [1:0] kind [DEPTH];
  logic [7:0] count [DEPTH];
  logic [7:0] word [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] entries;
  logic [3:0] load_entries;
  logic [3:0] load_entries_next;

  logic [1:0] head_kind;
  logic [7:0] head_count;
  logic       owned;
  logic       head_done;
  logic       head_load_done;

  // HEAD
  assign head_kind = kind[read_pointer];
  assign head_count = count[read_pointer];
  assign owned = beat_valid && (entries != 4'd0);
  assign head_done = owned && (head_kind == KIND_ACT || head_count == 8'd0);
  assign head_load_done = head_done && head_kind == KIND_LOAD;

  assign fifo_write = owned && head_kind != KIND_DISCARD;
  assign fifo_kind = head_kind == KIND_ACT;
  assign fifo_word = word[read_pointer];

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == 3'(i)) begin
        kind[i] <= push_kind;
        count[i] <= push_count;
        word[i] <= push_word;
      end else if (owned && !head_done && read_pointer == 3'(i)) begin
        count[i] <= count[i] - 8'd1;
        word[i] <= word[i] + 8'd1;
      end
    end
  end

  // POINTERS AND OCCUPANCY
  assign entries_next = entries + {3'd0, push} - {3'd0, head_done};
  assign load_entries_next = load_entries + {3'd0, push && push_kind == KIND_LOAD} - {3'd0, head_load_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      load_entries <= '0;
      load_owed <= 1'b0;
      unexpected_beat <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, head_done};
      entries <= entries_next;
      load_entries <= load_entries_next;
      load_owed <= load_entries_next != 4'd0;
      unexpected_beat <= beat_valid && entries == 4'd0;
    end
  end

endmodule
