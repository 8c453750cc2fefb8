// ============================================================================
// sync_fifo.sv  Flop FIFO with clock-gated entries
// ============================================================================

module sync_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  // Pointers are one-hot, so each select bit drives only one entry's slice
  // of the read multiplexer.
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic                   push;
  logic                   pop;
  logic [WIDTH-1:0]       entry_data [DEPTH];

  assign in_ready  = count != FULL_COUNT;
  assign out_valid = count != '0;
  assign push      = in_valid & in_ready;
  assign pop       = out_valid & out_ready;

  // Read multiplexer
  always_comb begin
    out_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      out_data = out_data | (entry_data[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    assign load = push & write_select[entry];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= in_data;
    end

    assign entry_data[entry] = value;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= (write_select << 1) | (write_select >> (DEPTH - 1));
      end
      if (pop) begin
        read_select <= (read_select << 1) | (read_select >> (DEPTH - 1));
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
