// -----------------------------------------------------------------------------
// xreset_top.sv  Control outputs known after both resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xreset_top;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES       = 200;
  localparam int CONTROLS          = 10;

  // ---------------------------------------------------------------------------
  // Engine with every input low
  // ---------------------------------------------------------------------------

  logic clk         = 1'b0;
  logic lite_clk_en = 1'b0;
  logic rst_n       = 1'b0;
  logic lite_rst_n  = 1'b0;

  logic m_axi_arvalid;
  logic m_axi_rready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic irq;

  vre_top dut (
    .clk            (clk),
    .lite_clk_en    (lite_clk_en),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axis_tdata   (),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ---------------------------------------------------------------------------
  // Clock and divider phase
  // ---------------------------------------------------------------------------

  always #0.37035 clk = ~clk;

  always @(posedge clk) begin
    lite_clk_en <= ~lite_clk_en;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  string names [CONTROLS] = '{"m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast",
                              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                              "s_axil_rvalid", "irq"};
  int    unknown [CONTROLS];
  int    first   [CONTROLS];
  int    samples = 0;

  task automatic sample(input int cycle);
    logic [CONTROLS-1:0] controls;
    controls = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                m_axis_tlast, m_axis_tvalid, m_axi_rready, m_axi_arvalid};
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0)
          first[index] = cycle;
        unknown[index]++;
      end
    end
    samples++;
  endtask

  // Both resets are asserted from power-up and released together, rst_n
  // after 16 clk cycles and lite_rst_n after 8 lite_clk cycles, which with
  // lite_clk_en high every second cycle is the same instant.
  initial begin
    int failed;

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    sample(0);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("XRESET %s unknown in %0d of %0d cycles, first %0d after release",
                 names[index], unknown[index], samples, first[index]);
        failed++;
      end
    end
    $display("Sampled %0d controls in %0d cycles from the end of reset (lite reset %0d lite_clk cycles)",
             CONTROLS, samples, LITE_RESET_CYCLES);
    $display("CHECK xreset %0d 0 %s", failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
