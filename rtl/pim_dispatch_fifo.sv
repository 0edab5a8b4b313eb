// Dispatch FIFO of read beats between the north read register and the root station.
module pim_dispatch_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic         write_kind,
  input  logic [7:0]   write_word,
  input  logic [511:0] write_data,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_kind,
  output logic [7:0]   head_word,
  output logic [511:0] head_data
);

  localparam int DEPTH = 4;

  logic [511:0] data [DEPTH];
  logic         kind [DEPTH];
  logic [7:0]   word [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   entries;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pim_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [511:0] entry_data;
    logic         entry_kind;
    logic [7:0]   entry_word;

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= write_data;
      entry_kind <= write_kind;
      entry_word <= write_word;
    end

    assign data[i] = entry_data;
    assign kind[i] = entry_kind;
    assign word[i] = entry_word;
  end

  // HEAD
  assign head_valid = entries != 3'd0;
  assign head_kind = kind[read_pointer];
  assign head_word = word[read_pointer];
  assign head_data = data[read_pointer];

  // POINTERS
  // Credits for ACT and the immediate pop of LOAD beats keep a write from ever meeting a full FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write};
      read_pointer <= read_pointer + {1'b0, pop};
      entries <= entries + {2'd0, write} - {2'd0, pop};
    end
  end

endmodule
