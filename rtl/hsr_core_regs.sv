// Core registers: status, event counters, error capture and scratch.
module hsr_core_regs (
  input  logic        clk,
  input  logic        rst,

  // access from the APB crossing
  input  logic        access,
  input  logic        write,
  input  logic [3:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // events
  input  logic        tile_closed,
  input  logic        block_accepted,
  input  logic        released,
  input  logic        drop,
  input  logic [2:0]  drop_code,
  input  logic [1:0]  drop_type,

  // status
  input  logic        tile_open,
  input  logic [1:0]  slot_busy,
  input  logic        idle
);

  localparam logic [3:0] STATUS = hsr_pkg::REG_STATUS[5:2];
  localparam logic [3:0] TILE_COUNT = hsr_pkg::REG_TILE_COUNT[5:2];
  localparam logic [3:0] BLOCK_COUNT = hsr_pkg::REG_BLOCK_COUNT[5:2];
  localparam logic [3:0] RELEASE_COUNT = hsr_pkg::REG_RELEASE_COUNT[5:2];
  localparam logic [3:0] ERROR_COUNT = hsr_pkg::REG_ERROR_COUNT[5:2];
  localparam logic [3:0] ERROR_INFO = hsr_pkg::REG_ERROR_INFO[5:2];
  localparam logic [3:0] SCRATCH = hsr_pkg::REG_SCRATCH[5:2];

  logic [31:0] tile_count;
  logic [31:0] block_count;
  logic [31:0] release_count;
  logic [31:0] error_count;
  logic        error_valid;
  logic [2:0]  error_code;
  logic [1:0]  error_type;
  logic [31:0] scratch;
  logic        write_error_count;
  logic        write_error_info;
  logic        write_scratch;

  assign write_error_count = access && write && (index == ERROR_COUNT);
  assign write_error_info = access && write && (index == ERROR_INFO);
  assign write_scratch = access && write && (index == SCRATCH);

  // Counters, a write in the same cycle wins
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= 32'd0;
      block_count <= 32'd0;
      release_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      if (tile_closed) begin
        tile_count <= tile_count + 32'd1;
      end
      if (block_accepted) begin
        block_count <= block_count + 32'd1;
      end
      if (released) begin
        release_count <= release_count + 32'd1;
      end
      if (write_error_count) begin
        error_count <= 32'd0;
      end else if (drop && (error_count != 32'hFFFF_FFFF)) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // First dropped record
  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      error_code <= 3'd0;
      error_type <= 2'd0;
    end else if (write_error_info) begin
      error_valid <= 1'b0;
      error_code <= 3'd0;
      error_type <= 2'd0;
    end else if (drop && !error_valid) begin
      error_valid <= 1'b1;
      error_code <= drop_code;
      error_type <= drop_type;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= wdata;
    end
  end

  // Read
  always_comb begin
    case (index)
      STATUS: rdata = {28'd0, idle, slot_busy, tile_open};
      TILE_COUNT: rdata = tile_count;
      BLOCK_COUNT: rdata = block_count;
      RELEASE_COUNT: rdata = release_count;
      ERROR_COUNT: rdata = error_count;
      ERROR_INFO: rdata = {error_valid, 25'd0, error_type, 1'b0, error_code};
      SCRATCH: rdata = scratch;
      default: rdata = 32'd0;
    endcase
  end

endmodule
