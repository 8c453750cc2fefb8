// ============================================================================
// output_queue.sv  Finished-block queue and slice egress port
// ============================================================================

module output_queue
  import bcenc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         pack_valid,
  output logic         pack_ready,
  input  block_info_t  pack_info,
  input  logic [127:0] pack_block,
  output logic         block_valid,
  output logic [63:0]  block_data,
  output logic         block_first,
  output logic [2:0]   block_level,
  output logic [5:0]   block_index,
  output logic [15:0]  block_tag,
  input  logic         block_credit
);

  localparam int WORD_COUNT   = 64;
  localparam int RUN_DEPTH    = 4;
  localparam int CREDIT_WIDTH = $clog2(BLOCK_CREDITS + 1);

  typedef struct packed {
    logic [7:0]  sequence_number;
    block_info_t info;
  } run_t;

  // Successor of a block in the level order of one tile
  function automatic block_info_t successor(input block_info_t info);
    logic [5:0] last_index;
    case (info.level)
      3'd0:    last_index = 6'd63;
      3'd1:    last_index = 6'd15;
      3'd2:    last_index = 6'd3;
      default: last_index = 6'd0;
    endcase
    successor = info;
    if (info.index == last_index) begin
      successor.index = '0;
      successor.level = (info.level >= 3'd5) ? 3'd0 : info.level + 3'd1;
    end else begin
      successor.index = info.index + 6'd1;
    end
  endfunction

  // Input side
  logic                    accept;
  logic                    held;
  logic [127:0]            hold_block;
  logic                    write_request;
  logic                    write_now;
  logic [5:0]              write_address;
  logic [6:0]              word_count;
  logic                    word_full;

  // Runs
  block_info_t             last_info;
  logic                    last_known;
  logic                    new_run;
  logic [7:0]              write_sequence;
  logic [7:0]              read_sequence;
  logic                    run_ready;
  logic                    run_valid;
  run_t                    run_head;
  logic                    head_match;
  block_info_t             current_info;

  // Output side
  logic                    credit_pulse;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    start;
  logic                    start_hold;
  logic                    second;
  logic                    second_hold;
  logic [5:0]              read_address;
  logic                    read_half;
  logic                    sram_read;
  logic [5:0]              request_select;
  logic                    data_valid;
  logic                    data_second;
  logic [5:0]              data_select;
  logic [63:0]             beat;

  // SRAM
  logic                    sram_enable;
  logic [5:0]              sram_address;
  logic [255:0]            sram_read_data;

  // ==========================================================================
  // Input side
  // ==========================================================================

  // Every block needs a free run entry, so ready never depends on the label.
  // The holding register stays closed in the cycle after it starts a block,
  // because its upper half is still to be sent.
  assign word_full     = word_count == 7'(WORD_COUNT);
  assign pack_ready    = run_ready & !(second & (second_hold | held)) & !(held & word_full);
  assign accept        = pack_valid & pack_ready;
  assign write_request = pack_valid & held & run_ready & !word_full;
  assign write_now     = write_request & !second;

  // Holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= !held;
    end else if (start && start_hold) begin
      held <= 1'b0;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept & !held),
    .scan_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_block <= pack_block;
  end

  // ==========================================================================
  // Word pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      read_half     <= 1'b0;
      word_count    <= '0;
    end else begin
      if (write_now) begin
        write_address <= write_address + 6'd1;
      end
      if (second && !second_hold) begin
        read_half <= !read_half;
        if (read_half) begin
          read_address <= read_address + 6'd1;
        end
      end
      if (write_now) begin
        word_count <= word_count + 7'd1;
      end else if (second && !second_hold && read_half) begin
        word_count <= word_count - 7'd1;
      end
    end
  end

  // ==========================================================================
  // Block storage
  // ==========================================================================

  // A write and a read never share a cycle, because a pair write waits out a
  // second-beat read and a block start gives way to a pair write.
  assign sram_read    = (start & !start_hold) | (second & !second_hold);
  assign sram_enable  = write_now | sram_read;
  assign sram_address = write_now ? write_address : read_address;

  sram_64x256 u_blocks (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data ({pack_block, hold_block}),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Level, index and tag runs
  // ==========================================================================

  // A block opens a run only when its label does not follow the one before
  // it in tile order. Every other block is labelled with that successor.
  assign new_run = !last_known | (pack_info != successor(last_info));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_known     <= 1'b0;
      write_sequence <= '0;
    end else if (accept) begin
      last_known     <= 1'b1;
      write_sequence <= write_sequence + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_info <= pack_info;
    end
  end

  // Run table
  sync_fifo #(
    .WIDTH ($bits(run_t)),
    .DEPTH (RUN_DEPTH)
  ) u_runs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (accept & new_run),
    .in_ready    (run_ready),
    .in_data     ({write_sequence, pack_info}),
    .out_valid   (run_valid),
    .out_ready   (start & head_match),
    .out_data    (run_head)
  );

  assign head_match = run_valid & (run_head.sequence_number == read_sequence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sequence <= '0;
    end else if (start) begin
      read_sequence <= read_sequence + 8'd1;
    end
  end

  // Label of the starting block
  always_ff @(posedge clk) begin
    if (start) begin
      current_info <= head_match ? run_head.info : successor(current_info);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= block_credit;
    end
  end

  // Credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(BLOCK_CREDITS);
    end else if (credit_pulse && !start) begin
      credits <= credits + 1'b1;
    end else if (start && !credit_pulse) begin
      credits <= credits - 1'b1;
    end
  end

  // ==========================================================================
  // Block start
  // ==========================================================================

  // The holding register sends only when the SRAM is empty, which keeps the
  // block order and lets a lone newest block leave.
  assign start_hold = word_count == '0;
  assign start      = (credits != '0) & !second & !write_request & (!start_hold | held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second     <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      second     <= start;
      data_valid <= start | second;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_hold <= start_hold;
    end
  end

  // Selects 0 to 3 take the quarters of the SRAM word and 4 and 5 the halves
  // of the holding register. The select is registered one-hot to keep its
  // fanout to one 64-bit slice.
  always_comb begin
    request_select = '0;
    if (start) begin
      if (start_hold) begin
        request_select[4] = 1'b1;
      end else begin
        request_select[{1'b0, read_half, 1'b0}] = 1'b1;
      end
    end else if (second) begin
      if (second_hold) begin
        request_select[5] = 1'b1;
      end else begin
        request_select[{1'b0, read_half, 1'b1}] = 1'b1;
      end
    end
  end

  // Beat request
  always_ff @(posedge clk) begin
    data_second <= second;
    data_select <= request_select;
  end

  // ==========================================================================
  // Egress port
  // ==========================================================================

  assign beat = (sram_read_data[63:0]    & {64{data_select[0]}})
              | (sram_read_data[127:64]  & {64{data_select[1]}})
              | (sram_read_data[191:128] & {64{data_select[2]}})
              | (sram_read_data[255:192] & {64{data_select[3]}})
              | (hold_block[63:0]        & {64{data_select[4]}})
              | (hold_block[127:64]      & {64{data_select[5]}});

  // Valid and first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_first <= 1'b0;
    end else begin
      block_valid <= data_valid;
      block_first <= data_valid & !data_second;
    end
  end

  // Beat data
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    block_data <= beat;
  end

  // Label, with the first beat
  always_ff @(posedge clk) begin
    if (data_valid && !data_second) begin
      block_level <= current_info.level;
      block_index <= current_info.index;
      block_tag   <= current_info.tag;
    end
  end

endmodule
