// ----------------------------------------------------------------------------
// cbca_region_sum.sv
// Prefix window, region sums and normalised cost
// ----------------------------------------------------------------------------

module cbca_region_sum
  import cbca_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Vertical sums and anchor
  input  logic                       vsum_valid,
  input  logic [GROUP_BITS-1:0]      vsum_group,
  input  logic [VSUM_BITS*LANES-1:0] vsum_data,
  input  logic                       anchor_word,
  input  logic [9:0]                 anchor_x,
  input  logic                       anchor_first,
  input  logic                       anchor_last,
  input  logic                       anchor_sof,
  input  logic                       anchor_end,
  input  logic [3:0]                 arm_minus,
  input  logic [3:0]                 arm_plus,
  input  logic [RECIP_BITS-1:0]      region_recip,

  // Normalised cost
  output logic                       cn_valid,
  output logic [GROUP_BITS-1:0]      cn_group,
  output logic [NORM_BITS*LANES-1:0] cn_data,
  output logic [9:0]                 cn_anchor_x,
  output logic                       cn_first,
  output logic                       cn_last,
  output logic                       cn_sof,
  output logic                       cn_end,

  output logic                       region_busy
);

  localparam int ITEMS        = 8;
  localparam int WORD_GROUPS  = ITEMS / LANES;
  localparam int PHASE_BITS   = $clog2(WORD_GROUPS);
  localparam int WORD_BITS    = GROUP_BITS - PHASE_BITS;
  localparam int RING_BITS    = 5;
  localparam int COLUMN_BITS  = 10;
  localparam int LANE_BITS    = PREFIX_BITS * LANES;
  localparam int TRIPLE_BITS  = PREFIX_BITS + 2;
  localparam int PRODUCT_BITS = PREFIX_BITS + RECIP_BITS;
  localparam int SCALED_BITS  = PRODUCT_BITS - 13;

  // Anchor column of the first slot of a line (c = 0), modulo 1024
  localparam logic [COLUMN_BITS-1:0] LINE_START_X = COLUMN_BITS'(2 ** COLUMN_BITS - DRAIN);
  localparam logic [RING_BITS-1:0]   FRONTIER_LAG = RING_BITS'(DRAIN - 3);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic prefix_clk;
  logic input_valid_q;

  cbca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (region_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The delay line advances only with a valid group, so it keeps its
  // prefixes over idle cycles between slots.
  cbca_clock_gate u_prefix_gate (
    .clk       (clk),
    .enable    (input_valid_q),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  // --------------------------------------------------------------------------
  // Input stage and slot fields
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0]      input_group_q;
  logic [VSUM_BITS*LANES-1:0] input_data_q;
  logic                       slot_word_q;
  logic [COLUMN_BITS-1:0]     slot_x_q;
  logic                       slot_first_q;
  logic                       slot_last_q;
  logic                       slot_sof_q;
  logic                       slot_end_q;
  logic                       slot_restart_q;
  logic [RING_BITS-1:0]       slot_frontier_q;
  logic [RING_BITS-1:0]       slot_column_a_q;
  logic [RING_BITS-1:0]       slot_column_b_q;
  logic [RECIP_BITS-1:0]      slot_recip_q;
  logic                       anchor_valid;

  assign anchor_valid = vsum_valid && (vsum_group == '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= vsum_valid;
  end

  always_ff @(posedge gated_clk) begin
    input_group_q <= vsum_group;
    input_data_q  <= vsum_data;

    if (anchor_valid) begin
      slot_word_q     <= anchor_word;
      slot_x_q        <= anchor_x;
      slot_first_q    <= anchor_first;
      slot_last_q     <= anchor_last;
      slot_sof_q      <= anchor_sof;
      slot_end_q      <= anchor_end;
      slot_restart_q  <= (anchor_x == LINE_START_X);
      slot_frontier_q <= anchor_x[RING_BITS-1:0] + FRONTIER_LAG;
      slot_column_a_q <= anchor_x[RING_BITS-1:0] + RING_BITS'(arm_plus);
      slot_column_b_q <= anchor_x[RING_BITS-1:0] - RING_BITS'(arm_minus) - 1'b1;
      slot_recip_q    <= region_recip;
    end
  end

  // --------------------------------------------------------------------------
  // Prefix delay line
  // --------------------------------------------------------------------------

  // Entry 0 holds the newest prefix group. The oldest entry is the same
  // group of the previous slot, one column back. The prefix restarts at the
  // first slot of every line, where the frontier column is -3 and V is 0;
  // only differences within a line are used, and the restart clears the
  // unknown start-up state.
  logic [GROUPS-1:0][LANE_BITS-1:0] prefix_q;
  logic [LANE_BITS-1:0]             prefix_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      prefix_next[lane*PREFIX_BITS +: PREFIX_BITS] =
        (slot_restart_q ? '0 : prefix_q[GROUPS-1][lane*PREFIX_BITS +: PREFIX_BITS])
        + PREFIX_BITS'(input_data_q[lane*VSUM_BITS +: VSUM_BITS]);
    end
  end

  always_ff @(posedge prefix_clk) begin
    prefix_q <= {prefix_q[GROUPS-2:0], prefix_next};
  end

  // --------------------------------------------------------------------------
  // Prefix macros
  // --------------------------------------------------------------------------

  // A word is written the cycle after its last group enters the delay line,
  // and the same word is read in the next cycle, so a read of the frontier
  // column (h+ = 15) sees this slot's write.
  logic                  write_setup;
  logic                  read_setup;
  logic                  access_enable_q;
  logic                  access_write_q;
  logic                  access_retire_q;
  logic [7:0]            access_address_a_q;
  logic [7:0]            access_address_b_q;
  logic [RING_BITS-1:0]  read_column_a_q;
  logic [RING_BITS-1:0]  read_column_b_q;
  logic                  read_valid_q;
  logic [WORD_BITS-1:0]  read_word_q;
  logic [ITEMS*PREFIX_BITS-1:0] write_data;
  logic [ITEMS*PREFIX_BITS-1:0] read_data_a;
  logic [ITEMS*PREFIX_BITS-1:0] read_data_b;

  assign write_setup = input_valid_q && (&input_group_q[PHASE_BITS-1:0]);
  assign read_setup  = access_enable_q && access_write_q && access_retire_q;

  always_comb begin
    for (int phase = 0; phase < WORD_GROUPS; phase++)
      write_data[phase*LANE_BITS +: LANE_BITS] = prefix_q[WORD_GROUPS-1-phase];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable_q <= 1'b0;
      access_write_q  <= 1'b0;
      read_valid_q    <= 1'b0;
    end else begin
      access_enable_q <= write_setup || read_setup;
      access_write_q  <= write_setup;
      read_valid_q    <= access_enable_q && !access_write_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid_q && (input_group_q == '0)) begin
      read_column_a_q <= slot_column_a_q;
      read_column_b_q <= slot_column_b_q;
    end

    if (write_setup) begin
      access_address_a_q <= {slot_frontier_q, input_group_q[GROUP_BITS-1:PHASE_BITS]};
      access_address_b_q <= {slot_frontier_q, input_group_q[GROUP_BITS-1:PHASE_BITS]};
      access_retire_q    <= slot_word_q;
    end else if (read_setup) begin
      access_address_a_q <= {read_column_a_q, access_address_a_q[WORD_BITS-1:0]};
      access_address_b_q <= {read_column_b_q, access_address_b_q[WORD_BITS-1:0]};
    end

    if (access_enable_q && !access_write_q)
      read_word_q <= access_address_a_q[WORD_BITS-1:0];
  end

  // Copy A serves P(x + h+), copy B serves P(x - h- - 1)
  cbca_sram_256x128 #(
    .WORDS_USED (256)
  ) u_prefix_a (
    .clk   (clk),
    .ce    (access_enable_q),
    .we    (access_write_q),
    .addr  (access_address_a_q),
    .wdata (write_data),
    .rdata (read_data_a)
  );

  cbca_sram_256x128 #(
    .WORDS_USED (256)
  ) u_prefix_b (
    .clk   (clk),
    .ce    (access_enable_q),
    .we    (access_write_q),
    .addr  (access_address_b_q),
    .wdata (write_data),
    .rdata (read_data_b)
  );

  // --------------------------------------------------------------------------
  // Read capture and difference
  // --------------------------------------------------------------------------

  logic [ITEMS*PREFIX_BITS-1:0] window_a_q;
  logic [ITEMS*PREFIX_BITS-1:0] window_b_q;
  logic [WORD_BITS-1:0]         window_word_q;
  logic                         diff_active_q;
  logic [PHASE_BITS-1:0]        diff_phase_q;
  logic                         diff_valid_q;
  logic [GROUP_BITS-1:0]        diff_group_q;
  logic [LANE_BITS-1:0]         diff_q;
  logic [LANE_BITS-1:0]         diff_next;
  logic [LANE_BITS-1:0]         phase_a;
  logic [LANE_BITS-1:0]         phase_b;

  always_ff @(posedge gated_clk) begin
    if (read_valid_q) begin
      window_a_q    <= read_data_a;
      window_b_q    <= read_data_b;
      window_word_q <= read_word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_active_q <= 1'b0;
      diff_phase_q  <= '0;
      diff_valid_q  <= 1'b0;
    end else begin
      diff_valid_q <= diff_active_q;
      if (read_valid_q) begin
        diff_active_q <= 1'b1;
        diff_phase_q  <= '0;
      end else if (diff_active_q) begin
        diff_active_q <= !(&diff_phase_q);
        diff_phase_q  <= diff_phase_q + 1'b1;
      end
    end
  end

  // Phase select
  always_comb begin
    phase_a = '0;
    phase_b = '0;
    for (int phase = 0; phase < WORD_GROUPS; phase++) begin
      phase_a |= {LANE_BITS{diff_phase_q == PHASE_BITS'(phase)}} & window_a_q[phase*LANE_BITS +: LANE_BITS];
      phase_b |= {LANE_BITS{diff_phase_q == PHASE_BITS'(phase)}} & window_b_q[phase*LANE_BITS +: LANE_BITS];
    end
    for (int lane = 0; lane < LANES; lane++)
      diff_next[lane*PREFIX_BITS +: PREFIX_BITS] = phase_a[lane*PREFIX_BITS +: PREFIX_BITS]
                                                 - phase_b[lane*PREFIX_BITS +: PREFIX_BITS];
  end

  always_ff @(posedge gated_clk) begin
    diff_q       <= diff_next;
    diff_group_q <= {window_word_q, diff_phase_q};
  end

  // --------------------------------------------------------------------------
  // Normalisation fields
  // --------------------------------------------------------------------------

  // Loaded with group 0 of the first normalisation stage, after the slot's
  // last use of the slot fields and after the previous slot's last use of
  // the reciprocal.
  logic [RECIP_BITS-1:0]  norm_recip_q;
  logic [COLUMN_BITS-1:0] norm_x_q;
  logic                   norm_first_q;
  logic                   norm_last_q;
  logic                   norm_sof_q;
  logic                   norm_end_q;

  always_ff @(posedge gated_clk) begin
    if (diff_valid_q && (diff_group_q == '0)) begin
      norm_recip_q <= slot_recip_q;
      norm_x_q     <= slot_x_q;
      norm_first_q <= slot_first_q;
      norm_last_q  <= slot_last_q;
      norm_sof_q   <= slot_sof_q;
      norm_end_q   <= slot_end_q;
    end
  end

  // --------------------------------------------------------------------------
  // Normalisation pipeline
  // --------------------------------------------------------------------------

  // A R(N) + 4096 in radix 4: A and 3A first, then nine partial products
  // reduced to carry-save form, then the carry-propagate add and the clip.
  logic                            triple_valid_q;
  logic                            reduce_valid_q;
  logic                            scaled_valid_q;
  logic                            cost_valid_q;
  logic [GROUP_BITS-1:0]           triple_group_q;
  logic [GROUP_BITS-1:0]           reduce_group_q;
  logic [GROUP_BITS-1:0]           scaled_group_q;
  logic [GROUP_BITS-1:0]           cost_group_q;
  logic [LANE_BITS-1:0]            single_q;
  logic [LANES*TRIPLE_BITS-1:0]    triple_q;
  logic [LANES*PRODUCT_BITS-1:0]   reduce_sum_q;
  logic [LANES*PRODUCT_BITS-1:0]   reduce_carry_q;
  logic [LANES*SCALED_BITS-1:0]    scaled_q;
  logic [LANES*NORM_BITS-1:0]      cost_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triple_valid_q <= 1'b0;
      reduce_valid_q <= 1'b0;
      scaled_valid_q <= 1'b0;
      cost_valid_q   <= 1'b0;
    end else begin
      triple_valid_q <= diff_valid_q;
      reduce_valid_q <= triple_valid_q;
      scaled_valid_q <= reduce_valid_q;
      cost_valid_q   <= scaled_valid_q;
    end
  end

  // Stage registers load in every enabled cycle. The valid bits qualify
  // them, and dropping the load enables saves a multiplexer per bit.
  always_ff @(posedge gated_clk) begin
    triple_group_q <= diff_group_q;
    single_q       <= diff_q;
    for (int lane = 0; lane < LANES; lane++)
      triple_q[lane*TRIPLE_BITS +: TRIPLE_BITS] <=
        TRIPLE_BITS'(diff_q[lane*PREFIX_BITS +: PREFIX_BITS])
        + (TRIPLE_BITS'(diff_q[lane*PREFIX_BITS +: PREFIX_BITS]) << 1);

    reduce_group_q <= triple_group_q;
    for (int lane = 0; lane < LANES; lane++)
      {reduce_carry_q[lane*PRODUCT_BITS +: PRODUCT_BITS], reduce_sum_q[lane*PRODUCT_BITS +: PRODUCT_BITS]} <=
        reduce(single_q[lane*PREFIX_BITS +: PREFIX_BITS],
               triple_q[lane*TRIPLE_BITS +: TRIPLE_BITS],
               norm_recip_q);

    scaled_group_q <= reduce_group_q;
    for (int lane = 0; lane < LANES; lane++)
      scaled_q[lane*SCALED_BITS +: SCALED_BITS] <= SCALED_BITS'(
        (reduce_sum_q[lane*PRODUCT_BITS +: PRODUCT_BITS] + reduce_carry_q[lane*PRODUCT_BITS +: PRODUCT_BITS])
        >> (PRODUCT_BITS - SCALED_BITS));

    cost_group_q <= scaled_group_q;
    for (int lane = 0; lane < LANES; lane++)
      cost_q[lane*NORM_BITS +: NORM_BITS] <=
        (|scaled_q[lane*SCALED_BITS + NORM_BITS +: SCALED_BITS - NORM_BITS])
        ? '1 : scaled_q[lane*SCALED_BITS +: NORM_BITS];
  end

  // Partial product k is digit k of R(N) times A, at weight 4^k. The top
  // digit is the single bit 16, so bit 12 of its row is free and carries the
  // rounding constant.
  function automatic logic [PRODUCT_BITS-1:0] partial(
    input logic [PREFIX_BITS-1:0] single,
    input logic [TRIPLE_BITS-1:0] triple,
    input logic [1:0]             digit
  );
    case (digit)
      2'd0:    return '0;
      2'd1:    return PRODUCT_BITS'(single);
      2'd2:    return PRODUCT_BITS'(single) << 1;
      default: return PRODUCT_BITS'(triple);
    endcase
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] compress(
    input logic [PRODUCT_BITS-1:0] first,
    input logic [PRODUCT_BITS-1:0] second,
    input logic [PRODUCT_BITS-1:0] third
  );
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Nine rows to two in four levels of 3:2 compressors
  function automatic logic [2*PRODUCT_BITS-1:0] reduce(
    input logic [PREFIX_BITS-1:0] single,
    input logic [TRIPLE_BITS-1:0] triple,
    input logic [RECIP_BITS-1:0]  recip
  );
    logic [8:0][PRODUCT_BITS-1:0] row;
    logic [5:0][PRODUCT_BITS-1:0] level1;
    logic [3:0][PRODUCT_BITS-1:0] level2;
    logic [1:0][PRODUCT_BITS-1:0] level3;
    for (int digit = 0; digit < 8; digit++)
      row[digit] = partial(single, triple, recip[2*digit +: 2]) << (2 * digit);
    row[8] = (recip[16] ? (PRODUCT_BITS'(single) << 16) : '0) | PRODUCT_BITS'(4096);
    level1[1:0] = compress(row[0], row[1], row[2]);
    level1[3:2] = compress(row[3], row[4], row[5]);
    level1[5:4] = compress(row[6], row[7], row[8]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    return compress(level3[0], level3[1], level2[3]);
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign cn_valid    = cost_valid_q;
  assign cn_group    = cost_group_q;
  assign cn_data     = cost_q;
  assign cn_anchor_x = norm_x_q;
  assign cn_first    = norm_first_q;
  assign cn_last     = norm_last_q;
  assign cn_sof      = norm_sof_q;
  assign cn_end      = norm_end_q;

  assign region_busy = vsum_valid || input_valid_q || access_enable_q || read_valid_q
                    || diff_active_q || diff_valid_q || triple_valid_q || reduce_valid_q
                    || scaled_valid_q || cost_valid_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Every slot's anchor column follows the previous one, so the ring index
  // derived from it is continuous.
  logic slot_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_seen_q <= 1'b0;
    else if (anchor_valid)
      slot_seen_q <= 1'b1;
  end

  always @(posedge clk)
    if (rst_n && anchor_valid && slot_seen_q)
      slot_order: assert (anchor_x == ((slot_x_q == COLUMN_BITS'(WIDTH - 1)) ? LINE_START_X
                                                                            : slot_x_q + 1'b1))
        else $error("anchor column %0d does not follow %0d", anchor_x, slot_x_q);

endmodule
