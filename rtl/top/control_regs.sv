// ============================================================================
// control_regs.sv  AXI4-Lite slave and control register file
// ============================================================================

module control_regs #(
  parameter int SLICE_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Address bits [1:0] and the strobes of bytes 1 to 3 select nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        enable,
  output logic        format,
  output logic [1:0]  error_clear,

  input  logic [31:0] tiles_in,
  input  logic [31:0] tiles_out,
  input  logic [31:0] blocks_out,
  input  logic [15:0] pending,
  input  logic        busy,
  input  logic [1:0]  error_flags
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  ADDRESS_ID         = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL    = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0]  ADDRESS_SLICES     = 10'h003;
  localparam logic [9:0]  ADDRESS_TILES_IN   = 10'h004;
  localparam logic [9:0]  ADDRESS_TILES_OUT  = 10'h005;
  localparam logic [9:0]  ADDRESS_BLOCKS_OUT = 10'h006;
  localparam logic [9:0]  ADDRESS_ERROR      = 10'h007;

  localparam logic [31:0] IDENTIFICATION     = 32'h4B4D_4245;
  localparam logic [1:0]  RESPONSE_OKAY      = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR    = 2'b10;

  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [2:0]  write_data;
  logic        write_low_byte;
  logic        read_address_held;
  logic [9:0]  read_address;
  logic        write_valid;
  logic        read_valid;

  logic        execute_write;
  logic        execute_read;
  logic        write_writable;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;
  logic        axi_error;

  logic        read_data_clk;

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  assign axi_awready = !write_address_held & rst_n;
  assign axi_wready  = !write_data_held & rst_n;
  assign axi_arready = !read_address_held & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready)
        write_address_held <= 1'b1;
      else if (execute_write)
        write_address_held <= 1'b0;

      if (axi_wvalid && axi_wready)
        write_data_held <= 1'b1;
      else if (execute_write)
        write_data_held <= 1'b0;

      if (axi_arvalid && axi_arready)
        read_address_held <= 1'b1;
      else if (execute_read)
        read_address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready)
      write_address <= axi_awaddr[11:2];
    if (axi_arvalid && axi_arready)
      read_address <= axi_araddr[11:2];
    if (axi_wvalid && axi_wready) begin
      write_data  <= axi_wdata[2:0];
      write_low_byte <= axi_wstrb[0];
    end
  end

  // ==========================================================================
  // Write execution
  // ==========================================================================

  assign execute_write  = write_address_held && write_data_held && !write_valid;
  assign write_writable = write_address == ADDRESS_CONTROL || write_address == ADDRESS_ERROR;
  assign write_error    = execute_write && !write_writable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      format      <= 1'b0;
      error_clear <= '0;
    end else begin
      error_clear <= '0;
      if (execute_write && write_low_byte) begin
        if (write_address == ADDRESS_CONTROL) begin
          enable <= write_data[0];
          format <= write_data[1];
        end
        if (write_address == ADDRESS_ERROR)
          error_clear <= write_data[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (execute_write)
      write_valid <= 1'b1;
    else if (axi_bready)
      write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (execute_write)
      axi_bresp <= write_writable ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  assign axi_bvalid = write_valid & rst_n;

  // ==========================================================================
  // Read execution
  // ==========================================================================

  // Counters, PENDING, BUSY and the core flags come straight from core_clk
  // registers. The path is timed as one core period, and all 32 bits are
  // taken at the same edge, so a read never mixes two counts.
  always_comb begin
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID:         read_value = IDENTIFICATION;
      ADDRESS_CONTROL:    read_value = {30'd0, format, enable};
      ADDRESS_STATUS:     read_value = {pending, 15'd0, busy};
      ADDRESS_SLICES:     read_value = 32'(SLICE_COUNT);
      ADDRESS_TILES_IN:   read_value = tiles_in;
      ADDRESS_TILES_OUT:  read_value = tiles_out;
      ADDRESS_BLOCKS_OUT: read_value = blocks_out;
      ADDRESS_ERROR:      read_value = {29'd0, axi_error, error_flags};
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase
  end

  assign execute_read = read_address_held && !read_valid;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (execute_read),
    .scan_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axi_rdata <= read_value;
    axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (execute_read)
      read_valid <= 1'b1;
    else if (axi_rready)
      read_valid <= 1'b0;
  end

  assign axi_rvalid = read_valid & rst_n;

  // ==========================================================================
  // Access error flag
  // ==========================================================================

  // A new error at the edge of its own clear wins, like the core flags.
  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_error <= 1'b0;
    else if ((execute_read && read_error) || write_error)
      axi_error <= 1'b1;
    else if (execute_write && write_low_byte && write_address == ADDRESS_ERROR && write_data[2])
      axi_error <= 1'b0;
  end

endmodule
