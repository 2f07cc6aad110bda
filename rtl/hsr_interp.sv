// Depth interpolation at the pixel centres of a block. In the first stage the
// block base 2 c + 8 a bx + 8 b by is reduced by carry-save adders to a sum and a
// carry, and the base registers hold their low five bits added and the rest as
// their bitwise XOR and AND. In the second stage each lane adds its pixel offset,
// which holds the rounding constant, with a 28-bit Kogge-Stone add, and picks the
// clamp to 24 bits by its offset's sign and carry into bit 28 from four cases
// worked out once from the base. With 8 lanes the base registers take the base
// plus 2 a for the third stage, so a lane gives pixel 2 m and then 2 m + 1 from the
// offset of pixel 2 m.
module hsr_interp #(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     scan_en,

  // block in the input register
  input  logic                     issue_block,
  input  logic [2:0]               block_x,
  input  logic [2:0]               block_y,
  input  logic [23:0]              plane_a,
  input  logic [23:0]              plane_b,
  input  logic [31:0]              plane_c,

  // block one and two stages later
  input  logic                     stage1_block,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     stage2_block,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0][27:0]        pixel_offset,

  output logic [LANES-1:0][23:0]   lane_depth
);

  localparam int WIDTH = 34;
  localparam int PREFIX_LEVELS = 5;

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  // The carry out of the top bit is dropped, as the sum is taken modulo 2^34.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[WIDTH-2:0], 1'b0};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // base terms
  logic [WIDTH-1:0] a_wide;
  logic [WIDTH-1:0] b_wide;
  logic [6:0][WIDTH-1:0] term;

  assign a_wide = {{(WIDTH - 24){plane_a[23]}}, plane_a};
  assign b_wide = {{(WIDTH - 24){plane_b[23]}}, plane_b};
  assign term[0] = {plane_c[31], plane_c, 1'b0};
  assign term[1] = block_x[0] ? (a_wide << 3) : '0;
  assign term[2] = block_x[1] ? (a_wide << 4) : '0;
  assign term[3] = block_x[2] ? (a_wide << 5) : '0;
  assign term[4] = block_y[0] ? (b_wide << 3) : '0;
  assign term[5] = block_y[1] ? (b_wide << 4) : '0;
  assign term[6] = block_y[2] ? (b_wide << 5) : '0;

  // seven to two, four levels
  logic [WIDTH-1:0] level1_sum0;
  logic [WIDTH-1:0] level1_carry0;
  logic [WIDTH-1:0] level1_sum1;
  logic [WIDTH-1:0] level1_carry1;
  logic [WIDTH-1:0] level2_sum;
  logic [WIDTH-1:0] level2_carry;
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;
  logic [WIDTH-1:0] base_sum_next;
  logic [WIDTH-1:0] base_carry_next;

  assign level1_sum0 = csa_sum(term[0], term[1], term[2]);
  assign level1_carry0 = csa_carry(term[0], term[1], term[2]);
  assign level1_sum1 = csa_sum(term[3], term[4], term[5]);
  assign level1_carry1 = csa_carry(term[3], term[4], term[5]);
  assign level2_sum = csa_sum(level1_sum0, level1_carry0, level1_sum1);
  assign level2_carry = csa_carry(level1_sum0, level1_carry0, level1_sum1);
  assign level3_sum = csa_sum(level2_sum, level2_carry, level1_carry1);
  assign level3_carry = csa_carry(level2_sum, level2_carry, level1_carry1);
  assign base_sum_next = csa_sum(level3_sum, level3_carry, term[6]);
  assign base_carry_next = csa_carry(level3_sum, level3_carry, term[6]);

  // Base registers. The low five bits of the base are added here, and above
  // them the sum and carry are held as their XOR and AND, which is the shared
  // half of each lane's carry-save level.
  typedef struct packed {
    logic [WIDTH-1:5] half_sum;
    logic [WIDTH-1:5] half_carry;
    logic             low_carry;
    logic [4:0]       low;
  } base_t;

  function automatic base_t base_of(input logic [WIDTH-1:0] sum, input logic [WIDTH-1:0] carry);
    base_t      base;
    logic [5:0] low_total;

    low_total = {1'b0, sum[4:0]} + {1'b0, carry[4:0]};
    base.low = low_total[4:0];
    base.low_carry = low_total[5];
    base.half_sum = sum[WIDTH-1:5] ^ carry[WIDTH-1:5];
    base.half_carry = sum[WIDTH-1:5] & carry[WIDTH-1:5];
    return base;
  endfunction

  logic  base_clk;
  base_t block_base;

  // Clamp cases. Bits 28 to 33 of a lane's total are the sum of the top of
  // the base, the offset's sign, the carry-save carry out of bit 27 and the
  // lane's own carry into bit 28. Only that carry comes late, so the clamp is
  // worked out here for each sign and carry, once for all lanes, and a lane
  // picks it. Values from 2^24 up clamp to the top, negative ones to 0.
  typedef struct packed {
    logic [3:0] pass;
    logic [3:0] fill;
    logic [3:0] top_bit;
  } clamp_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic clamp_t clamp_of(input base_t base);
    clamp_t     clamp;
    logic [5:0] top;
    logic [1:0] majority;
    logic [5:0] total;

    top = base.half_sum[WIDTH-1:28] + {base.half_carry[WIDTH-2:28], 1'b0};
    majority[0] = base.half_carry[27];
    majority[1] = base.half_carry[27] | base.half_sum[27];
    for (int select = 0; select < 4; select++) begin
      total = top + {6{select[1]}} + {5'd0, majority[select[1]]} + {5'd0, select[0]};
      clamp.pass[select] = total[5:1] == 5'd0;
      clamp.fill[select] = !total[5];
      clamp.top_bit[select] = clamp.pass[select] ? total[0] : !total[5];
    end
    return clamp;
  endfunction

  // Lane words. Up to bit 27 the carry-save level with the offset o gives
  // h ^ o and g | (h & o), and below bit 5 the words are the base's low bits
  // and the offset's.
  function automatic logic [1:0][27:0] lane_words_of(input base_t base, input logic [27:0] offset);
    logic [26:5] majority;

    majority = base.half_carry[26:5] | (base.half_sum[26:5] & offset[26:5]);
    return {{base.half_sum[27:5] ^ offset[27:5], base.low}, {majority, base.low_carry, offset[4:0]}};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // one Kogge-Stone level
  typedef struct packed {
    logic [27:0] carry_generate;
    logic [27:0] carry_propagate;
  } prefix_t;

  function automatic prefix_t prefix_level(input prefix_t level, input int span);
    prefix_t next;

    for (int position = 0; position < 28; position++) begin
      if (position < span) begin
        next.carry_generate[position] = level.carry_generate[position];
      end else begin
        next.carry_generate[position] = level.carry_generate[position]
          | (level.carry_propagate[position] & level.carry_generate[position - span]);
      end
      if (position < 2 * span) begin
        next.carry_propagate[position] = 1'b0;
      end else begin
        next.carry_propagate[position] = level.carry_propagate[position] & level.carry_propagate[position - span];
      end
    end
    return next;
  endfunction

  // lane adders
  logic                   depth_enable;
  logic                   depth_clk;
  logic [LANES-1:0][23:0] depth_next;
  logic [LANES-1:0][27:0] lane_offset;

  if (LANES == 16) begin : g_full

    assign depth_enable = stage1_block;

    hsr_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (issue_block),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      block_base <= base_of(base_sum_next, base_carry_next);
    end

    assign lane_offset = pixel_offset;

  end else begin : g_half

    // stage1_block: pixel 2 m, stage2_block: pixel 2 m + 1
    assign depth_enable = stage1_block | stage2_block;

    // The offsets of pixels 2 m and 2 m + 1 differ by exactly 2 a, and both
    // fit in 28 bits, so adding 2 a to the base gives the same sum as the
    // offset of pixel 2 m + 1. The next base is taken at issue, and loaded
    // while pixel 2 m is in the lanes, so no select reaches the lane adders.
    logic             next_clk;
    logic [WIDTH-1:0] next_sum;
    logic [WIDTH-1:0] next_carry;
    logic [WIDTH-1:0] step_sum;
    logic [WIDTH-1:0] step_carry;

    assign step_sum = csa_sum(base_sum_next, base_carry_next, a_wide << 1);
    assign step_carry = csa_carry(base_sum_next, base_carry_next, a_wide << 1);

    hsr_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (issue_block),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_sum <= step_sum;
      next_carry <= step_carry;
    end

    hsr_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (issue_block | stage1_block),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    // The step's low add, XOR and AND are taken in the cycle after issue,
    // which has time to spare.
    always_ff @(posedge base_clk) begin
      block_base <= issue_block ? base_of(base_sum_next, base_carry_next) : base_of(next_sum, next_carry);
    end

    // Blocks are at least two cycles apart with 8 lanes, so a new base never
    // meets the step of the block before it.
    always_ff @(posedge clk) begin
      assert (!(issue_block && stage1_block));
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
      assign lane_offset[lane] = pixel_offset[2 * lane];
    end

  end

  // Lane add and clamp. The new bits of every level of the tree are kept as
  // nets. ABC recovers area up to the slowest path of the whole design and,
  // left free, folds the tree back into a carry chain of about 20 levels.
  // A kept net that equals another costs a buffer, so bits 0 and 1, which
  // lanes can share, are left out, as is the first new generate bit from
  // level 2 up, which copies the level below because the block base is even.
  clamp_t clamp;

  assign clamp = clamp_of(block_base);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][27:0] words;
    logic [27:5]      total;
    logic [1:0]       select;

    assign words = lane_words_of(block_base, lane_offset[lane]);

    for (genvar step = 0; step <= PREFIX_LEVELS; step++) begin : g_level
      localparam int GENERATE_LOW = step < 2 ? 2 : 2 ** (step - 1) + 1;
      localparam int PROPAGATE_LOW = step < 2 ? 2 : 2 ** step;

      // verilator lint_off UNUSEDSIGNAL
      prefix_t level;

      if (step == 0) begin : g_bit
        assign level = {words[0] & words[1], words[0] ^ words[1]};
      end else begin : g_span
        assign level = prefix_level(g_level[step - 1].level, 2 ** (step - 1));
      end

      (* keep *)
      logic [27:GENERATE_LOW] carry_generate;

      assign carry_generate = level.carry_generate[27:GENERATE_LOW];
      if (PROPAGATE_LOW < 28) begin : g_propagate
        (* keep *)
        logic [27:PROPAGATE_LOW] carry_propagate;

        assign carry_propagate = level.carry_propagate[27:PROPAGATE_LOW];
      end
      // verilator lint_on UNUSEDSIGNAL
    end

    assign total = g_level[0].level.carry_propagate[27:5] ^ g_level[PREFIX_LEVELS].level.carry_generate[26:4];

    assign select = {lane_offset[lane][27], g_level[PREFIX_LEVELS].level.carry_generate[27]};
    assign depth_next[lane] = {clamp.top_bit[select], clamp.pass[select] ? total : {23{clamp.fill[select]}}};
  end

  hsr_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (depth_enable),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    lane_depth <= depth_next;
  end

endmodule
