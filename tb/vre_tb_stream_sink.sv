// -----------------------------------------------------------------------------
// vre_tb_stream_sink.sv  Pixel stream sink and pixel checker
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vre_tb_stream_sink (
  input  logic        clk,
  input  longint      cycle,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast
);

  import vre_tb_pkg::*;

  localparam int MAX_PIXELS = 1024 * 1024;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  real drive_delay_ns   = 0.1;
  int  ready_percent    = 100;
  int  stretch_every    = 0;
  int  stretch_length   = 0;
  int  hold_last        = 0;
  int  hold_second_last = 0;
  int  lead_stop        = 0;
  int  pulse_gap        = 0;
  int  pulse_count      = 0;
  bit  check_values     = 1;
  bit  stopped          = 0;

  // ---------------------------------------------------------------------------
  // Expected frame
  // ---------------------------------------------------------------------------

  logic [32:0] expected [MAX_PIXELS];
  bit          seen     [MAX_PIXELS];
  bit          armed    = 0;
  int          width    = 0;
  int          height   = 0;
  int          total    = 0;

  // ---------------------------------------------------------------------------
  // Progress and counters
  // ---------------------------------------------------------------------------

  int     received       = 0;
  bit     complete       = 0;
  longint first_accept   = 0;
  longint last_accept    = 0;
  longint last_activity  = 0;
  int     stall_cycles   = 0;
  int     pixels_total   = 0;
  int     next_stretch   = 0;
  int     stretch_left   = 0;
  int     hold_left      = 0;
  int     second_left    = 0;
  int     stop_left      = 0;
  int     pulses_left    = 0;
  int     pulse_timer    = 0;
  bit     cleared        = 1;

  logic        tready_q  = 1'b0;
  bit          held      = 0;
  logic [63:0] held_data;
  logic        held_last;

  assign tready = tready_q & rst_n;

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  function automatic bit arm(input string pixel_file, input int image_width, input int image_height);
    bit complete_file;
    width  = image_width;
    height = image_height;
    total  = image_width * image_height;
    if (total <= 0 || total > MAX_PIXELS) begin
      fail("sink", $sformatf("image of %0d x %0d pixels cannot be checked", image_width, image_height));
      return 0;
    end
    for (int i = 0; i < total; i++)
      expected[i] = {1'b1, 32'd0};
    $readmemh(pixel_file, expected, 0, total - 1);
    complete_file = 1;
    for (int i = 0; i < total; i++)
      complete_file &= !expected[i][32];
    restart();
    armed = 1;
    return complete_file;
  endfunction

  function automatic void restart();
    for (int i = 0; i < total; i++)
      seen[i] = 0;
    received     = 0;
    complete     = 0;
    next_stretch = stretch_every;
    stretch_left = 0;
    hold_left    = hold_last;
    second_left  = hold_second_last;
    stop_left    = lead_stop;
    pulses_left  = pulse_count;
    pulse_timer  = 0;
    cleared      = 1;
  endfunction

  function automatic void disarm();
    armed = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel check
  // ---------------------------------------------------------------------------

  function automatic void take(input logic [63:0] data, input logic last);
    int x;
    int y;
    int index;
    x = int'(data[41:32]);
    y = int'(data[57:48]);
    pixels_total++;
    if (!armed || complete) begin
      fail("sink", $sformatf("pixel (%0d, %0d) arrived while no frame pixel was due", x, y));
      return;
    end
    if (data[47:42] != 0 || data[63:58] != 0)
      fail("sink", $sformatf("pixel (%0d, %0d) has nonzero padding bits 0x%016h", x, y, data));
    if (x >= width || y >= height) begin
      fail("sink", $sformatf("pixel (%0d, %0d) lies outside the %0d x %0d image", x, y, width, height));
      return;
    end
    index = y * width + x;
    if (seen[index])
      fail("sink", $sformatf("pixel (%0d, %0d) arrived twice", x, y));
    seen[index] = 1;
    cleared     = 0;
    if (check_values && data[31:0] != expected[index][31:0])
      fail("sink", $sformatf("pixel (%0d, %0d) is RGBA 0x%08h, expected 0x%08h", x, y, data[31:0], expected[index][31:0]));
    received++;
    if (received == 1)
      first_accept = cycle;
    if (last && received != total)
      fail("sink", $sformatf("TLAST on pixel %0d of %0d", received, total));
    if (!last && received == total)
      fail("sink", "the frame's last pixel came without TLAST");
    if (received == total) begin
      complete    = 1;
      last_accept = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port process
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    logic next_ready;

    if (!rst_n) begin
      held = 0;
      if (!cleared)
        restart();
      next_ready = 1'b0;
    end else begin

      // stream rules
      if (held && !(tvalid && tdata == held_data && tlast == held_last))
        fail("sink", $sformatf("pixel data 0x%016h changed or was withdrawn before TREADY", held_data));
      held = 0;
      if (tvalid && tready_q) begin
        take(tdata, tlast);
        last_activity = cycle;
      end else if (tvalid) begin
        held      = 1;
        held_data = tdata;
        held_last = tlast;
        stall_cycles++;
        last_activity = cycle;
      end

      // backpressure
      next_ready = $urandom_range(99) < ready_percent;
      if (armed && !complete && stretch_every > 0 && received >= next_stretch && stretch_left == 0) begin
        stretch_left  = stretch_length;
        next_stretch += stretch_every;
      end
      if (stretch_left > 0) begin
        stretch_left--;
        next_ready = 1'b0;
      end

      // A stop from the first pixel, then tready for single cycles. Each
      // pulse frees one FIFO entry while the tiles hold finished pixels, so
      // a stop bit falls for one entry and a whole round trip streams in.
      if (armed && !complete && (stop_left > 0 || pulses_left > 0)) begin
        next_ready = 1'b0;
        if (stop_left > 0) begin
          if (tvalid)
            stop_left--;
        end else if (pulse_timer > 0) begin
          pulse_timer--;
        end else begin
          next_ready  = 1'b1;
          pulse_timer = pulse_gap - 1;
          pulses_left--;
        end
      end
      if (armed && !complete && received == total - 1 && hold_left > 0) begin
        next_ready = 1'b0;
        if (tvalid && !tready_q)
          hold_left--;
      end

      // The last pixel can then only wait behind the second last one.
      if (armed && received == total - 2 && second_left > 0) begin
        next_ready = 1'b0;
        if (tvalid && !tready_q)
          second_left--;
      end

      if (stopped)
        next_ready = 1'b0;
    end

    #(drive_delay_ns);
    tready_q = next_ready & rst_n;
  end

endmodule
