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
  localparam int GROUP  = 7;
  localparam int GROUPS = (STAGES + GROUP - 1) / GROUP;
  localparam int LOW_W  = DIVISOR_W / 2;
  localparam int HIGH_W = DIVISOR_W + 1 - LOW_W;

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
    logic [DIVISOR_W:0]    trial;
    logic [DIVISOR_W-1:0]  divisor_here;
    logic [LOW_W:0]        low_difference;
    logic [HIGH_W-1:0]     high_difference;
    logic [HIGH_W-1:0]     high_borrowed;
    logic [DIVISOR_W:0]    difference;
    logic                  fits;

    assign trial        = {remainder[stage], shift[stage][NUMERATOR_W-1]};
    assign divisor_here = divisor_copy[stage / GROUP];

    // Both upper halves are formed while the lower half resolves its borrow
    // (carry select). The trial stays below twice the divisor, so the top
    // bit of the difference is its sign.
    assign low_difference  = {1'b0, trial[LOW_W-1:0]} - {1'b0, divisor_here[LOW_W-1:0]};
    assign high_difference = trial[DIVISOR_W:LOW_W] - HIGH_W'(divisor_here[DIVISOR_W-1:LOW_W]);
    assign high_borrowed   = high_difference - HIGH_W'(1);
    assign difference      = {low_difference[LOW_W] ? high_borrowed : high_difference, low_difference[LOW_W-1:0]};
    assign fits            = !difference[DIVISOR_W];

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

  assign out_valid     = valid[STAGES];
  assign out_quotient  = shift[STAGES];
  assign out_remainder = remainder[STAGES];
  assign out_tag       = tag[STAGES];

endmodule
