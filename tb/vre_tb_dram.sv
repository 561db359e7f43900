// -----------------------------------------------------------------------------
// vre_tb_dram.sv  DRAM model on the AXI4 read port
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vre_tb_dram (
  input  logic         clk,
  input  longint       cycle,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import vre_tb_pkg::*;

  localparam int MAX_OPEN = 16;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  real   drive_delay_ns    = 0.1;
  int    latency           = 100;
  int    ready_gap_percent = 0;
  int    beat_gap_percent  = 0;
  bit    steady            = 0;
  bit    reads_allowed     = 0;
  bit    region_errors     = 0;
  bit    address_stop      = 0;

  // ---------------------------------------------------------------------------
  // Memory image
  // ---------------------------------------------------------------------------

  volume_t      volume;
  logic [39:0]  volume_base;
  longint       volume_pairs;
  int           pairs_x;
  int           pairs_y;
  int           pairs_z;
  int           error_pairs [$];
  logic [39:0]  region_min_base;
  logic [39:0]  region_max_base;
  logic [127:0] region_min [256];
  logic [127:0] region_max [256];

  // ---------------------------------------------------------------------------
  // Counters, cleared for every frame
  // ---------------------------------------------------------------------------

  int     bursts           = 0;
  int     volume_bursts    = 0;
  int     region_bursts    = 0;
  int     error_bursts     = 0;
  int     beats            = 0;
  int     address_waits    = 0;
  int     data_waits       = 0;
  int     most_open        = 0;
  int     frame_bursts     = 0;
  int     tables_begun     = 0;
  longint last_activity    = 0;
  longint pairs_read [longint];

  // ---------------------------------------------------------------------------
  // Open bursts, in order of acceptance
  // ---------------------------------------------------------------------------

  logic [1023:0] burst_data  [MAX_OPEN];
  bit            burst_error [MAX_OPEN];
  longint        burst_due   [MAX_OPEN];
  logic [39:0]   burst_start [MAX_OPEN];
  int            head        = 0;
  int            open        = 0;
  int            beat        = 0;

  logic          arready_q   = 1'b0;
  logic          rvalid_q    = 1'b0;
  logic [255:0]  rdata_q     = '0;
  logic [1:0]    rresp_q     = '0;
  logic          rlast_q     = 1'b0;

  bit            address_held = 0;
  logic [39:0]   held_address;
  logic [7:0]    held_length;
  logic [2:0]    held_size;
  logic [1:0]    held_type;

  assign arready = arready_q & rst_n;
  assign rvalid  = rvalid_q & rst_n;
  assign rdata   = rdata_q;
  assign rresp   = rresp_q;
  assign rlast   = rlast_q;

  // ---------------------------------------------------------------------------
  // Frame set-up
  // ---------------------------------------------------------------------------

  function automatic void map_volume(input logic [39:0] base, input volume_t shape, input int error_list [$]);
    volume_base  = {base[39:7], 7'd0};
    volume       = shape;
    pairs_x      = (shape.nx + 7) / 8;
    pairs_y      = (shape.ny + 3) / 4;
    pairs_z      = (shape.nz + 3) / 4;
    volume_pairs = longint'(pairs_x) * pairs_y * pairs_z;
    error_pairs  = error_list;
  endfunction

  function automatic bit map_regions(input logic [39:0] min_base, input logic [39:0] max_base,
                                     input string min_file, input string max_file);
    logic [128:0] words [256];
    bit           complete;
    complete        = 1;
    region_min_base = {min_base[39:7], 7'd0};
    region_max_base = {max_base[39:7], 7'd0};

    for (int i = 0; i < 256; i++)
      words[i] = {1'b1, 128'd0};
    $readmemh(min_file, words);
    for (int i = 0; i < 256; i++) begin
      complete      &= !words[i][128];
      region_min[i]  = words[i][127:0];
    end

    for (int i = 0; i < 256; i++)
      words[i] = {1'b1, 128'd0};
    $readmemh(max_file, words);
    for (int i = 0; i < 256; i++) begin
      complete      &= !words[i][128];
      region_max[i]  = words[i][127:0];
    end
    return complete;
  endfunction

  function automatic void clear_counters();
    bursts        = 0;
    volume_bursts = 0;
    region_bursts = 0;
    error_bursts  = 0;
    beats         = 0;
    address_waits = 0;
    data_waits    = 0;
    most_open     = 0;
    frame_bursts  = 0;
    tables_begun  = 0;
    pairs_read.delete();
  endfunction

  function automatic bit pair_read(input int px, input int py, input int pz);
    return pairs_read.exists((longint'(pz) * pairs_y + py) * pairs_x + px);
  endfunction

  // Cycle in which a pair was first read in this frame, or -1.
  function automatic longint first_read(input int px, input int py, input int pz);
    longint pair;
    pair = (longint'(pz) * pairs_y + py) * pairs_x + px;
    return pairs_read.exists(pair) ? pairs_read[pair] : -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Burst contents
  // ---------------------------------------------------------------------------

  // Bytes of a pair that lie beyond the volume are 0xFF, so that a design which
  // fails to zero them changes the pixels.
  function automatic logic [1023:0] pair_image(input longint pair);
    logic [1023:0] image;
    int px;
    int py;
    int pz;
    int x;
    int y;
    int z;
    px = int'(pair % pairs_x);
    py = int'((pair / pairs_x) % pairs_y);
    pz = int'(pair / (longint'(pairs_x) * pairs_y));
    for (int parity = 0; parity < 8; parity++)
      for (int j = 0; j < 16; j++) begin
        x = 8 * px + 2 * (j & 3) + (parity & 1);
        y = 4 * py + 2 * ((j >> 2) & 1) + ((parity >> 1) & 1);
        z = 4 * pz + 2 * ((j >> 3) & 1) + ((parity >> 2) & 1);
        if (x < volume.nx && y < volume.ny && z < volume.nz)
          image[8 * (16 * parity + j) +: 8] = voxel(volume, x, y, z);
        else
          image[8 * (16 * parity + j) +: 8] = 8'hFF;
      end
    return image;
  endfunction

  function automatic logic [1023:0] random_image();
    logic [1023:0] image;
    for (int i = 0; i < 32; i++)
      image[32 * i +: 32] = $urandom;
    return image;
  endfunction

  // Decode one accepted burst, check it and queue its data.
  function automatic void accept(input logic [39:0] address, input logic [7:0] length,
                                 input logic [2:0] size, input logic [1:0] kind);
    int     slot;
    longint pair;
    bit     error;
    logic [1023:0] image;

    if (!reads_allowed)
      fail("dram", $sformatf("read of 0x%010h while no frame is running", address));
    if (length != 8'd3 || size != 3'd5 || kind != 2'd1)
      fail("dram", $sformatf("burst 0x%010h has ARLEN %0d ARSIZE %0d ARBURST %0d, not 3, 5 and INCR",
                             address, length, size, kind));
    if (address[6:0] != 7'd0)
      fail("dram", $sformatf("burst 0x%010h is not 128-byte aligned", address));

    // region tables first, each in address order
    if (frame_bursts < 32 && address != region_min_base + 40'(128 * frame_bursts))
      fail("dram", $sformatf("burst %0d of the frame reads 0x%010h, expected region minimum word at 0x%010h",
                             frame_bursts, address, region_min_base + 40'(128 * frame_bursts)));
    else if (frame_bursts >= 32 && frame_bursts < 64 && address != region_max_base + 40'(128 * (frame_bursts - 32)))
      fail("dram", $sformatf("burst %0d of the frame reads 0x%010h, expected region maximum word at 0x%010h",
                             frame_bursts, address, region_max_base + 40'(128 * (frame_bursts - 32))));
    frame_bursts++;

    // Every frame reads the first word of the minimum table exactly once.
    if (address == region_min_base)
      tables_begun++;

    error = 0;
    image = random_image();
    if (address >= region_min_base && address < region_min_base + 40'd4096) begin
      for (int k = 0; k < 8; k++)
        image[128 * k +: 128] = region_min[(address - region_min_base) / 16 + k];
      error = region_errors;
      region_bursts++;
    end else if (address >= region_max_base && address < region_max_base + 40'd4096) begin
      for (int k = 0; k < 8; k++)
        image[128 * k +: 128] = region_max[(address - region_max_base) / 16 + k];
      error = region_errors;
      region_bursts++;
    end else if (address >= volume_base && longint'(address - volume_base) < volume_pairs * 128) begin
      pair = longint'(address - volume_base) / 128;
      for (int i = 0; i < open; i++)
        if (burst_start[(head + i) % MAX_OPEN] == address)
          fail("dram", $sformatf("pair at 0x%010h read again while its first burst is outstanding", address));
      foreach (error_pairs[i])
        if (longint'(error_pairs[i]) == pair)
          error = 1;
      if (!error)
        image = pair_image(pair);
      if (!pairs_read.exists(pair))
        pairs_read[pair] = cycle;
      volume_bursts++;
    end else begin
      fail("dram", $sformatf("burst 0x%010h lies outside the volume and both region tables", address));
    end

    slot              = (head + open) % MAX_OPEN;
    burst_data[slot]  = image;
    burst_error[slot] = error;
    burst_due[slot]   = cycle + latency;
    burst_start[slot] = address;
    open++;
    bursts++;
    if (error)
      error_bursts++;
    if (open > most_open)
      most_open = open;
  endfunction

  // ---------------------------------------------------------------------------
  // Port process
  // ---------------------------------------------------------------------------

  // Outputs change a fraction of a period after the edge to avoid racing the
  // design's gated clocks, and the whole state drops while rst_n is low.
  always @(posedge clk) begin
    logic         next_arready;
    logic         next_rvalid;
    logic [255:0] next_rdata;
    logic [1:0]   next_rresp;
    logic         next_rlast;

    if (!rst_n) begin
      head         = 0;
      open         = 0;
      frame_bursts = 0;
      tables_begun = 0;
      beat         = 0;
      address_held = 0;
      next_arready = 1'b0;
      next_rvalid  = 1'b0;
    end else begin

      // address channel
      if (address_held && !(arvalid && araddr == held_address && arlen == held_length
                             && arsize == held_size && arburst == held_type))
        fail("dram", $sformatf("address 0x%010h changed or was withdrawn before ARREADY", held_address));
      address_held = 0;
      if (arvalid && arready_q) begin
        accept(araddr, arlen, arsize, arburst);
        last_activity = cycle;
      end else if (arvalid) begin
        address_held = 1;
        held_address = araddr;
        held_length  = arlen;
        held_size    = arsize;
        held_type    = arburst;
        address_waits++;
      end

      // data channel
      if (rvalid_q && rready) begin
        beats++;
        last_activity = cycle;
        beat++;
        if (beat == 4) begin
          beat = 0;
          head = (head + 1) % MAX_OPEN;
          open--;
        end
      end else if (rvalid_q) begin
        data_waits++;
      end

      next_arready = !address_stop && open < MAX_OPEN && (steady || $urandom_range(99) >= ready_gap_percent);
      if (rvalid_q && !rready) begin
        next_rvalid = 1'b1;
      end else begin
        next_rvalid = open > 0 && burst_due[head] <= cycle + 1 && (steady || $urandom_range(99) >= beat_gap_percent);
      end
    end

    if (next_rvalid && !(rvalid_q && !rready)) begin
      next_rdata = burst_data[head][256 * beat +: 256];
      next_rresp = burst_error[head] ? RESP_SLVERR : RESP_OKAY;
      next_rlast = beat == 3;
    end else if (next_rvalid) begin
      next_rdata = rdata_q;
      next_rresp = rresp_q;
      next_rlast = rlast_q;
    end else begin
      next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      next_rresp = 2'($urandom);
      next_rlast = 1'($urandom);
    end

    #(drive_delay_ns);
    arready_q = next_arready & rst_n;
    rvalid_q  = next_rvalid & rst_n;
    rdata_q   = next_rdata;
    rresp_q   = next_rresp;
    rlast_q   = next_rlast;
  end

endmodule
