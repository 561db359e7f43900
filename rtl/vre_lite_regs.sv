// -----------------------------------------------------------------------------
// vre_lite_regs.sv  AXI4-Lite slave and view registers
// -----------------------------------------------------------------------------

module vre_lite_regs
  import vre_pkg::COLUMNS, vre_pkg::STEP_W, vre_pkg::TABLE_ENTRIES;
#(
  parameter int TILE_ROWS = 4
) (
  input  logic                         lite_clk,
  input  logic                         lite_rst,

  input  logic [7:0]                   s_axil_awaddr,
  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [31:0]                  s_axil_wdata,
  input  logic [3:0]                   s_axil_wstrb,
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  output logic [1:0]                   s_axil_bresp,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  input  logic [7:0]                   s_axil_araddr,
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,
  output logic                         irq,

  output logic                         start_req,
  input  logic                         start_ack,
  input  logic                         done_req,
  output logic                         done_ack,
  input  logic                         error_req,
  output logic                         error_ack,
  input  logic                         core_busy,
  input  logic [31:0]                  frame_cycles,

  output logic [3*9-1:0]               volume_dim,
  output logic [9:0]                   image_width,
  output logic [9:0]                   image_height,
  output logic [11:0]                  threshold,
  output logic [3*24-1:0]              origin,
  output logic [3*STEP_W-1:0]          step_u,
  output logic [3*STEP_W-1:0]          step_v,
  output logic [3*STEP_W-1:0]          step_d,
  output logic [32:0]                  volume_addr,
  output logic [32:0]                  region_min_addr,
  output logic [32:0]                  region_max_addr,
  output logic [TABLE_ENTRIES*32-1:0]  table_entries
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam int ADDR_CONTROL      = 0;
  localparam int ADDR_STATUS       = 1;
  localparam int ADDR_IRQ_ENABLE   = 2;
  localparam int ADDR_FRAME_CYCLES = 3;
  localparam int ADDR_VOLUME_DIM   = 4;
  localparam int ADDR_IMAGE_DIM    = 5;
  localparam int ADDR_THRESHOLD    = 6;
  localparam int ADDR_PARAMS       = 7;
  localparam int ADDR_ORIGIN       = 8;
  localparam int ADDR_U            = 12;
  localparam int ADDR_V            = 16;
  localparam int ADDR_STEP         = 20;
  localparam int ADDR_VOLUME_LO    = 24;
  localparam int ADDR_TABLE        = 32;
  localparam int WORDS             = 64;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[byte_index*8 +: 8] = strobe[byte_index] ? new_value[byte_index*8 +: 8]
                                                     : old_value[byte_index*8 +: 8];
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Register state
  // ---------------------------------------------------------------------------

  logic        status_done;
  logic        status_busy;
  logic        status_ignored;
  logic        status_error;
  logic        irq_enable;
  logic [8:0]  dim         [3];
  logic [23:0] origin_axis [3];
  logic [15:0] u_axis      [3];
  logic [15:0] v_axis      [3];
  logic [15:0] d_axis      [3];
  logic [24:0] address_low [3];
  logic [7:0]  address_high [3];
  logic [31:0] table_entry [TABLE_ENTRIES];

  // ---------------------------------------------------------------------------
  // Register images
  // ---------------------------------------------------------------------------

  logic [31:0] image      [WORDS];
  logic [WORDS-1:0] mapped;
  logic [WORDS-1:0] writable;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      image[word] = '0;
    end
    mapped   = '0;
    writable = '0;

    mapped[ADDR_CONTROL]        = 1'b1;
    writable[ADDR_CONTROL]      = 1'b1;

    image[ADDR_STATUS]          = {28'd0, status_error, status_ignored, status_done, status_busy};
    mapped[ADDR_STATUS]         = 1'b1;
    writable[ADDR_STATUS]       = 1'b1;

    image[ADDR_IRQ_ENABLE]      = {31'd0, irq_enable};
    mapped[ADDR_IRQ_ENABLE]     = 1'b1;
    writable[ADDR_IRQ_ENABLE]   = 1'b1;

    image[ADDR_FRAME_CYCLES]    = frame_cycles;
    mapped[ADDR_FRAME_CYCLES]   = 1'b1;

    image[ADDR_VOLUME_DIM]      = {3'd0, dim[2], 1'b0, dim[1], 1'b0, dim[0]};
    mapped[ADDR_VOLUME_DIM]     = 1'b1;
    writable[ADDR_VOLUME_DIM]   = 1'b1;

    image[ADDR_IMAGE_DIM]       = {6'd0, image_height, 6'd0, image_width};
    mapped[ADDR_IMAGE_DIM]      = 1'b1;
    writable[ADDR_IMAGE_DIM]    = 1'b1;

    image[ADDR_THRESHOLD]       = {20'd0, threshold};
    mapped[ADDR_THRESHOLD]      = 1'b1;
    writable[ADDR_THRESHOLD]    = 1'b1;

    image[ADDR_PARAMS]          = {16'd0, 8'(COLUMNS), 8'(TILE_ROWS)};
    mapped[ADDR_PARAMS]         = 1'b1;

    for (int axis = 0; axis < 3; axis++) begin
      image[ADDR_ORIGIN + axis]    = {8'd0, origin_axis[axis]};
      image[ADDR_U + axis]         = {16'd0, u_axis[axis]};
      image[ADDR_V + axis]         = {16'd0, v_axis[axis]};
      image[ADDR_STEP + axis]      = {16'd0, d_axis[axis]};
      mapped[ADDR_ORIGIN + axis]   = 1'b1;
      mapped[ADDR_U + axis]        = 1'b1;
      mapped[ADDR_V + axis]        = 1'b1;
      mapped[ADDR_STEP + axis]     = 1'b1;
      writable[ADDR_ORIGIN + axis] = 1'b1;
      writable[ADDR_U + axis]      = 1'b1;
      writable[ADDR_V + axis]      = 1'b1;
      writable[ADDR_STEP + axis]   = 1'b1;
    end

    // Volume, region minimum and region maximum addresses in LO and HI pairs
    for (int pair = 0; pair < 3; pair++) begin
      image[ADDR_VOLUME_LO + 2*pair]        = {address_low[pair], 7'd0};
      image[ADDR_VOLUME_LO + 2*pair + 1]    = {24'd0, address_high[pair]};
      mapped[ADDR_VOLUME_LO + 2*pair]       = 1'b1;
      mapped[ADDR_VOLUME_LO + 2*pair + 1]   = 1'b1;
      writable[ADDR_VOLUME_LO + 2*pair]     = 1'b1;
      writable[ADDR_VOLUME_LO + 2*pair + 1] = 1'b1;
    end

    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      image[ADDR_TABLE + entry]    = table_entry[entry];
      mapped[ADDR_TABLE + entry]   = 1'b1;
      writable[ADDR_TABLE + entry] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        write_address_full;
  logic        write_data_full;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_go;
  logic        write_address_next;
  logic        write_data_next;
  logic        write_response_next;
  logic [31:0] merged;

  assign write_go            = write_address_full && write_data_full && !s_axil_bvalid;
  assign write_address_next  = (write_address_full && !write_go) || (s_axil_awvalid && s_axil_awready);
  assign write_data_next     = (write_data_full && !write_go) || (s_axil_wvalid && s_axil_wready);
  assign write_response_next = (s_axil_bvalid && !s_axil_bready) || write_go;
  assign merged              = merge_bytes(image[write_word], write_data, write_strobe);

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      s_axil_awready     <= 1'b0;
      s_axil_wready      <= 1'b0;
      s_axil_bvalid      <= 1'b0;
    end else begin
      write_address_full <= write_address_next;
      write_data_full    <= write_data_next;
      s_axil_awready     <= !write_address_next && !write_response_next;
      s_axil_wready      <= !write_data_next && !write_response_next;
      s_axil_bvalid      <= write_response_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      s_axil_bresp <= writable[write_word] ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ---------------------------------------------------------------------------
  // View registers and table
  // ---------------------------------------------------------------------------

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      irq_enable   <= 1'b0;
      image_width  <= '0;
      image_height <= '0;
      threshold    <= '0;
      for (int axis = 0; axis < 3; axis++) begin
        dim[axis]          <= '0;
        origin_axis[axis]  <= '0;
        u_axis[axis]       <= '0;
        v_axis[axis]       <= '0;
        d_axis[axis]       <= '0;
        address_low[axis]  <= '0;
        address_high[axis] <= '0;
      end
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        table_entry[entry] <= '0;
      end
    end else if (write_go) begin
      case (32'(write_word))
        ADDR_IRQ_ENABLE: begin
          irq_enable <= merged[0];
        end
        ADDR_VOLUME_DIM: begin
          dim[0] <= merged[8:0];
          dim[1] <= merged[18:10];
          dim[2] <= merged[28:20];
        end
        ADDR_IMAGE_DIM: begin
          image_width  <= merged[9:0];
          image_height <= merged[25:16];
        end
        ADDR_THRESHOLD: begin
          threshold <= merged[11:0];
        end
        default: begin
        end
      endcase

      for (int axis = 0; axis < 3; axis++) begin
        if (32'(write_word) == ADDR_ORIGIN + axis) begin
          origin_axis[axis] <= merged[23:0];
        end
        if (32'(write_word) == ADDR_U + axis) begin
          u_axis[axis] <= merged[15:0];
        end
        if (32'(write_word) == ADDR_V + axis) begin
          v_axis[axis] <= merged[15:0];
        end
        if (32'(write_word) == ADDR_STEP + axis) begin
          d_axis[axis] <= merged[15:0];
        end
        if (32'(write_word) == ADDR_VOLUME_LO + 2*axis) begin
          address_low[axis] <= merged[31:7];
        end
        if (32'(write_word) == ADDR_VOLUME_LO + 2*axis + 1) begin
          address_high[axis] <= merged[7:0];
        end
      end

      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        if (32'(write_word) == ADDR_TABLE + entry) begin
          table_entry[entry] <= merged;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start, status and interrupt
  // ---------------------------------------------------------------------------

  logic start_write;
  logic status_write;

  assign start_write  = write_go && (write_word == 6'(ADDR_CONTROL)) && write_strobe[0] && write_data[0];
  assign status_write = write_go && (write_word == 6'(ADDR_STATUS)) && write_strobe[0];

  // The core acts on req && !ack. A new request waits until the last
  // acknowledge has fallen, and a start while busy is only flagged.
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      start_req      <= 1'b0;
      status_ignored <= 1'b0;
    end else begin
      if (start_req && start_ack) begin
        start_req <= 1'b0;
      end else if (start_write && !status_busy && !start_ack) begin
        start_req <= 1'b1;
      end

      if (start_write && (status_busy || start_ack)) begin
        status_ignored <= 1'b1;
      end else if (status_write && write_data[2]) begin
        status_ignored <= 1'b0;
      end
    end
  end

  // Done and error events are held by the core until acknowledged here, so
  // an event during the lite reset is taken once the reset ends.
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      done_ack     <= 1'b0;
      error_ack    <= 1'b0;
      status_done  <= 1'b0;
      status_error <= 1'b0;
    end else begin
      done_ack  <= done_req;
      error_ack <= error_req;

      if (done_req && !done_ack) begin
        status_done <= 1'b1;
      end else if (status_write && write_data[1]) begin
        status_done <= 1'b0;
      end

      if (error_req && !error_ack) begin
        status_error <= 1'b1;
      end else if (status_write && write_data[3]) begin
        status_error <= 1'b0;
      end
    end
  end

  // Busy covers a done event not yet taken here, so that it falls at the
  // lite_clk edge that sets done and never reads 0 together with done.
  assign status_busy = core_busy || start_req || (done_req && !done_ack);

  assign irq = status_done && irq_enable;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic read_response_next;
  logic [5:0] read_word;

  assign read_word          = s_axil_araddr[7:2];

  // Byte lanes within a word are chosen by the strobes alone
  logic unused_address_bits;

  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};
  assign read_response_next = (s_axil_rvalid && !s_axil_rready) || (s_axil_arvalid && s_axil_arready);

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= !read_response_next;
      s_axil_rvalid  <= read_response_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rdata <= image[read_word];
      s_axil_rresp <= mapped[read_word] ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame settings to the core
  // ---------------------------------------------------------------------------

  for (genvar axis = 0; axis < 3; axis++) begin : g_settings
    assign volume_dim[axis*9 +: 9]         = dim[axis];
    assign origin[axis*24 +: 24]           = origin_axis[axis];
    assign step_u[axis*STEP_W +: STEP_W]   = u_axis[axis];
    assign step_v[axis*STEP_W +: STEP_W]   = v_axis[axis];
    assign step_d[axis*STEP_W +: STEP_W]   = d_axis[axis];
  end

  assign volume_addr     = {address_high[0], address_low[0]};
  assign region_min_addr = {address_high[1], address_low[1]};
  assign region_max_addr = {address_high[2], address_low[2]};

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_table
    assign table_entries[entry*32 +: 32] = table_entry[entry];
  end

endmodule
