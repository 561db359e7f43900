// -----------------------------------------------------------------------------
// vre_region_loader.sv  Loads both region tables at frame start
// -----------------------------------------------------------------------------

module vre_region_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,

  output logic         request_valid,
  output logic [5:0]   request_index,
  input  logic         request_take,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_error,

  output logic         load_we,
  output logic         load_table,
  output logic [7:0]   load_addr,
  output logic [127:0] load_wdata,

  output logic         loading,
  output logic         region_ready
);

  // Bursts 0 to 31 read the minimum table and 32 to 63 the maximum table.
  // Every beat carries two SRAM words, written in two cycles; the read
  // master drops rready for one cycle after each beat while loading, so no
  // beat arrives while the second word is written. The read data register
  // loads in every cycle, so the upper half is kept here for that write.
  logic [6:0] issued;
  logic [6:0] completed;
  logic [1:0] beat;
  logic       second_half;
  logic [127:0] second_word;
  logic       second_error;
  logic       second_table;
  logic [6:0] second_addr;
  logic       second_final;

  assign request_valid = loading && !issued[6];
  assign request_index = issued[5:0];

  always_comb begin
    if (second_half) begin
      load_we    = 1'b1;
      load_table = second_table;
      load_addr  = {second_addr, 1'b1};
      load_wdata = second_error ? 128'd0 : second_word;
    end else begin
      load_we    = beat_valid;
      load_table = completed[5];
      load_addr  = {completed[4:0], beat, 1'b0};
      load_wdata = beat_error ? 128'd0 : beat_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading      <= 1'b0;
      region_ready <= 1'b0;
      issued       <= '0;
      completed    <= '0;
      beat         <= '0;
      second_half  <= 1'b0;
      second_final <= 1'b0;
    end else if (frame_start) begin
      loading      <= 1'b1;
      region_ready <= 1'b0;
      issued       <= '0;
      completed    <= '0;
      beat         <= '0;
      second_half  <= 1'b0;
      second_final <= 1'b0;
    end else begin
      if (request_valid && request_take)
        issued <= issued + 7'd1;
      second_half  <= beat_valid;
      second_final <= beat_valid && beat_last && completed == 7'd63;
      if (beat_valid) begin
        beat <= beat_last ? 2'd0 : beat + 2'd1;
        if (beat_last)
          completed <= completed + 7'd1;
      end
      if (second_half && second_final) begin
        loading      <= 1'b0;
        region_ready <= 1'b1;
      end
    end
    if (beat_valid) begin
      second_word  <= beat_data[255:128];
      second_error <= beat_error;
      second_table <= completed[5];
      second_addr  <= {completed[4:0], beat};
    end
  end

endmodule
