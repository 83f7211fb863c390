// Pending re-demaps, each due after three partition advances. As in top_fifo, the entry
// at the write index takes push_data whenever store is high, and push moves the write
// index and restarts the entry's advance count; store holds whenever push does, and may
// also hold while the entry at the write index is free.
module top_pending #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,
  input  wire             advance,
  input  wire             push,
  input  wire             store,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head_data,
  output wire             head_due,
  output wire             empty,
  output wire             full
);

  localparam DEPTH = 4;

  reg  [1:0]             write_index;
  reg  [1:0]             read_index;
  reg  [2:0]             used;
  wire [WIDTH*DEPTH-1:0] entries;
  wire [2*DEPTH-1:0]     waits;

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      used <= 3'd0;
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

  // Entries with advance counters
  // Advances are counted from the cycle after the refine is loaded into the
  // issue register, and the refine leaves on the first of them. A count of
  // three keeps the re-demap at least three advances behind its refine.
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire            entry_clk;
      wire            load = push && write_index == k;
      wire            take = store && write_index == k;
      reg [WIDTH-1:0] data;
      reg [1:0]       elapsed;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          elapsed <= 2'd0;
        end else if (load) begin
          elapsed <= 2'd0;
        end else if (advance && elapsed != 2'd3) begin
          elapsed <= elapsed + 1'b1;
        end
      end

      assign entries[k*WIDTH +: WIDTH] = data;
      assign waits[2*k +: 2] = elapsed;
    end
  endgenerate

  assign head_data = entries[read_index*WIDTH +: WIDTH];
  assign head_due = (used != 3'd0) && (waits[2*read_index +: 2] == 2'd3);
  assign empty = (used == 3'd0);
  assign full = (used == DEPTH);

endmodule
