// -----------------------------------------------------------------------------
// vre_divider.sv  Pipelined restoring divider, one bit per stage
// -----------------------------------------------------------------------------

module vre_divider #(
  parameter int NUMERATOR_W = 28,
  parameter int DIVISOR_W   = 16,
  parameter int TAG_W       = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [DIVISOR_W-1:0]   divisor,

  input  logic                   in_valid,
  input  logic [NUMERATOR_W-1:0] in_numerator,
  input  logic [TAG_W-1:0]       in_tag,

  output logic                   out_valid,
  output logic [NUMERATOR_W-1:0] out_quotient,
  output logic [DIVISOR_W-1:0]   out_remainder,
  output logic [TAG_W-1:0]       out_tag
);

  localparam int STAGES = NUMERATOR_W;
  localparam int GROUP  = 4;
  localparam int GROUPS = (STAGES + GROUP - 1) / GROUP;
  localparam int TRIAL_W = DIVISOR_W + 1;

  // ---------------------------------------------------------------------------
  // Trial subtraction
  // ---------------------------------------------------------------------------

  // The borrows are formed by a parallel prefix, so that a stage is a few
  // gates deep instead of a ripple through the full width. The result is
  // {no borrow, trial - divisor}.
  function automatic logic [TRIAL_W:0] subtract(input logic [TRIAL_W-1:0] minuend, input logic [TRIAL_W-1:0] subtrahend);
    logic [TRIAL_W-1:0] generate_bits;
    logic [TRIAL_W-1:0] propagate_bits;
    logic [TRIAL_W-1:0] half_sum;
    logic [TRIAL_W:0]   carry;
    half_sum       = minuend ^ ~subtrahend;
    generate_bits  = minuend & ~subtrahend;
    propagate_bits = minuend | ~subtrahend;

    // Fold the carry in of 1 into bit 0
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    for (int span = 1; span < TRIAL_W; span = span * 2) begin
      logic [TRIAL_W-1:0] generate_next;
      logic [TRIAL_W-1:0] propagate_next;
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int bit_index = span; bit_index < TRIAL_W; bit_index++) begin
        generate_next[bit_index]  = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
        propagate_next[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end

    carry = {generate_bits, 1'b1};
    return {carry[TRIAL_W], half_sum ^ carry[TRIAL_W-1:0]};
  endfunction

  // The divisor is not carried down the pipeline, so it must be held from
  // one cycle before the first division until the last result has left.
  // One copy serves each group of stages to keep its fanout low.
  logic [DIVISOR_W-1:0] divisor_copy [GROUPS];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      divisor_copy[group] <= divisor;
    end
  end

  // Stage 0 is the input register. The numerator leaves a stage's shift
  // register at the top while quotient bits enter at the bottom.
  logic                   valid     [STAGES+1];
  logic [NUMERATOR_W-1:0] shift     [STAGES+1];
  logic [DIVISOR_W-1:0]   remainder [STAGES+1];
  logic [TAG_W-1:0]       tag       [STAGES+1];

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift[0]     <= in_numerator;
    remainder[0] <= '0;
    tag[0]       <= in_tag;
  end

  // ---------------------------------------------------------------------------
  // Quotient stages
  // ---------------------------------------------------------------------------

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [TRIAL_W-1:0]   trial;
    logic [DIVISOR_W-1:0] divisor_here;
    logic [TRIAL_W-1:0]   difference;
    logic                 fits;
    logic                 unused_sign;

    // The trial stays below twice the divisor, so a difference that fits
    // has a clear top bit.
    assign trial              = {remainder[stage], shift[stage][NUMERATOR_W-1]};
    assign divisor_here       = divisor_copy[stage / GROUP];
    assign {fits, difference} = subtract(trial, {1'b0, divisor_here});
    assign unused_sign        = difference[DIVISOR_W];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[stage+1] <= 1'b0;
      end else begin
        valid[stage+1] <= valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      shift[stage+1]     <= {shift[stage][NUMERATOR_W-2:0], fits};
      remainder[stage+1] <= fits ? difference[DIVISOR_W-1:0] : trial[DIVISOR_W-1:0];
      tag[stage+1]       <= tag[stage];
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  // One more register stage carries the result from the divider's own rows
  // to the scheduler, which stands some way off.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_quotient  <= shift[STAGES];
    out_remainder <= remainder[STAGES];
    out_tag       <= tag[STAGES];
  end

endmodule
