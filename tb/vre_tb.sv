// -----------------------------------------------------------------------------
// vre_tb.sv  Self-checking testbench of the whole block
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// TILE_ROWS must equal the size of the vre_top instance, which the sign-off
// command builds with its default. A top that runs another size sets both.
module vre_tb #(
  parameter int TILE_ROWS = 3
);

  import vre_tb_pkg::*;

  localparam int MAX_FRAMES        = 8;
  localparam int RESET_CYCLES      = 16;
  localparam int RESET_LAG         = 4;
  localparam int IDLE_LIMIT        = 20000;
  localparam int IRQ_GRACE         = 4;
  localparam int START_OFFSETS     = 8;
  localparam int SETUP_CYCLES      = 40;
  localparam int RAYS              = 8;
  localparam int BRICK_SLOTS       = 5;
  localparam real LEAST_SAMPLES    = 0.5;
  localparam int CLAIMED_ROWS      = 3;
  localparam int QUIET_CYCLES      = 32;
  localparam int LONG_QUIET_CYCLES = 100;
  localparam int STALL_LEAD_STOP   = 600;
  localparam int STALL_PULSE_GAP   = 8;
  localparam int STALL_PULSES      = 48;
  localparam int HELD_EDGES        = 3;
  localparam int HOLD_LIMIT        = 2000;

  // ---------------------------------------------------------------------------
  // Clock, phase and resets
  // ---------------------------------------------------------------------------

  real    period_ns      = 0.7407;
  real    drive_delay_ns = 0.185;
  logic   clk            = 1'b0;
  logic   lite_clk_en    = 1'b0;
  logic   rst_n          = 1'b0;
  logic   lite_rst_n     = 1'b0;
  logic   test_mode      = 1'b0;
  longint cycle          = 0;

  task automatic run_clock();
    forever begin
      #(period_ns / 2);
      clk = 1'b1;
      #(period_ns - period_ns / 2);
      clk = 1'b0;
    end
  endtask

  // Every bench output, lite_clk_en and the cycle count change a quarter
  // period after the rising edge, so none of them races the design's gated
  // clocks. The count reads as the number of earlier edges at a rising edge
  // and includes the last edge at a falling one.
  always @(posedge clk) begin
    #(drive_delay_ns);
    cycle++;
    lite_clk_en = !lite_clk_en;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic [31:0]  scan_out;

  vre_top dut (
    .clk            (clk),
    .lite_clk_en    (lite_clk_en),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Port models
  // ---------------------------------------------------------------------------

  vre_tb_lite_master u_lite (
    .clk         (clk),
    .cycle       (cycle),
    .lite_clk_en (lite_clk_en),
    .lite_rst_n  (lite_rst_n),
    .awaddr      (s_axil_awaddr),
    .awvalid     (s_axil_awvalid),
    .awready     (s_axil_awready),
    .wdata       (s_axil_wdata),
    .wstrb       (s_axil_wstrb),
    .wvalid      (s_axil_wvalid),
    .wready      (s_axil_wready),
    .bresp       (s_axil_bresp),
    .bvalid      (s_axil_bvalid),
    .bready      (s_axil_bready),
    .araddr      (s_axil_araddr),
    .arvalid     (s_axil_arvalid),
    .arready     (s_axil_arready),
    .rdata       (s_axil_rdata),
    .rresp       (s_axil_rresp),
    .rvalid      (s_axil_rvalid),
    .rready      (s_axil_rready)
  );

  vre_tb_dram u_dram (
    .clk     (clk),
    .cycle   (cycle),
    .rst_n   (rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  vre_tb_stream_sink u_sink (
    .clk    (clk),
    .cycle  (cycle),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string       test_name;
  string       case_name;
  string       case_folder;
  int          frame_count = 0;
  logic [31:0] frame_regs  [MAX_FRAMES][64];
  logic [31:0] frame_setup [MAX_FRAMES][32];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic string frame_file(input int frame, input string kind);
    return $sformatf("%s/frame%0d.%s.hex", case_folder, frame, kind);
  endfunction

  function automatic bit load_case();
    logic [32:0] words [64];
    if (!$value$plusargs("case_folder=%s", case_folder))
      case_folder = {"tests/cases/", case_name};
    if (!file_present({case_folder, "/case.hex"})) begin
      fail("case", $sformatf("%s/case.hex is missing", case_folder));
      return 0;
    end
    words[0] = {1'b1, 32'd0};
    $readmemh({case_folder, "/case.hex"}, words, 0, 0);
    frame_count = int'(words[0][31:0]);
    if (words[0][32] || frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail("case", $sformatf("%s/case.hex gives no usable frame count", case_folder));
      return 0;
    end

    for (int frame = 0; frame < frame_count; frame++) begin
      foreach (words[i])
        words[i] = {1'b1, 32'd0};
      if (!file_present(frame_file(frame, "regs")) || !file_present(frame_file(frame, "setup"))
          || !file_present(frame_file(frame, "pixels")) || !file_present(frame_file(frame, "region_min"))
          || !file_present(frame_file(frame, "region_max"))) begin
        fail("case", $sformatf("a file of frame %0d is missing in %s", frame, case_folder));
        return 0;
      end
      $readmemh(frame_file(frame, "regs"), words, 0, 63);
      for (int i = 0; i < 64; i++) begin
        if (words[i][32]) begin
          fail("case", $sformatf("%s is short", frame_file(frame, "regs")));
          return 0;
        end
        frame_regs[frame][i] = words[i][31:0];
      end
      foreach (words[i])
        words[i] = {1'b1, 32'd0};
      $readmemh(frame_file(frame, "setup"), words, 0, 31);
      for (int i = 0; i < 32; i++) begin
        if (words[i][32]) begin
          fail("case", $sformatf("%s is short", frame_file(frame, "setup")));
          return 0;
        end
        frame_setup[frame][i] = words[i][31:0];
      end
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame fields
  // ---------------------------------------------------------------------------

  function automatic int image_width(input int frame);
    return int'(frame_regs[frame][REG_IMAGE_DIM / 4][9:0]);
  endfunction

  function automatic int image_height(input int frame);
    return int'(frame_regs[frame][REG_IMAGE_DIM / 4][25:16]);
  endfunction

  function automatic logic [39:0] frame_address(input int frame, input logic [7:0] low_register);
    return {frame_regs[frame][low_register / 4 + 1][7:0], frame_regs[frame][low_register / 4][31:7], 7'd0};
  endfunction

  function automatic volume_t frame_volume(input int frame);
    volume_t volume;
    volume.nx   = int'(frame_regs[frame][REG_VOLUME_DIM / 4][8:0]);
    volume.ny   = int'(frame_regs[frame][REG_VOLUME_DIM / 4][18:10]);
    volume.nz   = int'(frame_regs[frame][REG_VOLUME_DIM / 4][28:20]);
    volume.cx   = int'(frame_setup[frame][0]);
    volume.cy   = int'(frame_setup[frame][1]);
    volume.cz   = int'(frame_setup[frame][2]);
    volume.r2   = int'(frame_setup[frame][3]);
    volume.bias = int'(frame_setup[frame][4]);
    return volume;
  endfunction

  // ---------------------------------------------------------------------------
  // Bricks and ray setup
  // ---------------------------------------------------------------------------

  function automatic longint signed_field(input logic [31:0] word, input int bits);
    longint value;
    value = longint'(word) & ((longint'(1) << bits) - 1);
    if (value >= (longint'(1) << (bits - 1)))
      value -= longint'(1) << bits;
    return value;
  endfunction

  function automatic longint step_of(input int frame, input int axis);
    return signed_field(frame_regs[frame][(8'h50 + 4 * axis) / 4], 16);
  endfunction

  function automatic int axis_length(input int frame, input int axis);
    return int'((frame_regs[frame][REG_VOLUME_DIM / 4] >> (10 * axis)) & 32'h1FF);
  endfunction

  function automatic longint floor_div(input longint numerator, input longint divisor);
    if (numerator >= 0)
      return numerator / divisor;
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  function automatic bit zero_opacity(input int frame, input int entry);
    return frame_regs[frame][REG_TABLE / 4 + entry][31:24] == 8'd0;
  endfunction

  // Region bytes as the frame reads them. A failed region burst reads as 0.
  function automatic bit brick_empty(input int frame, input int bx, input int by, input int bz);
    int word;
    int shift;
    int low;
    int high;
    word  = (bz >> 2) * 16 + (by >> 2);
    shift = 8 * (bx >> 2);
    low   = u_dram.region_errors ? 0 : int'(u_dram.region_min[word][shift +: 8]);
    high  = u_dram.region_errors ? 0 : int'(u_dram.region_max[word][shift +: 8]);
    for (int entry = low >> 4; entry <= (high + 15) >> 4; entry++)
      if (!zero_opacity(frame, entry))
        return 0;
    return 1;
  endfunction

  function automatic bit every_brick_empty(input int frame);
    for (int bz = 0; bz < (axis_length(frame, 2) + 3) / 4; bz++)
      for (int by = 0; by < (axis_length(frame, 1) + 3) / 4; by++)
        for (int bx = 0; bx < (axis_length(frame, 0) + 3) / 4; bx++)
          if (!brick_empty(frame, bx, by, bz))
            return 0;
    return 1;
  endfunction

  // Start position and count of a ray, or 0 when the ray misses the volume.
  function automatic bit ray_setup(input int frame, input int x, input int y, output longint position [3],
                                   output longint count);
    longint origin;
    longint step;
    longint limit;
    longint lowest;
    longint highest;
    longint start [3];
    lowest  = 0;
    highest = 64'h7FFF_FFFF_FFFF;
    for (int axis = 0; axis < 3; axis++) begin
      start[axis] = signed_field(frame_regs[frame][(8'h20 + 4 * axis) / 4], 24)
                    + x * signed_field(frame_regs[frame][(8'h30 + 4 * axis) / 4], 16)
                    + y * signed_field(frame_regs[frame][(8'h40 + 4 * axis) / 4], 16);
      origin = start[axis];
      step   = step_of(frame, axis);
      limit  = 4096 * longint'(axis_length(frame, axis)) - 1;
      if (step > 0) begin
        lowest  = -floor_div(origin, step) > lowest ? -floor_div(origin, step) : lowest;
        highest = floor_div(limit - origin, step) < highest ? floor_div(limit - origin, step) : highest;
      end else if (step < 0) begin
        lowest  = -floor_div(limit - origin, -step) > lowest ? -floor_div(limit - origin, -step) : lowest;
        highest = floor_div(origin, -step) < highest ? floor_div(origin, -step) : highest;
      end else if (origin < 0 || origin > limit) begin
        return 0;
      end
    end
    if (lowest > highest)
      return 0;
    for (int axis = 0; axis < 3; axis++)
      position[axis] = start[axis] + lowest * step_of(frame, axis);
    count = highest - lowest + 1 < 4095 ? highest - lowest + 1 : 4095;
    return 1;
  endfunction

  // Brick of a ray's first sample, or 0 when the ray misses the volume.
  function automatic bit first_brick(input int frame, input int x, input int y, output int brick [3]);
    longint position [3];
    longint count;
    if (!ray_setup(frame, x, y, position, count))
      return 0;
    for (int axis = 0; axis < 3; axis++)
      brick[axis] = int'(position[axis] >> 14);
    return 1;
  endfunction

  // Issue slots of a ray that lies in empty regions from its first sample to
  // its last. Each slot leaps by the longest length of 16, 8, 4, 3, 2 or 1
  // that the count allows and whose last step stays in the region.
  function automatic int leap_slots(input int frame, input int x, input int y);
    int     lengths [6] = '{16, 8, 4, 3, 2, 1};
    longint position [3];
    longint count;
    int     slots;
    int     length;
    bit     fits;
    if (!ray_setup(frame, x, y, position, count))
      return 0;
    slots = 0;
    while (count > 0) begin
      foreach (lengths[i]) begin
        length = lengths[i];
        fits = count >= length;
        for (int axis = 0; axis < 3; axis++)
          fits &= (position[axis] + (length - 1) * step_of(frame, axis)) >> 16 == position[axis] >> 16;
        if (fits)
          break;
      end
      for (int axis = 0; axis < 3; axis++)
        position[axis] += length * step_of(frame, axis);
      count -= length;
      slots++;
    end
    return slots;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  bit     frame_running       = 0;
  bit     start_outstanding   = 0;
  bit     done_uncleared      = 0;
  bit     irq_enable_expected = 0;
  longint irq_grace_until     = 0;
  longint irq_rise            = 0;
  longint start_cycle         = 0;
  longint run_limit           = 250000;
  longint frame_limit         = 100000;
  int     frames_checked      = 0;
  int     last_frame_cycles   = 0;
  int     cycles_of_frame [MAX_FRAMES];

  // FRAME_CYCLES while a frame runs
  logic [31:0] frame_cycles_held = '0;
  logic [31:0] late_counts [$];
  int          core_resets       = 0;
  int          zero_counts_read  = 0;
  int          held_counts_read  = 0;

  task automatic finish_run();
    if (frames_checked > 0) begin
      $display("FRAME_CYCLES read in running frames: %0d as 0, %0d as the last frame's count", zero_counts_read,
               held_counts_read);
      if (zero_counts_read == 0)
        fail("frame_cycles", "no read of FRAME_CYCLES in a frame before any completed one");
      if (frames_checked > 1 && held_counts_read == 0)
        fail("frame_cycles", "no read of FRAME_CYCLES in a frame after a completed one");
    end
    if (failures == 0) begin
      $display("frames checked %0d, clk cycles %0d", frames_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  task automatic abandon_run(input string reason);
    fail("bench", reason);
    finish_run();
  endtask

  task automatic need_frames(input int frames);
    if (frame_count < frames)
      abandon_run($sformatf("run %s needs %0d frames, case %s has %0d", test_name, frames, case_name, frame_count));
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic check_status(input logic [31:0] status);
    if (status[STATUS_DONE] && frame_running && !u_sink.complete)
      fail("status", $sformatf("STATUS.done reads 1 with %0d of %0d pixels accepted", u_sink.received, u_sink.total));
    if (start_outstanding && !status[STATUS_BUSY] && !status[STATUS_DONE])
      fail("status", $sformatf("a started frame reads neither busy nor done, %0d of %0d pixels accepted",
                               u_sink.received, u_sink.total));
    if (status[31:4] != 0)
      fail("status", $sformatf("unused STATUS bits read 0x%08h", status));
  endtask

  // Register contents as last written in full, so that a frame rewrites
  // only the registers it changes. A lite reset returns every one to 0.
  logic [31:0] written [64];
  bit          written_known [64];

  function automatic void reset_written();
    foreach (written[i]) begin
      written[i]       = '0;
      written_known[i] = 1;
    end
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit         done;
    u_lite.write(address, data, strobes, response, done);
    written_known[address / 4] = done && response == RESP_OKAY && strobes == 4'hF;
    written[address / 4]       = data & writable_bits(address);
    if (!done)
      fail("lite", $sformatf("write of 0x%08h to 0x%02h did not complete", data, address));
    else if (response != expected)
      fail("lite", $sformatf("write to 0x%02h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit         done;
    u_lite.read(address, data, response, done);
    if (!done)
      fail("lite", $sformatf("read of 0x%02h did not complete", address));
    else if (response != expected)
      fail("lite", $sformatf("read of 0x%02h answered %0d, expected %0d", address, response, expected));
    else if (address == REG_STATUS)
      check_status(data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string why);
    logic [31:0] data;
    read_register(address, data);
    if (data != value)
      fail("register", $sformatf("0x%02h reads 0x%08h, expected 0x%08h (%s)", address, data, value, why));
  endtask

  // A read that ends before the last pixel is accepted must see the held
  // count. One that ends later may see the new count as well, and is judged
  // when the frame closes.
  task automatic check_running_count(input string where);
    logic [31:0] data;
    int          resets;
    resets = core_resets;
    read_register(REG_FRAME_CYCLES, data);
    if (core_resets != resets)
      return;
    if (u_sink.complete) begin
      late_counts.push_back(data);
      return;
    end
    if (frame_cycles_held == 0)
      zero_counts_read++;
    else
      held_counts_read++;
    if (data != frame_cycles_held)
      fail("frame_cycles", $sformatf("FRAME_CYCLES reads %0d %s with %0d of %0d pixels accepted, expected %0d",
                                     data, where, u_sink.received, u_sink.total, frame_cycles_held));
  endtask

  // Bounds of a completed frame's count. The frame's pixels lie inside it,
  // and it begins after the start write.
  function automatic longint least_count();
    return u_sink.last_accept - u_sink.first_accept + 1;
  endfunction

  function automatic longint most_count();
    return u_sink.last_accept - start_cycle + 1;
  endfunction

  function automatic bit count_in_bounds(input logic [31:0] count);
    return longint'(count) >= least_count() && longint'(count) <= most_count();
  endfunction

  // Pixel counts at which a running frame has FRAME_CYCLES read
  function automatic int count_mark(input int index);
    case (index)
      0:       return u_sink.total / 4;
      1:       return u_sink.total / 2;
      2:       return 3 * u_sink.total / 4;
      3:       return u_sink.total - 1;
      default: return u_sink.total + 1;
    endcase
  endfunction

  task automatic check_count_marks(inout int mark);
    if (u_sink.received < count_mark(mark) || u_sink.complete)
      return;
    while (u_sink.received >= count_mark(mark))
      mark++;
    check_running_count($sformatf("past %0d pixels", count_mark(mark - 1)));
  endtask

  task automatic set_irq_enable(input bit enable);
    if (enable)
      irq_enable_expected = 1;
    write_register(REG_IRQ_ENABLE, {31'd0, enable});
    irq_grace_until     = cycle + IRQ_GRACE;
    irq_enable_expected = enable;
  endtask

  task automatic program_frame(input int frame);
    logic [31:0] stored;
    for (int address = 'h10; address < 'hC4; address += 4) begin
      stored = writable_bits(8'(address));
      if (stored != 0 && !(written_known[address / 4]
                           && written[address / 4] == (frame_regs[frame][address / 4] & stored)))
        write_register(8'(address), frame_regs[frame][address / 4]);
    end
  endtask

  task automatic check_program(input int frame);
    logic [31:0] data;
    logic [31:0] stored;
    for (int address = 'h10; address < 'hC4; address += 4) begin
      stored = writable_bits(8'(address));
      if (stored == 0)
        continue;
      read_register(8'(address), data);
      if (data != (frame_regs[frame][address / 4] & stored))
        fail("register", $sformatf("0x%02h reads 0x%08h after writing 0x%08h", address, data,
                                   frame_regs[frame][address / 4]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // DRAM reads
  // ---------------------------------------------------------------------------

  function automatic bit pair_inside(input int px, input int py, input int pz);
    return px >= 0 && py >= 0 && pz >= 0 && px < u_dram.pairs_x && py < u_dram.pairs_y && pz < u_dram.pairs_z;
  endfunction

  function automatic bit pair_of_brick(input int brick [3], input int px, input int py, input int pz);
    return px >= brick[0] >> 1 && px <= (brick[0] + 1) >> 1 && py >= brick[1] && py <= brick[1] + 1
           && pz >= brick[2] && pz <= brick[2] + 1;
  endfunction

  task automatic check_reads(input int frame);
    int brick [3];
    int first [3];
    int neighbour [3];
    int axis;
    int moving;
    bit found;
    bit wanted;
    bit read;

    // empty bricks need no pairs
    if (every_brick_empty(frame) && u_dram.volume_bursts != 0)
      fail("dram", $sformatf("frame %0d read %0d brick pairs, but every brick is empty", frame, u_dram.volume_bursts));

    // With one step axis and one starting brick, the first lookup finds the
    // prefetch queue empty. A pair of the next brick along that axis must
    // then be read, whether or not a ray ever reaches it.
    moving = 0;
    axis   = 0;
    for (int a = 0; a < 3; a++)
      if (step_of(frame, a) != 0) begin
        moving++;
        axis = a;
      end
    if (moving != 1 || u_dram.region_errors)
      return;
    found = 0;
    for (int y = 0; y < image_height(frame); y++)
      for (int x = 0; x < image_width(frame); x++)
        if (first_brick(frame, x, y, brick)) begin
          if (found && (brick[0] != first[0] || brick[1] != first[1] || brick[2] != first[2]))
            return;
          first = brick;
          found = 1;
        end
    if (!found || brick_empty(frame, first[0], first[1], first[2]))
      return;
    neighbour        = first;
    neighbour[axis] += step_of(frame, axis) > 0 ? 1 : -1;
    if (neighbour[axis] < 0)
      return;

    wanted = 0;
    read   = 0;
    for (int pz = neighbour[2]; pz <= neighbour[2] + 1; pz++)
      for (int py = neighbour[1]; py <= neighbour[1] + 1; py++)
        for (int px = neighbour[0] >> 1; px <= (neighbour[0] + 1) >> 1; px++)
          if (pair_inside(px, py, pz) && !pair_of_brick(first, px, py, pz)) begin
            wanted = 1;
            read  |= u_dram.pair_read(px, py, pz);
          end
    if (wanted && !read)
      fail("prefetch", $sformatf("frame %0d starts in brick (%0d, %0d, %0d), but no pair of brick (%0d, %0d, %0d) was read",
                                 frame, first[0], first[1], first[2], neighbour[0], neighbour[1], neighbour[2]));
    else if (wanted)
      $display("frame %0d: prefetch of brick (%0d, %0d, %0d) seen", frame, neighbour[0], neighbour[1], neighbour[2]);
  endtask

  function automatic int brick_depth(input int frame, input int brick [3]);
    int depth;
    depth = 0;
    for (int axis = 0; axis < 3; axis++)
      if (step_of(frame, axis) > 0)
        depth += brick[axis];
      else if (step_of(frame, axis) < 0)
        depth += 63 - brick[axis];
    return depth;
  endfunction

  // Pairs of a brick and its apron inside the volume, as {pz, py, px}
  function automatic int brick_pairs(input int brick [3], output int pairs [8][3]);
    int count;
    count = 0;
    for (int pz = brick[2]; pz <= brick[2] + 1; pz++)
      for (int py = brick[1]; py <= brick[1] + 1; py++)
        for (int px = brick[0] >> 1; px <= (brick[0] + 1) >> 1; px++)
          if (pair_inside(px, py, pz)) begin
            pairs[count] = '{px, py, pz};
            count++;
          end
    return count;
  endfunction

  function automatic bit pair_listed(input int pair [3], input int pairs [8][3], input int count);
    for (int i = 0; i < count; i++)
      if (pairs[i][0] == pair[0] && pairs[i][1] == pair[1] && pairs[i][2] == pair[2])
        return 1;
    return 0;
  endfunction

  // In a one-packet frame whose eight rays start in eight bricks, every ray
  // waits at the start and the tile fills its five slots with the five
  // front-most bricks by depth, ties to the lower ray. The other three are
  // asked for only once a slot is free again, which takes a delivery and the
  // ray's samples in that brick, while the five reach the top before its
  // region tables are loaded. So every front brick is read before any rear
  // one. The check needs pair sets that no other brick of the packet, nor a
  // prefetch one step on from a front brick, shares. An 8 x 2 frame whose
  // first packet misses whole is checked the same way, on its second packet.
  //
  // With THRESHOLD 4095 no ray ends early, so a front slot is free only after
  // its brick has arrived and its ray has issued every sample in it, one
  // issue slot in eight. No rear pair can be read before that.
  task automatic check_first_requests(input int frame);
    int     brick   [RAYS][3];
    int     pairs   [RAYS][8][3];
    int     count   [RAYS];
    int     depth   [RAYS];
    bit     front   [RAYS];
    int     ahead   [3];
    int     shared  [8][3];
    int     shared_count;
    int     rank;
    longint read;
    longint earliest;
    longint front_start;
    longint rear_first;
    int     rear_ray;
    int     first_x;
    longint arrival;
    longint slot_free;
    longint position [3];
    longint samples;
    longint steps;
    int     skipped  [3];

    if (image_height(frame) != 2 || u_dram.region_errors)
      return;
    if (image_width(frame) == 8) begin
      for (int ray = 0; ray < RAYS; ray++)
        if (first_brick(frame, ray & 3, ray >> 2, skipped))
          return;
      first_x = 4;
    end else if (image_width(frame) == 4) begin
      first_x = 0;
    end else begin
      return;
    end
    for (int ray = 0; ray < RAYS; ray++) begin
      if (!first_brick(frame, first_x + (ray & 3), ray >> 2, brick[ray]))
        return;
      if (brick_empty(frame, brick[ray][0], brick[ray][1], brick[ray][2]))
        return;
      count[ray] = brick_pairs(brick[ray], pairs[ray]);
      depth[ray] = brick_depth(frame, brick[ray]);
    end
    for (int ray = 0; ray < RAYS; ray++)
      for (int other = 0; other < RAYS; other++)
        if (other != ray)
          for (int i = 0; i < count[ray]; i++)
            if (pair_listed(pairs[ray][i], pairs[other], count[other]))
              return;

    for (int ray = 0; ray < RAYS; ray++) begin
      rank = 0;
      for (int other = 0; other < RAYS; other++)
        if (depth[other] < depth[ray] || (depth[other] == depth[ray] && other < ray))
          rank++;
      front[ray] = rank < BRICK_SLOTS;
    end

    for (int ray = 0; ray < RAYS; ray++)
      for (int axis = 0; axis < 3; axis++)
        if (front[ray] && step_of(frame, axis) != 0) begin
          ahead        = brick[ray];
          ahead[axis] += step_of(frame, axis) > 0 ? 1 : -1;
          shared_count = brick_pairs(ahead, shared);
          for (int other = 0; other < RAYS; other++)
            if (!front[other])
              for (int i = 0; i < count[other]; i++)
                if (pair_listed(pairs[other][i], shared, shared_count))
                  return;
        end

    front_start = 0;
    rear_first  = -1;
    rear_ray    = 0;
    for (int ray = 0; ray < RAYS; ray++) begin
      earliest = -1;
      for (int i = 0; i < count[ray]; i++) begin
        read = u_dram.first_read(pairs[ray][i][0], pairs[ray][i][1], pairs[ray][i][2]);
        if (read >= 0 && (earliest < 0 || read < earliest))
          earliest = read;
      end
      if (front[ray] && earliest < 0)
        fail("requests", $sformatf("frame %0d: no pair of ray %0d's first brick was read", frame, ray));
      else if (front[ray] && earliest > front_start)
        front_start = earliest;
      else if (!front[ray] && earliest >= 0 && (rear_first < 0 || earliest < rear_first)) begin
        rear_first = earliest;
        rear_ray   = ray;
      end
    end
    if (rear_first >= 0 && rear_first <= front_start)
      fail("requests", $sformatf("frame %0d: ray %0d, behind five others, had its brick read in cycle %0d, before every front brick (cycle %0d)",
                                 frame, rear_ray, rear_first, front_start));
    else
      $display("frame %0d: front bricks read by cycle %0d, rear bricks from cycle %0d", frame, front_start, rear_first);

    // earliest free slot
    if (frame_regs[frame][REG_THRESHOLD / 4][11:0] != 12'hFFF || rear_first < 0)
      return;
    slot_free = -1;
    for (int ray = 0; ray < RAYS; ray++) begin
      if (!front[ray])
        continue;
      arrival = 0;
      for (int i = 0; i < count[ray]; i++) begin
        read = u_dram.first_read(pairs[ray][i][0], pairs[ray][i][1], pairs[ray][i][2]);
        if (read + 4 > arrival)
          arrival = read + 4;
      end
      arrival += u_dram.latency;
      void'(ray_setup(frame, first_x + (ray & 3), ray >> 2, position, steps));
      samples = 0;
      while (samples < steps && (position[0] + samples * step_of(frame, 0)) >> 14 == brick[ray][0]
             && (position[1] + samples * step_of(frame, 1)) >> 14 == brick[ray][1]
             && (position[2] + samples * step_of(frame, 2)) >> 14 == brick[ray][2])
        samples++;
      arrival += RAYS * (samples - 1);
      if (slot_free < 0 || arrival < slot_free)
        slot_free = arrival;
    end
    if (rear_first <= slot_free)
      fail("requests", $sformatf("frame %0d: ray %0d's brick read in cycle %0d, but no front slot can be free before cycle %0d",
                                 frame, rear_ray, rear_first, slot_free));
    else
      $display("frame %0d: first front slot free from cycle %0d", frame, slot_free);
  endtask

  // ---------------------------------------------------------------------------
  // Frame steps
  // ---------------------------------------------------------------------------

  task automatic prepare_frame(input int frame);
    int errors [$];
    for (int i = 0; i < int'(frame_setup[frame][6]) && i < 8; i++)
      errors.push_back(int'(frame_setup[frame][7 + i]));
    u_dram.map_volume(frame_address(frame, REG_VOLUME_ADDR_LO), frame_volume(frame), errors);
    if (!u_dram.map_regions(frame_address(frame, REG_REGION_MIN_LO), frame_address(frame, REG_REGION_MAX_LO),
                            frame_file(frame, "region_min"), frame_file(frame, "region_max")))
      fail("case", $sformatf("region table files of frame %0d are short", frame));
    u_dram.latency = frame_setup[frame][15] > 0 ? int'(frame_setup[frame][15]) : 100;
    u_dram.steady  = frame_setup[frame][16][0];
    u_dram.clear_counters();
    if (!u_sink.arm(frame_file(frame, "pixels"), image_width(frame), image_height(frame)))
      fail("case", $sformatf("pixel file of frame %0d is short", frame));
    u_sink.stall_cycles = 0;
  endtask

  task automatic start_frame();
    u_dram.reads_allowed = 1;
    frame_running        = 1;
    start_cycle          = cycle;
    write_register(REG_CONTROL, 32'd1);
    start_outstanding    = 1;
    check_running_count("after the start write");
  endtask

  function automatic void frame_ended();
    frame_running        = 0;
    start_outstanding    = 0;
    done_uncleared       = 1;
    u_dram.reads_allowed = 0;
    if (u_dram.open != 0)
      fail("done", $sformatf("done with %0d read bursts outstanding", u_dram.open));
  endfunction

  function automatic longint idle_cycles();
    longint latest;
    latest = u_dram.last_activity > u_sink.last_activity ? u_dram.last_activity : u_sink.last_activity;
    latest = latest > start_cycle ? latest : start_cycle;
    return cycle - latest;
  endfunction

  task automatic wait_irq();
    longint deadline;
    int     mark;
    deadline = cycle + frame_limit;
    mark     = 0;
    while (!irq) begin
      @(negedge clk);
      check_count_marks(mark);
      if (cycle > deadline)
        abandon_run($sformatf("no irq within %0d cycles, %0d of %0d pixels accepted", frame_limit,
                              u_sink.received, u_sink.total));
      if (idle_cycles() > IDLE_LIMIT)
        abandon_run($sformatf("no port activity for %0d cycles, %0d of %0d pixels accepted", IDLE_LIMIT,
                              u_sink.received, u_sink.total));
    end
    if (!u_sink.complete)
      fail("irq", $sformatf("irq with %0d of %0d pixels accepted", u_sink.received, u_sink.total));
    frame_ended();
  endtask

  // Polls STATUS every 24 cycles until the last pixel, then back to back with
  // an extra lite_clk cycle after every second read, so that the reads after
  // the last pixel land on both phases and catch busy falling before done.
  task automatic wait_done_polled();
    logic [31:0] status;
    longint      deadline;
    int          polls;
    int          mark;
    deadline = cycle + frame_limit;
    polls    = 0;
    mark     = 0;
    forever begin
      check_count_marks(mark);
      read_register(REG_STATUS, status);
      if (status[STATUS_DONE])
        break;
      if (cycle > deadline)
        abandon_run($sformatf("STATUS.done not set within %0d cycles, %0d of %0d pixels accepted",
                              frame_limit, u_sink.received, u_sink.total));
      if (idle_cycles() > IDLE_LIMIT)
        abandon_run($sformatf("no port activity for %0d cycles, %0d of %0d pixels accepted", IDLE_LIMIT,
                              u_sink.received, u_sink.total));
      for (int wait_cycles = 0; wait_cycles < 24 && !u_sink.complete; wait_cycles++)
        @(posedge clk);
      if (u_sink.complete) begin
        polls++;
        if (polls % 2 == 0)
          repeat (2) @(posedge clk);
      end
    end
    frame_ended();
  endtask

  task automatic close_frame(input int frame, input bit ignored_expected = 0);
    logic [31:0] status;
    logic [31:0] frame_cycles;
    bit          error_expected;

    if (!u_sink.complete)
      fail("frame", $sformatf("frame %0d done with %0d of %0d pixels", frame, u_sink.received, u_sink.total));
    error_expected = u_dram.error_bursts > 0;
    read_register(REG_STATUS, status);
    if (status[3:0] != {error_expected, ignored_expected, 2'b10})
      fail("status", $sformatf("frame %0d ends with STATUS 0x%01h, expected 0x%01h", frame, status[3:0],
                               {error_expected, ignored_expected, 2'b10}));
    if (irq != irq_enable_expected)
      fail("irq", $sformatf("irq is %0d after frame %0d with IRQ_ENABLE %0d", irq, frame, irq_enable_expected));

    if (u_dram.tables_begun != 1)
      fail("frame", $sformatf("frame %0d read its region tables %0d times for one start", frame, u_dram.tables_begun));

    read_register(REG_FRAME_CYCLES, frame_cycles);
    if (!count_in_bounds(frame_cycles))
      fail("frame", $sformatf("FRAME_CYCLES %0d outside %0d to %0d", frame_cycles, least_count(), most_count()));
    foreach (late_counts[i])
      if (late_counts[i] != frame_cycles_held && late_counts[i] != frame_cycles)
        fail("frame_cycles", $sformatf("FRAME_CYCLES read %0d after the last pixel of frame %0d, neither %0d before it nor its own %0d",
                                       late_counts[i], frame, frame_cycles_held, frame_cycles));
    late_counts.delete();
    frame_cycles_held       = frame_cycles;
    last_frame_cycles       = int'(frame_cycles);
    cycles_of_frame[frame]  = int'(frame_cycles);
    check_reads(frame);
    check_first_requests(frame);

    write_register(REG_STATUS, 32'hE);
    irq_grace_until = cycle + IRQ_GRACE;
    done_uncleared  = 0;
    read_register(REG_STATUS, status);
    if (status[3:0] != 4'h0)
      fail("status", $sformatf("STATUS reads 0x%01h after clearing its sticky bits", status[3:0]));
    u_sink.disarm();
    frames_checked++;
    $display("frame %0d of %s: %0d x %0d pixels, FRAME_CYCLES %0d, bursts %0d (%0d region, %0d with errors), stall cycles %0d",
             frame, case_name, u_sink.width, u_sink.height, frame_cycles, u_dram.bursts, u_dram.region_bursts,
             u_dram.error_bursts, u_sink.stall_cycles);
  endtask

  task automatic run_frame(input int frame, input bit use_irq);
    prepare_frame(frame);
    program_frame(frame);
    set_irq_enable(use_irq);
    start_frame();
    if (use_irq)
      wait_irq();
    else
      wait_done_polled();
    close_frame(frame);
  endtask

  // No read, pixel or busy may follow a finished or abandoned frame.
  task automatic expect_quiet(input int cycles);
    logic [31:0] status;
    int          begun;
    u_dram.reads_allowed = 0;
    u_sink.disarm();
    begun = u_dram.tables_begun;
    repeat (cycles) @(posedge clk);
    read_register(REG_STATUS, status);
    if (status[STATUS_BUSY])
      fail("status", "busy without a start");
    if (u_dram.tables_begun != begun)
      fail("frame", "a frame began without a start");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Assertion lands in the middle of a clk cycle, an eighth of a period after
  // a falling edge, either the next one or the one just passed.
  // With bypass set, test_mode is high for the first cycles of the reset, so
  // the port value must act at the first edge without the synchronizer.
  task automatic pulse_reset(input bit core, input bit lite, input bit next_fall = 1, input bit bypass = 0);
    realtime release_time;
    if (next_fall)
      @(negedge clk);
    #(period_ns / 8);
    release_time = $realtime + period_ns * RESET_CYCLES;
    test_mode    = bypass;
    if (core) begin
      rst_n             = 1'b0;
      frame_running     = 0;
      start_outstanding = 0;
    end
    if (lite) begin
      lite_rst_n          = 1'b0;
      irq_enable_expected = 0;
      done_uncleared      = 0;
      reset_written();
    end
    if (bypass) begin
      @(negedge clk);
      if (core && (m_axi_arvalid || m_axi_rready || m_axis_tvalid))
        fail("reset", $sformatf("arvalid %0d rready %0d tvalid %0d one edge after rst_n fell in test mode",
                                m_axi_arvalid, m_axi_rready, m_axis_tvalid));
      repeat (2) @(negedge clk);
      test_mode = 1'b0;
    end
    #(release_time - $realtime);
    if (core)
      rst_n = 1'b1;
    if (lite)
      lite_rst_n = 1'b1;
    irq_grace_until = cycle + 2 * RESET_LAG;
  endtask

  // The sink holds the frame's last pixel, so the frame cannot end before the
  // reset is placed.
  task automatic wait_mid_traffic();
    longint deadline;
    deadline = cycle + frame_limit;
    while (!(u_dram.open > 0 && u_sink.received > 0) && !(u_sink.received == u_sink.total - 1 && m_axis_tvalid)) begin
      @(posedge clk);
      if (cycle > deadline || idle_cycles() > IDLE_LIMIT)
        abandon_run("no traffic to place the reset in");
    end
    $display("reset placed with %0d read bursts open, %0d of %0d pixels accepted, tvalid %0d",
             u_dram.open, u_sink.received, u_sink.total, m_axis_tvalid);
  endtask

  function automatic void expect_open_reads();
    if (u_dram.open == 0)
      fail("reset", "rst_n placed with no read burst outstanding, so stale beats are not tested");
  endfunction

  task automatic hold_last_pixel(input bit hold);
    u_sink.hold_last = hold ? 1 << 30 : 0;
    u_sink.hold_left = u_sink.hold_last;
  endtask

  // Ends at a falling edge with a pixel offered and tready held low for the
  // last HELD_EDGES edges, so that a reset placed next finds tvalid waiting.
  task automatic hold_offered_pixel();
    longint deadline;
    int     held;
    u_sink.stopped = 1;
    deadline       = cycle + HOLD_LIMIT;
    held           = 0;
    while (held < HELD_EDGES) begin
      @(negedge clk);
      held = m_axis_tvalid && !m_axis_tready ? held + 1 : 0;
      if (cycle > deadline)
        abandon_run("no pixel offered to hold at the core reset");
    end
    $display("pixel held for the reset with %0d read bursts open", u_dram.open);
  endtask

  // A region table burst waits with arready held low when rst_n falls, and
  // the frame is abandoned.
  task automatic reset_waiting_address(input int frame);
    longint deadline;
    prepare_frame(frame);
    program_frame(frame);
    set_irq_enable(0);
    u_dram.address_stop = 1;
    start_frame();
    deadline = cycle + HOLD_LIMIT;
    while (!m_axi_arvalid) begin
      @(negedge clk);
      if (cycle > deadline)
        abandon_run("no read burst offered to hold at the core reset");
    end
    repeat (HELD_EDGES) @(negedge clk);
    if (!m_axi_arvalid)
      fail("reset", "rst_n placed with no read address waiting, so arvalid in reset is not tested");
    pulse_reset(1, 0, 0);
    u_dram.address_stop  = 0;
    u_dram.reads_allowed = 0;
    u_sink.disarm();
    expect_register(REG_STATUS, 32'd0, "first access after the core reset");
    expect_quiet(QUIET_CYCLES);
  endtask

  // A lite reset while the slave offers a response that the master holds
  // off. The write case places the reset just before a lite_clk edge and
  // the read case a clk cycle earlier.
  task automatic reset_held_response(input bit write_side);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      deadline;
    int          held;
    u_lite.hold_responses = 1;
    fork
      if (write_side)
        u_lite.write(REG_TABLE, 32'h5A5A_5A5A, 4'hF, response, done);
      else
        u_lite.read(REG_PARAMS, data, response, done);
      begin
        deadline = cycle + HOLD_LIMIT;
        held     = 0;
        while (held < 2 * HELD_EDGES || lite_clk_en != write_side) begin
          @(negedge clk);
          held = (write_side ? s_axil_bvalid : s_axil_rvalid) ? held + 1 : 0;
          if (cycle > deadline)
            abandon_run($sformatf("no %s response offered to hold at the lite reset", write_side ? "write" : "read"));
        end
        pulse_reset(0, 1, 0);
      end
    join
    u_lite.hold_responses = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int core_reset_edges = 0;
  int lite_reset_edges = 0;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (lite_clk_en)
      lite_reset_edges = lite_rst_n ? 0 : lite_reset_edges + 1;

    // Valids are low at every edge that samples their reset low, and an
    // unknown valid counts as high. In test mode the resets act on the units
    // directly and the valids fall one edge later, which pulse_reset checks.
    if (!rst_n && !test_mode && (m_axi_arvalid !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("reset", $sformatf("arvalid %b tvalid %b at clk edge %0d with rst_n low",
                              m_axi_arvalid, m_axis_tvalid, core_reset_edges));
    if (lite_clk_en && !lite_rst_n && !test_mode && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("reset", $sformatf("bvalid %b rvalid %b at lite_clk edge %0d with lite_rst_n low",
                              s_axil_bvalid, s_axil_rvalid, lite_reset_edges));
  end

  always @(negedge rst_n) begin
    core_resets++;
    frame_cycles_held = '0;
    late_counts.delete();
  end

  // ports idle while their logic is in reset
  always @(negedge clk) begin
    if (core_reset_edges >= RESET_LAG && (m_axi_arvalid || m_axi_rready || m_axis_tvalid))
      fail("reset", $sformatf("arvalid %0d rready %0d tvalid %0d while rst_n is low",
                              m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    if (lite_reset_edges >= RESET_LAG
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq))
      fail("reset", "an AXI4-Lite ready or valid, or irq, is high while lite_rst_n is low");
  end

  // irq only for a finished frame with IRQ_ENABLE set
  always @(negedge clk) begin
    if (lite_rst_n && cycle > irq_grace_until && irq) begin
      if (!irq_enable_expected)
        fail("irq", "irq is high while IRQ_ENABLE is 0");
      else if (frame_running && !u_sink.complete)
        fail("irq", $sformatf("irq with %0d of %0d pixels accepted", u_sink.received, u_sink.total));
      else if (!frame_running && !done_uncleared)
        fail("irq", "irq is high with no finished frame");
    end
  end

  always @(posedge irq)
    irq_rise = cycle;

  always @(posedge clk)
    if (cycle > run_limit)
      abandon_run($sformatf("watchdog: run longer than %0d cycles", run_limit));

  always @(posedge clk)
    if (failures >= 200)
      abandon_run("too many failed checks");

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] params;
    int          tiles;
    int          packets;
    real         samples_per_tile_cycle;

    // The figure comes from frame 0 alone, so it must be the sustained workload.
    if (frame_regs[0][REG_VOLUME_DIM / 4] != {3'd0, 9'd128, 1'b0, 9'd128, 1'b0, 9'd128}
        || frame_regs[0][REG_IMAGE_DIM / 4] != {6'd0, 10'd32, 6'd0, 10'd32}
        || frame_regs[0][REG_THRESHOLD / 4] != 32'd4000 || frame_setup[0][15] != 32'd100)
      abandon_run($sformatf("frame 0 of case %s is not the sustained workload", case_name));
    run_frame(0, 1);
    read_register(REG_PARAMS, params);
    if (int'(params[7:0]) != TILE_ROWS)
      fail("register", $sformatf("PARAMS reads 0x%08h with TILE_ROWS %0d", params, TILE_ROWS));
    tiles = int'(params[7:0]) * int'(params[15:8]);
    if (tiles == 0 || last_frame_cycles == 0)
      abandon_run("no throughput figure, PARAMS or FRAME_CYCLES reads 0");
    samples_per_tile_cycle = real'(frame_setup[0][5]) / (real'(tiles) * real'(last_frame_cycles));

    // The throughput is claimed at the built size only
    if (TILE_ROWS != CLAIMED_ROWS)
      $display("throughput bar of %0.1f not applied at TILE_ROWS %0d, since it is claimed at %0d rows only",
               LEAST_SAMPLES, TILE_ROWS, CLAIMED_ROWS);
    else if (samples_per_tile_cycle < LEAST_SAMPLES)
      fail("throughput", $sformatf("%0.4f samples per tile per cycle, below the required %0.1f",
                                   samples_per_tile_cycle, LEAST_SAMPLES));
    $display("tiles %0d, composited samples %0d", tiles, frame_setup[0][5]);
    $display("dram bursts %0d, beats %0d, most open %0d, address wait cycles %0d, data wait cycles %0d",
             u_dram.bursts, u_dram.beats, u_dram.most_open, u_dram.address_waits, u_dram.data_waits);
    $display("stream pixels %0d, stall cycles %0d", u_sink.pixels_total, u_sink.stall_cycles);
    $display("FIGURE samples_per_tile_cycle %0.4f", samples_per_tile_cycle);
    $display("FIGURE cycles %0d", last_frame_cycles);
    expect_quiet(QUIET_CYCLES);

    // Every ray of frame 1 misses, so a tile hands its packet back within a
    // few cycles and waits for the next descriptor. The frame then shows how
    // fast ray setup fills the descriptor queue.
    need_frames(2);
    run_frame(1, 0);
    packets = image_width(1) * image_height(1) / 8;
    $display("%0d packets that miss in %0d cycles", packets, last_frame_cycles);
    if (last_frame_cycles > SETUP_CYCLES * packets)
      fail("scheduler", $sformatf("%0d packets took %0d cycles, over %0d a packet", packets, last_frame_cycles,
                                  SETUP_CYCLES));
    expect_quiet(QUIET_CYCLES);
  endtask

  task automatic run_basic();
    logic [31:0] data;

    // reset values
    for (int address = 0; address < 'h100; address += 4)
      if (address != REG_CONTROL && address != REG_PARAMS && is_mapped(8'(address)))
        expect_register(8'(address), 32'd0, "reset value");
    read_register(REG_PARAMS, data);
    if (data[31:16] != 0 || data[15:8] != 8'd3 || data[7:0] != 8'(TILE_ROWS))
      fail("register", $sformatf("PARAMS reads 0x%08h", data));
    expect_register(REG_CONTROL, 32'd0, "CONTROL reads 0");

    // byte strobes
    write_register(REG_THRESHOLD, 32'h0000_0ABC);
    write_register(REG_THRESHOLD, 32'h0000_0F00, 4'b0001);
    expect_register(REG_THRESHOLD, 32'h0000_0A00, "low byte written alone");
    write_register(REG_THRESHOLD, 32'h0000_05FF, 4'b0010);
    expect_register(REG_THRESHOLD, 32'h0000_0500, "second byte written alone");
    write_register(REG_TABLE + 8'd64, 32'h1122_3344);
    write_register(REG_TABLE + 8'd64, 32'hAA00_0000, 4'b1000);
    expect_register(REG_TABLE + 8'd64, 32'hAA22_3344, "top byte written alone");
    write_register(REG_CONTROL, 32'h0000_0001, 4'b1110);
    expect_quiet(QUIET_CYCLES);

    // two frames back to back
    prepare_frame(0);
    program_frame(0);
    check_program(0);
    set_irq_enable(1);
    start_frame();
    wait_irq();
    close_frame(0);
    for (int frame = 1; frame < frame_count; frame++)
      run_frame(frame, 0);
    expect_quiet(QUIET_CYCLES);

    need_frames(4);
    check_side_by_side(2, 3);
  endtask

  // The second frame repeats the one packet of the first on several tiles
  // at once. U and V are 0, so every ray of both frames crosses the same
  // bricks, and requests that meet are served by one assembly. No packet
  // waits for another when there are no more packets than tiles, so a lost
  // tile, which doubles the time, is caught with half a packet time to spare.
  task automatic check_side_by_side(input int single, input int repeated);
    logic [31:0] params;
    int          tiles;
    int          packets;
    bit          same;

    read_register(REG_PARAMS, params);
    tiles   = int'(params[7:0]) * int'(params[15:8]);
    packets = image_width(repeated) * image_height(repeated) / 8;
    same    = image_width(single) * image_height(single) == 8 && packets > 1;
    for (int address = 'h10; address < 'hC4; address += 4)
      if (address != REG_IMAGE_DIM && (address < 'h60 || address >= 'h80))
        same &= frame_regs[single][address / 4] == frame_regs[repeated][address / 4]
                && (address < 'h30 || address >= 'h50 || frame_regs[single][address / 4] == 0);
    if (!same)
      abandon_run($sformatf("frames %0d and %0d of case %s are not one packet and its copies on %0d tiles",
                            single, repeated, case_name, tiles));
    if (packets > tiles)
      abandon_run($sformatf("frame %0d of case %s has %0d packets for %0d tiles, so the bound cannot be judged",
                            repeated, case_name, packets, tiles));
    $display("one packet in %0d cycles, %0d packets side by side in %0d cycles", cycles_of_frame[single], packets,
             cycles_of_frame[repeated]);
    if (2 * cycles_of_frame[repeated] > 3 * cycles_of_frame[single])
      fail("scheduler", $sformatf("%0d packets on %0d tiles took %0d cycles, over 1.5 times the %0d of one packet",
                                  packets, tiles, cycles_of_frame[repeated], cycles_of_frame[single]));
  endtask

  // The DRAM refuses addresses in 30% of cycles, so that demand misses
  // queue up behind an address that is held on the port.
  task automatic run_frames();
    u_dram.ready_gap_percent = 30;
    for (int frame = 0; frame < frame_count; frame++) begin
      run_frame(frame, frame % 2 == 0);
      expect_quiet(QUIET_CYCLES);
    end
  endtask

  task automatic run_stall();
    u_sink.ready_percent     = 70;
    u_sink.stretch_length    = 800;
    u_sink.hold_last         = 400;
    u_sink.hold_second_last  = 300;
    u_dram.ready_gap_percent = 20;
    u_dram.beat_gap_percent  = 10;
    u_lite.response_delay_max = 3;
    for (int frame = 0; frame < frame_count; frame++) begin
      u_sink.stretch_every = image_width(frame) * image_height(frame) / 4;

      // Later frames take a pixel only now and then, so each stop bit falls
      // while the tiles of its column hold finished pixels, and rises again
      // a few pixels later. They open with a long stop and then single
      // pixels 8 cycles apart, so that every third one frees one entry of
      // the same FIFO while its tiles can fill the whole round trip.
      if (frame > 0) begin
        u_sink.ready_percent  = 20;
        u_sink.stretch_every  = 0;
        u_sink.lead_stop      = STALL_LEAD_STOP;
        u_sink.pulse_gap      = STALL_PULSE_GAP;
        u_sink.pulse_count    = STALL_PULSES;
      end
      prepare_frame(frame);
      program_frame(frame);
      set_irq_enable(1);
      start_frame();
      wait_done_polled();
      close_frame(frame);
      expect_quiet(QUIET_CYCLES);
    end
    u_sink.lead_stop   = 0;
    u_sink.pulse_count = 0;
  endtask

  task automatic run_empty();
    logic [31:0] status;

    need_frames(2);

    // running frame rewritten in mid-frame and started again while busy
    prepare_frame(0);
    program_frame(0);
    set_irq_enable(1);
    start_frame();
    program_frame(1);
    expect_register(REG_VOLUME_ADDR_HI, frame_regs[1][REG_VOLUME_ADDR_HI / 4], "rewritten in mid-frame");
    read_register(REG_STATUS, status);
    if (!status[STATUS_BUSY] || u_sink.complete)
      abandon_run("frame 0 ended before the rewrite and second start, so neither was tested");
    write_register(REG_CONTROL, 32'd1);
    wait_irq();
    close_frame(0, 1);
    expect_quiet(LONG_QUIET_CYCLES);

    // the rewritten registers act from the next start
    prepare_frame(1);
    start_frame();
    wait_irq();
    close_frame(1);
    expect_quiet(QUIET_CYCLES);

    if (frame_count > 2) begin
      run_frame(2, 0);
      expect_quiet(QUIET_CYCLES);
    end
    run_leaps(3);
  endtask

  // Every leap frame starts on the same phase of the tiles' issue counter, a
  // whole number of its periods after a core reset, and all its rays cross
  // empty bricks only. The last pixel then comes exactly 8 cycles later for
  // each issue slot that the ray takes beyond those of the first leap frame.
  task automatic run_leaps(input int first);
    longint finish [MAX_FRAMES];
    int     slots  [MAX_FRAMES];
    for (int frame = first; frame < frame_count; frame++) begin
      while (cycle % RAYS != 0)
        @(negedge clk);
      pulse_reset(1, 0, 0);
      repeat (RESET_CYCLES) @(posedge clk);
      prepare_frame(frame);
      if (!every_brick_empty(frame) || image_width(frame) * image_height(frame) != RAYS)
        abandon_run($sformatf("frame %0d of case %s is not one packet over empty bricks", frame, case_name));
      program_frame(frame);
      set_irq_enable(0);
      while (cycle % RAYS != 0)
        @(negedge clk);
      start_frame();
      wait_done_polled();
      close_frame(frame);

      finish[frame] = u_sink.last_accept - start_cycle;
      slots[frame]  = leap_slots(frame, 0, 0);
      $display("frame %0d: %0d issue slots, last pixel %0d cycles after the start", frame, slots[frame],
               finish[frame]);
      if (finish[frame] - finish[first] != RAYS * (slots[frame] - slots[first]))
        fail("leaps", $sformatf("frame %0d takes %0d issue slots and ends %0d cycles after frame %0d, which takes %0d, not %0d",
                                frame, slots[frame], finish[frame] - finish[first], first, slots[first],
                                RAYS * (slots[frame] - slots[first])));
      expect_quiet(QUIET_CYCLES);
    end
  endtask

  task automatic run_errors();
    logic [31:0] data;
    int          error_bursts;

    // unmapped and read-only addresses
    write_register(8'h2C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    read_register(8'h2C, data, RESP_SLVERR);
    if (data != 0)
      fail("register", $sformatf("unmapped 0x2C reads 0x%08h", data));
    write_register(8'hFC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    read_register(8'hC4, data, RESP_SLVERR);
    if (data != 0)
      fail("register", $sformatf("unmapped 0xC4 reads 0x%08h", data));
    read_register(REG_PARAMS, data);
    write_register(REG_PARAMS, ~data, 4'hF, RESP_SLVERR);
    expect_register(REG_PARAMS, data, "read-only");
    write_register(REG_FRAME_CYCLES, 32'h1234, 4'hF, RESP_SLVERR);
    expect_register(REG_FRAME_CYCLES, 32'd0, "read-only, no frame yet");

    error_bursts = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      run_frame(frame, 1);
      error_bursts += u_dram.error_bursts;
      if (frame_setup[frame][6] > 0 && u_dram.error_bursts == 0)
        fail("errors", $sformatf("frame %0d never read one of its %0d error pairs", frame, frame_setup[frame][6]));
      expect_quiet(QUIET_CYCLES);
    end
    $display("error bursts answered %0d", error_bursts);

    // Every region burst fails, so every region reads as 0. With TABLE[0]
    // transparent every brick is then empty. The pixels are not specified.
    if (!zero_opacity(frame_count - 1, 0))
      abandon_run($sformatf("the last frame of case %s has an opaque TABLE[0]", case_name));
    u_dram.region_errors = 1;
    u_sink.check_values  = 0;
    run_frame(frame_count - 1, 0);
    u_dram.region_errors = 0;
    u_sink.check_values  = 1;
    expect_quiet(QUIET_CYCLES);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;

    need_frames(2);
    reset_waiting_address(1);

    // a finished frame leaves FRAME_CYCLES set
    run_frame(1, 1);

    // frame abandoned with nothing pending, rst_n taken past the synchronizer
    u_sink.ready_percent = 60;
    hold_last_pixel(1);
    prepare_frame(0);
    program_frame(0);
    set_irq_enable(1);
    start_frame();
    wait_mid_traffic();
    expect_open_reads();
    fork
      pulse_reset(1, 0, 1, 1);
      begin
        repeat (RESET_LAG + 2) @(posedge clk);
        read_register(REG_STATUS, status);
        if (status[STATUS_BUSY])
          fail("status", "busy reads 1 while the core is in reset with no start pending");
      end
    join
    hold_last_pixel(0);
    u_sink.disarm();
    u_dram.reads_allowed = 0;
    expect_register(REG_STATUS, 32'd0, "first access after the core reset");
    expect_register(REG_FRAME_CYCLES, 32'd0, "cleared by the core reset");
    expect_quiet(LONG_QUIET_CYCLES);

    // Frame 1 is written in mid-frame and started during the reset, so a
    // pixel or read of the abandoned frame 0 after release is caught.
    hold_last_pixel(1);
    prepare_frame(0);
    u_dram.reads_allowed = 1;
    start_frame();
    program_frame(1);
    wait_mid_traffic();
    hold_offered_pixel();
    expect_open_reads();
    fork
      pulse_reset(1, 0, 0);
      begin
        repeat (RESET_LAG + 2) @(posedge clk);
        u_sink.stopped = 0;
        hold_last_pixel(0);
        prepare_frame(1);
        write_register(REG_CONTROL, 32'd1);
        frame_running     = 1;
        start_outstanding = 1;
        u_dram.reads_allowed = 1;
        read_register(REG_STATUS, status);
        if (!status[STATUS_BUSY])
          fail("status", "busy reads 0 with a start pending");
      end
    join
    wait_irq();
    close_frame(1);
    expect_quiet(LONG_QUIET_CYCLES);

    release_in_test_mode(1);
    expect_quiet(LONG_QUIET_CYCLES);
  endtask

  // rst_n rises while test_mode is high, so the core leaves reset on the
  // port's edge. test_mode falls two clk cycles later, once both
  // synchronizer stages hold the release, and the core must stay out of
  // reset. A start written during the reset then runs exactly once.
  task automatic release_in_test_mode(input int frame);
    logic [31:0] status;

    prepare_frame(frame);
    @(negedge clk);
    #(period_ns / 8);
    rst_n             = 1'b0;
    frame_running     = 0;
    start_outstanding = 0;
    repeat (RESET_LAG + 2) @(posedge clk);

    // start held by the lite side
    u_dram.reads_allowed = 1;
    start_cycle          = cycle;
    write_register(REG_CONTROL, 32'd1);
    frame_running     = 1;
    start_outstanding = 1;
    read_register(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      fail("status", "busy reads 0 with a start pending in the core reset");
    while (core_reset_edges < RESET_CYCLES)
      @(posedge clk);

    // release in test mode
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    #(period_ns / 8);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    test_mode       = 1'b0;
    irq_grace_until = cycle + 2 * RESET_LAG;

    wait_irq();
    close_frame(frame);
  endtask

  // Reads STATUS until a read is cut by the lite reset.
  task automatic poll_until_cut();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    do
      u_lite.read(REG_STATUS, data, response, done);
    while (done);
  endtask

  task automatic run_lite_reset();
    need_frames(2);

    // responses held off across the reset
    reset_held_response(1);
    expect_register(REG_TABLE, 32'd0, "written before the lite reset");
    reset_held_response(0);
    hold_last_pixel(1);
    prepare_frame(0);
    program_frame(0);
    set_irq_enable(1);
    start_frame();
    wait_mid_traffic();
    fork
      pulse_reset(0, 1);
      poll_until_cut();
    join
    hold_last_pixel(0);

    // reset values, then the frame completes on its shadow copy
    expect_register(REG_IRQ_ENABLE, 32'd0, "first access after the lite reset");
    expect_register(REG_VOLUME_DIM, 32'd0, "reset by lite_rst_n");
    expect_register(REG_TABLE + 8'd12, 32'd0, "reset by lite_rst_n");
    expect_register(REG_VOLUME_ADDR_LO, 32'd0, "reset by lite_rst_n");
    wait_done_polled();
    close_frame(0);
    expect_quiet(QUIET_CYCLES);

    run_frame(1, 1);
    expect_quiet(QUIET_CYCLES);
  endtask

  task automatic run_both_resets();
    need_frames(2);
    hold_last_pixel(1);
    prepare_frame(0);
    program_frame(0);
    set_irq_enable(1);
    start_frame();
    wait_mid_traffic();
    fork
      pulse_reset(1, 1);
      poll_until_cut();
    join
    hold_last_pixel(0);
    u_sink.disarm();
    u_dram.reads_allowed = 0;
    expect_register(REG_STATUS, 32'd0, "first access after both resets");
    expect_register(REG_IRQ_ENABLE, 32'd0, "reset by lite_rst_n");
    expect_register(REG_FRAME_CYCLES, 32'd0, "cleared by the core reset");
    expect_quiet(LONG_QUIET_CYCLES);

    run_frame(1, 1);
    expect_quiet(QUIET_CYCLES);
  endtask

  // Outcome of a reset in the start handshake, read from STATUS.busy after
  // release.
  task automatic settle_start(input int frame, input string where, input bit frame_required,
                              input bit frame_forbidden, output bit frame_ran);
    logic [31:0] status;
    repeat (24) @(posedge clk);
    read_register(REG_STATUS, status);
    frame_ran = status[STATUS_BUSY];
    $display("%s: busy %0d", where, frame_ran);
    if (frame_required && !frame_ran)
      fail("handshake", $sformatf("%s: busy reads 0, but the frame must run", where));
    if (frame_forbidden && frame_ran)
      fail("handshake", $sformatf("%s: busy reads 1, but the start must be lost", where));
    if (frame_ran) begin
      frame_running     = 1;
      start_outstanding = 1;
      wait_done_polled();
      close_frame(frame);
    end else begin
      if (status[STATUS_DONE])
        fail("handshake", $sformatf("%s: done reads 1 with no frame run", where));
      frame_running = 0;
      u_sink.disarm();
    end
    expect_quiet(QUIET_CYCLES);
  endtask

  // Outcome of a reset in the done handshake. The frame's pixels are all in,
  // so only busy falling and done are left to settle. A core reset clears
  // FRAME_CYCLES, and the frame's count stands after a lite reset.
  task automatic settle_done(input string where, input bit core);
    logic [31:0] status;
    logic [31:0] frame_cycles;
    int          polls;
    polls = 0;
    do begin
      repeat (8) @(posedge clk);
      read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] && polls < 40);
    if (status[STATUS_BUSY])
      fail("handshake", $sformatf("%s: busy still reads 1 after %0d polls", where, polls));
    $display("%s: done %0d", where, status[STATUS_DONE]);
    read_register(REG_FRAME_CYCLES, frame_cycles);
    if (core && frame_cycles != 0)
      fail("frame_cycles", $sformatf("%s: FRAME_CYCLES reads %0d, not cleared", where, frame_cycles));
    if (!core && !count_in_bounds(frame_cycles))
      fail("frame_cycles", $sformatf("%s: FRAME_CYCLES %0d outside %0d to %0d", where, frame_cycles, least_count(),
                                     most_count()));
    frame_cycles_held = frame_cycles;
    write_register(REG_STATUS, 32'hE);
    irq_grace_until = cycle + IRQ_GRACE;
    done_uncleared  = 0;
    expect_quiet(QUIET_CYCLES);
  endtask

  task automatic run_handshakes();
    bit    frame_ran;
    bit    accepted;
    bit    programmed;
    int    writes;
    longint base;
    logic [1:0] response;
    bit    written;
    string where;
    string kind_name [3] = '{"core", "lite", "both"};
    int    repeated;

    need_frames(2);

    // done in both phases of lite_clk_en
    for (int hold = 0; hold < 2; hold++) begin
      u_sink.hold_last = hold;
      run_frame(0, 1);
      expect_quiet(QUIET_CYCLES);
      $display("last pixel held %0d cycles, irq %0d cycles after it", hold, irq_rise - u_sink.last_accept);
    end
    u_sink.hold_last = 0;
    u_lite.response_delay_max = 2;

    // Every ray of the last frame misses the volume, so the loops below
    // repeat a frame that lasts little longer than its region table load.
    repeated   = frame_count - 1;
    programmed = 0;

    // a reset in each cycle of the start handshake
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < START_OFFSETS; offset++) begin
        where = $sformatf("%s reset %0d cycles after the start write", kind_name[kind], offset);
        prepare_frame(repeated);
        if (!programmed)
          program_frame(repeated);
        programmed = kind == 0;
        set_irq_enable(0);
        u_dram.reads_allowed = 1;
        frame_running        = 1;
        start_cycle          = cycle;
        writes               = u_lite.accepted_writes;
        fork
          u_lite.write(REG_CONTROL, 32'd1, 4'hF, response, written);
          begin
            @(negedge clk);
            base = cycle;
            while (cycle < base + offset)
              @(negedge clk);
            accepted = u_lite.accepted_writes != writes;
            pulse_reset(kind != 1, kind != 0, 0);
          end
        join
        settle_start(repeated, where, kind == 1 && accepted, kind == 2, frame_ran);
      end

    // A reset in each cycle of the done handshake. The sink holds the last
    // pixel and lets it go at a set cycle, so that a lite reset can be placed
    // before the done event as well. A core reset also resets the sink, so it
    // starts from the cycle after the last pixel.
    for (int kind = 0; kind < 2; kind++)
      for (int offset = kind == 0 ? 0 : -4; offset <= (kind == 0 ? 2 : 1); offset++) begin
        prepare_frame(repeated);
        if (!programmed)
          program_frame(repeated);
        programmed = kind == 0;
        set_irq_enable(1);
        hold_last_pixel(1);
        start_frame();

        // The pixels come before the region tables are in, so the last one
        // is held until every read has ended and done can follow it.
        while (!(u_sink.received == u_sink.total - 1 && m_axis_tvalid
                 && u_dram.region_bursts == 64 && u_dram.open == 0)) begin
          @(negedge clk);
          if (idle_cycles() > IDLE_LIMIT)
            abandon_run("no port activity before the last pixel");
        end
        base = cycle + 8;
        fork
          begin
            while (cycle < base)
              @(negedge clk);
            hold_last_pixel(0);
          end
          begin
            while (cycle < base + 2 + offset)
              @(negedge clk);
            if (kind == 0 && !u_sink.complete)
              fail("handshake", "the last pixel was not accepted before the core reset");
            frame_running     = 0;
            start_outstanding = 0;
            done_uncleared    = 1;
            pulse_reset(kind == 0, kind == 1, 0);
          end
        join
        if (!u_sink.complete && kind == 1)
          fail("handshake", "the last pixel was not accepted around the lite reset");
        where = $sformatf("%s reset %0d cycles after the last pixel", kind_name[kind], base + 1 + offset - u_sink.last_accept);
        settle_done(where, kind == 0);
        frames_checked++;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    drive_delay_ns        = period_ns / 4;
    u_dram.drive_delay_ns = drive_delay_ns;
    u_sink.drive_delay_ns = drive_delay_ns;
    u_lite.drive_delay_ns = drive_delay_ns;
    fork
      run_clock();
    join_none

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    $display("run %s on case %s, clk period %0.4f ns", test_name, case_name, period_ns);
    if (!load_case())
      finish_run();

    // power-up reset of both domains
    reset_written();
    repeat (RESET_CYCLES + 4) @(posedge clk);
    #(period_ns / 3);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "basic":       run_basic();
      "faces":       run_frames();
      "sizes":       run_frames();
      "termination": run_frames();
      "stall":       run_stall();
      "empty":       run_empty();
      "errors":      run_errors();
      "core_reset":  run_core_reset();
      "lite_reset":  run_lite_reset();
      "both_resets": run_both_resets();
      "handshakes":  run_handshakes();
      default:       fail("bench", $sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
