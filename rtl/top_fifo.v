// First-in first-out buffer with clock-gated entries. The entry at the write index takes
// push_data whenever store is high; push moves the write index. store holds whenever push
// does, and may also hold while the entry at the write index is free, so that a caller
// can open the entry's gate before it has decided the push.
module top_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter INDEX_BITS = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                test_enable,
  input  wire                push,
  input  wire                store,
  input  wire [WIDTH-1:0]    push_data,
  input  wire                pop,
  output wire [WIDTH-1:0]    head_data,
  output wire [INDEX_BITS:0] count,
  output wire                empty,
  output wire                full
);

  reg  [INDEX_BITS-1:0]  write_index;
  reg  [INDEX_BITS-1:0]  read_index;
  reg  [INDEX_BITS:0]    used;
  wire [WIDTH*DEPTH-1:0] entries;

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {INDEX_BITS{1'b0}};
      read_index <= {INDEX_BITS{1'b0}};
      used <= {(INDEX_BITS+1){1'b0}};
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      used <= used + push - pop;
    end
  end

  // Entry storage
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store && write_index == k),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[k*WIDTH +: WIDTH] = data;
    end
  endgenerate

  assign head_data = entries[read_index*WIDTH +: WIDTH];
  assign count = used;
  assign empty = (used == 0);
  assign full = (used == DEPTH);

endmodule
