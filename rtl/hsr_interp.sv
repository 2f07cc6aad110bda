// Depth interpolation at the pixel centres of a block.
// The block base 2 c + 8 a bx + 8 b by is seven terms (2 c and three shifted copies
// each of a and b, picked by the index bits), reduced by carry-save adders to a
// sum and a carry in the first stage, which adds their low five bits and registers
// the rest as their bitwise XOR and AND. In the second stage each lane adds its
// pixel offset, which holds the rounding constant, and shifts and clamps the result
// to 24 bits. With 8 lanes a lane takes pixel 2 m in the second stage and 2 m + 1 in
// the third. Pixel 2 m + 1 lies one step right of pixel 2 m, so for it the base
// registers take the base plus 2 a, and the lane adds the offset of pixel 2 m both
// times.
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
  // half of each lane's carry-save level. The lanes' carry chain then starts
  // at bit 5, with the carry out of the low bits as its carry-in.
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

  // Lane add and clamp. Above bit 5 the carry-save level with the offset o
  // gives h ^ o and g | (h & o), and the carry out of the low bits goes in at
  // bit 5 beside the one of the base. Values from 2^24 up clamp to the top,
  // negative ones to 0.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [23:0] lane_depth_of(input base_t base, input logic [WIDTH-1:0] offset);
    logic [5:0]       low_total;
    logic [WIDTH-1:5] majority;
    logic [WIDTH-1:5] sum_word;
    logic [WIDTH-1:5] carry_word;
    logic [WIDTH-1:5] total;
    logic [23:0]      depth;

    low_total = {1'b0, base.low} + {1'b0, offset[4:0]};
    majority = base.half_carry | (base.half_sum & offset[WIDTH-1:5]);
    sum_word = base.half_sum ^ offset[WIDTH-1:5];
    carry_word = {majority[WIDTH-2:5], base.low_carry};
    total = sum_word + carry_word + {{(WIDTH - 6){1'b0}}, low_total[5]};

    if (total[WIDTH-1]) begin
      depth = 24'd0;
    end else if (|total[WIDTH-2:29]) begin
      depth = 24'hFF_FFFF;
    end else begin
      depth = total[28:5];
    end
    return depth;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // lane adders
  logic                   depth_enable;
  logic                   depth_clk;
  logic [LANES-1:0][23:0] depth_next;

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

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [WIDTH-1:0] offset_wide;

      assign offset_wide = {{(WIDTH - 28){pixel_offset[lane][27]}}, pixel_offset[lane]};
      assign depth_next[lane] = lane_depth_of(block_base, offset_wide);
    end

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

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [WIDTH-1:0] offset_wide;

      assign offset_wide = {{(WIDTH - 28){pixel_offset[2 * lane][27]}}, pixel_offset[2 * lane]};
      assign depth_next[lane] = lane_depth_of(block_base, offset_wide);
    end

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
