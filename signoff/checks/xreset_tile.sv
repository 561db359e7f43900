// -----------------------------------------------------------------------------
// xreset_tile.sv  Tile control outputs known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xreset_tile;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 200;
  localparam int CONTROLS     = 5;

  // ---------------------------------------------------------------------------
  // Tile with every input low
  // ---------------------------------------------------------------------------

  logic clk          = 1'b0;
  logic bus_in_reset = 1'b1;

  logic bus_out_valid;
  logic bus_out_stop;
  logic bus_out_reset;
  logic ret_out_req_valid;
  logic ret_out_pix_valid;

  vre_tile dut (
    .clk               (clk),
    .bus_in_valid      (1'b0),
    .bus_in_kind       ('0),
    .bus_in_mask       ('0),
    .bus_in_index      ('0),
    .bus_in_tag        ('0),
    .bus_in_data       ('0),
    .bus_in_stop       (1'b0),
    .bus_in_reset      (bus_in_reset),
    .bus_out_valid     (bus_out_valid),
    .bus_out_kind      (),
    .bus_out_mask      (),
    .bus_out_index     (),
    .bus_out_tag       (),
    .bus_out_data      (),
    .bus_out_stop      (bus_out_stop),
    .bus_out_reset     (bus_out_reset),
    .ret_in_req_valid  (1'b0),
    .ret_in_req_brick  ('0),
    .ret_in_req_row    ('0),
    .ret_in_pix_valid  (1'b0),
    .ret_in_pix_data   ('0),
    .ret_in_pix_row    ('0),
    .ret_out_req_valid (ret_out_req_valid),
    .ret_out_req_brick (),
    .ret_out_req_row   (),
    .ret_out_pix_valid (ret_out_pix_valid),
    .ret_out_pix_data  (),
    .ret_out_pix_row   (),
    .scan_in_data      ('0),
    .scan_in_en        (1'b0),
    .scan_in_test      (1'b0),
    .scan_out_data     (),
    .scan_out_en       (),
    .scan_out_test     ()
  );

  always #0.37035 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  string names [CONTROLS] = '{"bus_out_valid", "bus_out_stop", "bus_out_reset",
                              "ret_out_req_valid", "ret_out_pix_valid"};
  int    unknown [CONTROLS];
  int    first   [CONTROLS];
  int    samples = 0;

  task automatic sample(input int cycle);
    logic [CONTROLS-1:0] controls;
    controls = {ret_out_pix_valid, ret_out_req_valid, bus_out_reset, bus_out_stop, bus_out_valid};
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0)
          first[index] = cycle;
        unknown[index]++;
      end
    end
    samples++;
  endtask

  // The tile's reset is the registered core reset of the column bus, so it
  // is synchronous and held for the core reset's minimum length.
  initial begin
    int failed;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    sample(0);
    bus_in_reset = 1'b0;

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
    $display("Sampled %0d controls in %0d cycles from the end of reset", CONTROLS, samples);
    $display("CHECK xreset %0d 0 %s", failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
