// -----------------------------------------------------------------------------
// vre_tb_lite_master.sv  AXI4-Lite master on the register port
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vre_tb_lite_master (
  input  logic        clk,
  input  longint      cycle,
  input  logic        lite_clk_en,
  input  logic        lite_rst_n,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import vre_tb_pkg::*;

  localparam int RESPONSE_LIMIT = 400;

  // ---------------------------------------------------------------------------
  // Settings and counters
  // ---------------------------------------------------------------------------

  real    drive_delay_ns     = 0.1;
  int     response_delay_max = 0;
  bit     hold_responses     = 0;
  int     writes             = 0;
  int     reads              = 0;
  int     aborted            = 0;
  int     accepted_writes    = 0;
  longint accepted_cycle     = 0;
  longint last_activity      = 0;

  // ---------------------------------------------------------------------------
  // Driven signals
  // ---------------------------------------------------------------------------

  logic [7:0]  awaddr_q  = '0;
  logic        awvalid_q = 1'b0;
  logic [31:0] wdata_q   = '0;
  logic [3:0]  wstrb_q   = '0;
  logic        wvalid_q  = 1'b0;
  logic        bready_q  = 1'b0;
  logic [7:0]  araddr_q  = '0;
  logic        arvalid_q = 1'b0;
  logic        rready_q  = 1'b0;

  assign awaddr  = awaddr_q;
  assign awvalid = awvalid_q & lite_rst_n;
  assign wdata   = wdata_q;
  assign wstrb   = wstrb_q;
  assign wvalid  = wvalid_q & lite_rst_n;
  assign bready  = bready_q & lite_rst_n;
  assign araddr  = araddr_q;
  assign arvalid = arvalid_q & lite_rst_n;
  assign rready  = rready_q & lite_rst_n;

  // Responses that the slave owes, as seen before each lite_clk edge
  bit response_owed_b = 0;
  bit response_owed_r = 0;
  bit reset_seen      = 0;

  always @(negedge lite_rst_n)
    reset_seen = 1;

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  task automatic lite_edge();
    do
      @(posedge clk);
    while (!lite_clk_en);
  endtask

  task automatic drop_all();
    awvalid_q       = 1'b0;
    wvalid_q        = 1'b0;
    bready_q        = 1'b0;
    arvalid_q       = 1'b0;
    rready_q        = 1'b0;
    response_owed_b = 0;
    response_owed_r = 0;
  endtask

  // A transfer cut by lite_rst_n ends with done = 0, as the master is reset too.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    int delay;
    int waited;

    done         = 0;
    response     = 2'b11;
    address_done = 0;
    data_done    = 0;
    waited       = 0;
    delay        = $urandom_range(response_delay_max);
    lite_edge();
    reset_seen = 0;
    if (!lite_rst_n)
      return;
    #(drive_delay_ns);
    awaddr_q  = address;
    awvalid_q = 1'b1;
    wdata_q   = data;
    wstrb_q   = strobes;
    wvalid_q  = 1'b1;

    forever begin
      lite_edge();
      if (!lite_rst_n || reset_seen) begin
        #(drive_delay_ns);
        drop_all();
        aborted++;
        return;
      end
      if (awvalid_q && awready)
        address_done = 1;
      if (wvalid_q && wready)
        data_done = 1;
      if (address_done && data_done && !response_owed_b) begin
        accepted_writes++;
        accepted_cycle = cycle;
      end
      if (bready_q && bvalid) begin
        response = bresp;
        done     = 1;
      end
      if (++waited > RESPONSE_LIMIT) begin
        fail("lite", $sformatf("write of 0x%02h got no response in %0d lite_clk cycles", address, RESPONSE_LIMIT));
        #(drive_delay_ns);
        drop_all();
        return;
      end

      #(drive_delay_ns);
      awvalid_q = !address_done;
      wvalid_q  = !data_done;
      if (done) begin
        bready_q        = 1'b0;
        response_owed_b = 0;
        writes++;
        last_activity = cycle;
        return;
      end
      if (address_done && data_done) begin
        response_owed_b = 1;
        if (delay > 0)
          delay--;
        else if (!hold_responses)
          bready_q = 1'b1;
      end
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    bit address_done;
    int delay;
    int waited;

    done         = 0;
    data         = '0;
    response     = 2'b11;
    address_done = 0;
    waited       = 0;
    delay        = $urandom_range(response_delay_max);
    lite_edge();
    reset_seen = 0;
    if (!lite_rst_n)
      return;
    #(drive_delay_ns);
    araddr_q  = address;
    arvalid_q = 1'b1;

    forever begin
      lite_edge();
      if (!lite_rst_n || reset_seen) begin
        #(drive_delay_ns);
        drop_all();
        aborted++;
        return;
      end
      if (arvalid_q && arready)
        address_done = 1;
      if (rready_q && rvalid) begin
        data     = rdata;
        response = rresp;
        done     = 1;
      end
      if (++waited > RESPONSE_LIMIT) begin
        fail("lite", $sformatf("read of 0x%02h got no response in %0d lite_clk cycles", address, RESPONSE_LIMIT));
        #(drive_delay_ns);
        drop_all();
        return;
      end

      #(drive_delay_ns);
      arvalid_q = !address_done;
      if (done) begin
        rready_q        = 1'b0;
        response_owed_r = 0;
        reads++;
        last_activity = cycle;
        return;
      end
      if (address_done) begin
        response_owed_r = 1;
        if (delay > 0)
          delay--;
        else if (!hold_responses)
          rready_q = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Slave protocol
  // ---------------------------------------------------------------------------

  bit          b_held = 0;
  logic [1:0]  b_held_resp;
  bit          r_held = 0;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;

  always @(posedge clk) begin
    if (lite_clk_en && !lite_rst_n) begin
      b_held = 0;
      r_held = 0;
    end else if (lite_clk_en) begin
      if (bvalid && !response_owed_b)
        fail("lite", "BVALID without a write that has passed both address and data");
      if (rvalid && !response_owed_r)
        fail("lite", "RVALID without an accepted read address");
      if (b_held && !(bvalid && bresp == b_held_resp))
        fail("lite", "write response changed or was withdrawn before BREADY");
      if (r_held && !(rvalid && rdata == r_held_data && rresp == r_held_resp))
        fail("lite", "read data changed or was withdrawn before RREADY");
      b_held      = bvalid && !bready_q;
      b_held_resp = bresp;
      r_held      = rvalid && !rready_q;
      r_held_data = rdata;
      r_held_resp = rresp;
    end
  end

endmodule
