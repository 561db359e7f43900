// -----------------------------------------------------------------------------
// vre_pixel_fifo.sv  Flop-based pixel FIFO of one column
// -----------------------------------------------------------------------------

module vre_pixel_fifo #(
  parameter int WIDTH = 52,
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,

  input  logic                       pop,
  output logic                       not_empty,
  output logic [WIDTH-1:0]           head_data,

  output logic [$clog2(DEPTH+1)-1:0] free_entries
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH+1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   used;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !push) begin
        used <= used - 1'b1;
      end
    end
  end

  assign not_empty    = (used != '0);
  assign head_data    = entries[read_pointer];
  assign free_entries = COUNT_W'(DEPTH) - used;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks wait until a reset has reached this module, since runs from
  // a random start judge nothing before that. The mark has sixteen bits
  // because a single flag would start set in half of those runs. Only the
  // checks read it, so synthesis removes it.
  localparam logic [15:0] RESET_MARK = 16'h5a3c;

  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst)
      reset_mark <= RESET_MARK;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_mark == RESET_MARK) begin
      assert (!(push && !pop && used == COUNT_W'(DEPTH)))
        else $error("vre_pixel_fifo: push into a full FIFO");
      assert (!(pop && used == '0))
        else $error("vre_pixel_fifo: pop from an empty FIFO");
    end
  end

endmodule
