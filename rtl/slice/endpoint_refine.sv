// ============================================================================
// endpoint_refine.sv  Least-squares refinement loop for BC1 endpoints
// ============================================================================

module endpoint_refine
  import bcenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        init_valid,
  output logic        init_ready,
  input  block_info_t init_info,
  input  rgb_t [15:0] init_texels,
  input  color565_t   init_endpoint0,
  input  color565_t   init_endpoint1,

  output logic        refine_valid,
  input  logic        refine_ready,
  output block_info_t refine_info,
  output rgb_t [15:0] refine_texels,
  output color565_t   refine_endpoint0,
  output color565_t   refine_endpoint1
);

  localparam int         SLOTS         = 3;
  localparam int         QUEUE_DEPTH   = 2;
  localparam int         READ_STEPS    = 24;
  localparam int         OUTPUT_COPIES = 11;
  localparam int         SUM_COPIES    = 7;
  localparam logic [4:0] WHEEL_LAST    = 5'd23;
  localparam logic [1:0] LAST_PASS     = 2'd3;
  localparam logic [2:0] SUM_START     = 3'd7;

  typedef struct packed {
    block_info_t info;
    color565_t   endpoint0;
    color565_t   endpoint1;
    rgb_t [15:0] texels;
  } block_record_t;

  // ==========================================================================
  // Wheel and frame
  // ==========================================================================

  // Slot s starts a pass when the wheel reaches 8s. A slot takes a new block
  // only in its own rotation of the 72-cycle frame (slot 0 at 0, slot 2 at
  // 16, slot 1 at 32), so blocks leave at least 16 cycles apart.
  logic [4:0] wheel;
  logic [1:0] rotation;
  logic [1:0] next_rotation;
  logic       first_cycle;
  logic       pass_end;
  logic [2:0] wheel_end;
  logic       wheel_turn;
  logic [2:0] current_slot;
  logic [2:0] next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wheel    <= '0;
      rotation <= '0;
    end else begin
      wheel    <= (wheel == WHEEL_LAST) ? 5'd0 : wheel + 5'd1;
      rotation <= next_rotation;
    end
  end

  assign wheel_turn    = wheel == WHEEL_LAST;
  assign next_rotation = !wheel_turn        ? rotation
                       : (rotation == 2'd2) ? 2'd0
                       :                      rotation + 2'd1;
  assign next_slot     = {current_slot[1:0], current_slot[2]};

  // The wheel phases and the one-hot current slot are registered one cycle
  // ahead, so the wide selects hang on flops and not on the wheel decoders.
  // The copy counters and read rings take no reset and are set at the first
  // wheel wrap, so no block enters before it. The wrap strobe has one
  // copy per group of copy counters, taken from differently staged decodes
  // so that synthesis keeps the copies apart.
  logic [2:1] wrap_early;
  logic       wrap_late;
  logic       wheel_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot  <= 3'b001;
      first_cycle   <= 1'b1;
      pass_end      <= 1'b0;
      wrap_early    <= '0;
      wrap_late     <= 1'b0;
      wheel_end     <= '0;
      wheel_aligned <= 1'b0;
    end else begin
      if (wheel[2:0] == 3'd7) begin
        current_slot <= next_slot;
      end
      first_cycle  <= wheel[2:0] == 3'd7;
      pass_end     <= wheel[2:0] == 3'd6;
      wrap_early   <= {wheel == 5'd20, wheel == 5'd21};
      wrap_late    <= wrap_early[2];
      wheel_end[0] <= wheel == 5'd22;
      wheel_end[1] <= wrap_early[1];
      wheel_end[2] <= wrap_late;
      if (wheel_turn) begin
        wheel_aligned <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Queue of initialized blocks
  // ==========================================================================

  block_record_t    queue_record [QUEUE_DEPTH];
  logic [1:0]       queue_count;
  logic             queue_write_pointer;
  logic [18:0]      head_pointer;
  logic             accepting;
  logic             push;
  logic             pop;
  block_info_t      head_info;
  color565_t        head_endpoint0;
  color565_t        head_endpoint1;
  rgb_t [15:0]      head_texels;

  // The queue accepts from the first cycle after reset, so no transfer is
  // taken while reset is held.
  assign init_ready = accepting && queue_count != 2'd2;
  assign push       = init_valid && init_ready;

  // The head select has one pointer copy per texel, one for the block
  // information and one for each endpoint. Each copy toggles on its own
  // feedback, so synthesis keeps the copies apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting           <= 1'b0;
      queue_count         <= '0;
      queue_write_pointer <= 1'b0;
      head_pointer        <= '0;
    end else begin
      accepting           <= 1'b1;
      queue_count         <= queue_count + 2'(push) - 2'(pop);
      queue_write_pointer <= queue_write_pointer ^ push;
      head_pointer        <= head_pointer ^ {19{pop}};
    end
  end

  block_record_t first_record;
  block_record_t second_record;
  rgb_t [15:0]   first_texels;
  rgb_t [15:0]   second_texels;

  assign first_record  = queue_record[0];
  assign second_record = queue_record[1];
  assign first_texels  = first_record.texels;
  assign second_texels = second_record.texels;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_texels[i] = head_pointer[i] ? second_texels[i] : first_texels[i];
    end
    head_info      = head_pointer[16] ? second_record.info      : first_record.info;
    head_endpoint0 = head_pointer[17] ? second_record.endpoint0 : first_record.endpoint0;
    head_endpoint1 = head_pointer[18] ? second_record.endpoint1 : first_record.endpoint1;
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic          entry_clk;
    block_record_t record;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_write_pointer == 1'(e)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= {init_info, init_endpoint0, init_endpoint1, init_texels};
    end

    assign queue_record[e] = record;
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  logic [SLOTS-1:0] slot_occupied;
  logic [1:0]       slot_passes   [SLOTS];
  logic [1:0]       slot_sequence [SLOTS];
  logic [1:0]       enter_sequence;
  logic [1:0]       leave_sequence;
  logic             next_opportunity;
  logic             next_finishing;
  logic             take_next;
  logic [4:0]       take_head;
  logic             current_occupied;
  logic             current_finished;
  logic             next_occupied;
  logic             leaving;
  logic             entering;
  logic             solver_keep;

  // A finished block that is not the oldest in the loop waits for the next
  // rotation, so blocks leave in the order they entered.
  always_comb begin
    current_occupied = 1'b0;
    current_finished = 1'b0;
    next_occupied    = 1'b0;
    next_finishing   = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (current_slot[s]) begin
        current_occupied = slot_occupied[s];
        current_finished = slot_occupied[s] && slot_passes[s] == LAST_PASS
                        && slot_sequence[s] == leave_sequence;
      end
      if (next_slot[s]) begin
        next_occupied  = slot_occupied[s];
        next_finishing = slot_occupied[s] && slot_passes[s][1]
                      && slot_sequence[s] == leave_sequence;
      end
    end
  end

  assign refine_valid = first_cycle && current_finished;
  assign leaving      = refine_valid && refine_ready;
  assign entering     = first_cycle && take_head[0] && (!current_occupied || leaving);
  assign pop          = entering;

  // The palette of a pass is set up in its first cycle, so the choice of the
  // queue head is made one cycle ahead. The pass count of the next slot steps
  // at the same edge, which a count of 2 anticipates.
  assign next_opportunity = (next_rotation == 2'd0 && !next_slot[1])
                         || (next_rotation == 2'd1 && next_slot[1]);
  assign take_next        = wheel_aligned && next_opportunity && queue_count != 2'd0
                         && (!next_occupied || next_finishing);

  // Copy 0 steers the control, copies 1 to 4 one byte each of the endpoint
  // select. The copies load through their own feedback so that synthesis
  // keeps them apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_head <= '0;
    end else begin
      take_head <= take_head ^ ({5{pass_end}} & (take_head ^ {5{take_next}}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_occupied  <= '0;
      enter_sequence <= '0;
      leave_sequence <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_passes[s]   <= '0;
        slot_sequence[s] <= '0;
      end
    end else begin
      enter_sequence <= enter_sequence + 2'(entering);
      leave_sequence <= leave_sequence + 2'(leaving);
      for (int s = 0; s < SLOTS; s++) begin
        if (first_cycle && current_slot[s]) begin
          if (entering) begin
            slot_occupied[s] <= 1'b1;
            slot_passes[s]   <= '0;
            slot_sequence[s] <= enter_sequence;
          end else if (leaving) begin
            slot_occupied[s] <= 1'b0;
          end
        end
        if (pass_end && next_slot[s] && slot_occupied[s] && slot_passes[s] != LAST_PASS) begin
          slot_passes[s] <= slot_passes[s] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot storage
  // ==========================================================================

  block_info_t slot_info      [SLOTS];
  rgb_t [15:0] slot_texels    [SLOTS];
  color565_t   slot_endpoint0 [SLOTS];
  color565_t   slot_endpoint1 [SLOTS];
  color565_t   solved0;
  color565_t   solved1;
  logic [2:0]  load_phase;

  // A slot endpoint register loads from the queue in the first cycle of a
  // pass and from the solver in the last, so the even wheel phase selects the
  // queue. One phase copy per slot limits the select fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_phase <= 3'b111;
    end else begin
      load_phase <= ~load_phase;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        load;
    logic        update;
    logic        record_clk;
    logic        endpoint_clk;
    block_info_t info;
    rgb_t [15:0] texels;
    color565_t   endpoint0;
    color565_t   endpoint1;

    assign load   = entering && current_slot[s];
    assign update = pass_end && !solver_keep && next_slot[s]
                 && slot_occupied[s] && slot_passes[s] != LAST_PASS;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (load),
      .scan_enable (scan_enable),
      .gated_clk   (record_clk)
    );

    clock_gate u_endpoint_gate (
      .clk         (clk),
      .enable      (load || update),
      .scan_enable (scan_enable),
      .gated_clk   (endpoint_clk)
    );

    always_ff @(posedge record_clk) begin
      info   <= head_info;
      texels <= head_texels;
    end

    always_ff @(posedge endpoint_clk) begin
      endpoint0 <= load_phase[s] ? head_endpoint0 : solved0;
      endpoint1 <= load_phase[s] ? head_endpoint1 : solved1;
    end

    assign slot_info[s]      = info;
    assign slot_texels[s]    = texels;
    assign slot_endpoint0[s] = endpoint0;
    assign slot_endpoint1[s] = endpoint1;
  end

  // The current-slot select has one copy per two texels, one for the block
  // information and one for each endpoint. Each copy is a wheel counter of
  // its own, so synthesis keeps the copies and their decoders apart.
  logic [4:0] output_wheel [OUTPUT_COPIES];
  logic [2:0] output_select [OUTPUT_COPIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUT_COPIES; i++) begin
      output_wheel[i] <= wheel_end[0] ? 5'd0 : output_wheel[i] + 5'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < OUTPUT_COPIES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        output_select[i][s] = output_wheel[i][4:3] == 2'(s);
      end
    end
  end

  always_comb begin
    refine_info      = '0;
    refine_endpoint0 = '0;
    refine_endpoint1 = '0;
    refine_texels    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (output_select[8][s]) begin
        refine_info = refine_info | slot_info[s];
      end
      if (output_select[9][s]) begin
        refine_endpoint0 = refine_endpoint0 | slot_endpoint0[s];
      end
      if (output_select[10][s]) begin
        refine_endpoint1 = refine_endpoint1 | slot_endpoint1[s];
      end
      for (int i = 0; i < 16; i++) begin
        if (output_select[i / 2][s]) begin
          refine_texels[i] = refine_texels[i] | slot_texels[s][i];
        end
      end
    end
  end

  // ==========================================================================
  // Palette of the pass
  // ==========================================================================

  color565_t                 pass_endpoint0;
  color565_t                 pass_endpoint1;
  logic [2:0][7:0]           base;
  logic [1:0][2:0][3:0][4:0] digits;
  logic [1:0]                correction;
  logic [17:0]               length;

  assign pass_endpoint0 = {take_head[1] ? head_endpoint0[15:8] : refine_endpoint0[15:8],
                           take_head[2] ? head_endpoint0[7:0]  : refine_endpoint0[7:0]};
  assign pass_endpoint1 = {take_head[3] ? head_endpoint1[15:8] : refine_endpoint1[15:8],
                           take_head[4] ? head_endpoint1[7:0]  : refine_endpoint1[7:0]};

  palette_setup #(
    .COPIES      (2)
  ) u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (first_cycle),
    .endpoint0   (pass_endpoint0),
    .endpoint1   (pass_endpoint1),
    .base        (base),
    .digits      (digits),
    .correction  (correction),
    .length      (length)
  );

  // ==========================================================================
  // Texel stream, two texels a cycle
  // ==========================================================================

  // Each lane walks one-hot rings over the 24 pair positions of the three
  // slots, one step a cycle, so a ring bit selects one texel. A lane has one
  // ring for red and green and one for blue to share the select fanout. The
  // rings are set at every wheel wrap.
  logic [READ_STEPS-1:0] read_step [4];
  rgb_t                  read_colour [2];
  logic [2:0][8:0]       offset [2];
  rgb_t                  colour_read [2];
  rgb_t                  colour_tripled [2];
  rgb_t                  colour_product [2];
  rgb_t                  colour_summed [2];
  rgb_t                  colour_indexed [2];
  logic [1:0]            entry [2];
  logic [1:0]            entry_inverse [2];
  logic [1:0]            entry_copy [2];
  logic                  middle [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      read_step[r] <= wheel_end[1] ? READ_STEPS'(1) << (READ_STEPS - 1)
                                   : {read_step[r][READ_STEPS-2:0], read_step[r][READ_STEPS-1]};
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [15:0] red_green;
      logic [7:0]  blue;
      red_green = '0;
      blue      = '0;
      for (int i = 0; i < READ_STEPS; i++) begin
        rgb_t texel;
        texel = slot_texels[i / 8][2 * (i % 8) + t];
        if (read_step[2*t][i]) begin
          red_green = red_green | texel[15:0];
        end
        if (read_step[2*t+1][i]) begin
          blue = blue | texel[23:16];
        end
      end
      read_colour[t] = {blue, red_green};
    end
  end

  // Offset x - c0 as a 9-bit two's complement number, carry-select in two
  // halves so that it fits behind the texel select.
  function automatic logic [8:0] offset_of(input logic [7:0] colour, input logic [7:0] base_colour);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_borrow;
    low         = {1'b0, colour[3:0]} + {1'b0, ~base_colour[3:0]} + 5'd1;
    high        = {1'b0, colour[7:4]} + {1'b1, ~base_colour[7:4]};
    high_borrow = {1'b0, colour[7:4]} + {1'b1, ~base_colour[7:4]} + 5'd1;
    return {low[4] ? high_borrow : high, low[3:0]};
  endfunction

  // Offsets from endpoint 0 and colour delay
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 3; c++) begin
        offset[t][c] <= offset_of(read_colour[t][8*c +: 8], base[c]);
      end
      colour_read[t]    <= read_colour[t];
      colour_tripled[t] <= colour_read[t];
      colour_product[t] <= colour_tripled[t];
      colour_summed[t]  <= colour_product[t];
      colour_indexed[t] <= colour_summed[t];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_lane
    palette_index u_index (
      .clk           (clk),
      .offset        (offset[t]),
      .digits        (digits[t]),
      .correction    (correction),
      .length        (length),
      .entry         (entry[t]),
      .entry_inverse (entry_inverse[t]),
      .entry_copy    (entry_copy[t]),
      .middle        (middle[t])
    );
  end

  // ==========================================================================
  // Least-squares sums
  // ==========================================================================

  // Entry j along the line weights endpoint 1 by j and endpoint 0 by 3 - j,
  // so the loop sums j, j * colour, the colour and the entries 1 and 2 that
  // lie between the endpoints. The solver derives the endpoint 0 sums.
  function automatic logic [13:0] add14(input logic [13:0] a, input logic [13:0] b);
    logic [7:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low        = {1'b0, a[6:0]} + {1'b0, b[6:0]};
    high       = a[13:7] + b[13:7];
    high_carry = a[13:7] + b[13:7] + 7'd1;
    return {low[7] ? high_carry : high, low[6:0]};
  endfunction

  function automatic logic [21:0] compress11(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    logic [10:0] sum;
    logic [10:0] carry;
    sum   = a ^ b ^ c;
    carry = 11'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  function automatic logic [10:0] add11(input logic [10:0] a, input logic [10:0] b);
    logic [6:0] low;
    logic [4:0] high;
    logic [4:0] high_carry;
    low        = {1'b0, a[5:0]} + {1'b0, b[5:0]};
    high       = a[10:6] + b[10:6];
    high_carry = a[10:6] + b[10:6] + 5'd1;
    return {low[6] ? high_carry : high, low[5:0]};
  endfunction

  logic [2:0][10:0] pair_weighted;
  logic [2:0][8:0]  pair_total;
  logic [2:0]       pair_weight;
  logic [1:0]       pair_middle;

  // Pair contributions
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [10:0] terms [4];
      logic [10:0] first_sum;
      logic [10:0] first_carry;
      logic [10:0] second_sum;
      logic [10:0] second_carry;
      for (int t = 0; t < 2; t++) begin
        logic [1:0] step_along;
        step_along   = (c == 0) ? entry[t]
                     : (c == 1) ? ~entry_inverse[t]
                     :            entry_copy[t];
        terms[2*t]   = step_along[1] ? {2'd0, colour_indexed[t][8*c +: 8], 1'b0} : 11'd0;
        terms[2*t+1] = step_along[0] ? {3'd0, colour_indexed[t][8*c +: 8]}       : 11'd0;
      end
      {first_carry, first_sum}   = compress11(terms[0], terms[1], terms[2]);
      {second_carry, second_sum} = compress11(first_sum, first_carry, terms[3]);
      pair_weighted[c] <= add11(second_sum, second_carry);
      pair_total[c]    <= 9'(colour_indexed[0][8*c +: 8]) + 9'(colour_indexed[1][8*c +: 8]);
    end
    pair_weight <= 3'(entry_copy[0]) + 3'(entry_copy[1]);
    pair_middle <= 2'(middle[0]) + 2'(middle[1]);
  end

  // The first pair of a pass replaces the sums. Each sum group has its own
  // phase counter, so the restart strobe drives one group only.
  logic [2:0]            sum_phase [SUM_COPIES];
  logic [SUM_COPIES-1:0] restart;
  logic [5:0]            sum_weight;
  logic [4:0]            sum_middle;
  logic [2:0][13:0]      sum_weighted;
  logic [2:0][11:0]      sum_total;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SUM_COPIES; i++) begin
      sum_phase[i] <= wheel_end[2] ? 3'd0 : sum_phase[i] + 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < SUM_COPIES; i++) begin
      restart[i] = sum_phase[i] == SUM_START;
    end
  end

  // Running sums
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      sum_weighted[c] <= restart[2*c]   ? 14'(pair_weighted[c])
                                        : add14(sum_weighted[c], 14'(pair_weighted[c]));
      sum_total[c]    <= restart[2*c+1] ? 12'(pair_total[c])
                                        : 12'(add14(14'(sum_total[c]), 14'(pair_total[c])));
    end
    sum_weight <= restart[6] ? 6'(pair_weight) : sum_weight + 6'(pair_weight);
    sum_middle <= restart[6] ? 5'(pair_middle) : sum_middle + 5'(pair_middle);
  end

  // ==========================================================================
  // Solve
  // ==========================================================================

  endpoint_solver u_solver (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .start        (pass_end),
    .weight       (sum_weight),
    .middle_count (sum_middle),
    .weighted     (sum_weighted),
    .totals       (sum_total),
    .keep         (solver_keep),
    .endpoint0    (solved0),
    .endpoint1    (solved1)
  );

endmodule
