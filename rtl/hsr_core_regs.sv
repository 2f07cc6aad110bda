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

  // Events are registered before the counters and the error capture. The
  // tile close arrives late from the tag grouping, and the increment's carry
  // chain behind it did not fit in the cycle. A count one cycle late is still
  // exact for an asynchronous reader.
  logic       tile_closed_q;
  logic       block_accepted_q;
  logic       released_q;
  logic       drop_q;
  logic [2:0] drop_code_q;
  logic [1:0] drop_type_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_closed_q <= 1'b0;
      block_accepted_q <= 1'b0;
      released_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      tile_closed_q <= tile_closed;
      block_accepted_q <= block_accepted;
      released_q <= released;
      drop_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_code_q <= drop_code;
    drop_type_q <= drop_type;
  end

  // Counters, a write in the same cycle wins
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= 32'd0;
      block_count <= 32'd0;
      release_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      if (tile_closed_q) begin
        tile_count <= tile_count + 32'd1;
      end
      if (block_accepted_q) begin
        block_count <= block_count + 32'd1;
      end
      if (released_q) begin
        release_count <= release_count + 32'd1;
      end
      if (write_error_count) begin
        error_count <= 32'd0;
      end else if (drop_q && (error_count != 32'hFFFF_FFFF)) begin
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
    end else if (drop_q && !error_valid) begin
      error_valid <= 1'b1;
      error_code <= drop_code_q;
      error_type <= drop_type_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= wdata;
    end
  end

  // Status is registered before the read select. idle is the AND of every
  // unit's busy flags and was the longest path into the crossing's read
  // hold; a status one cycle old is still exact for an asynchronous reader.
  logic [3:0] status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= 4'b1000;  // idle, as the units are after reset
    end else begin
      status_q <= {idle, slot_busy, tile_open};
    end
  end

  // Read
  always_comb begin
    case (index)
      STATUS: rdata = {28'd0, status_q};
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
