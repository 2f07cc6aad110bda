// Reference model of Othrys-HSR at its ports and registers, and record builders
package hsr_model_pkg;

  import hsr_pkg::*;

  // primitive header fields
  typedef struct {
    logic [9:0]  tag;
    logic [23:0] a;
    logic [23:0] b;
    logic [31:0] c;
    logic [2:0]  zfunc;
    logic        zwrite;
    logic [2:0]  sfunc;
    logic [7:0]  sref;
    logic [7:0]  smask;
    logic [7:0]  swmask;
    logic [2:0]  sfail;
    logic [2:0]  zfail;
    logic [2:0]  zpass;
    logic        tagwrite;
  } header_t;

  // expected shading record, in canonical order (block, then tag)
  typedef struct {
    int          serial;
    logic [15:0] tile;
    logic [5:0]  block;
    logic [9:0]  tag;
    logic [15:0] mask;
    bit          final_block;
  } shade_t;

  // expected release record
  typedef struct {
    int          serial;
    logic [15:0] tile;
    logic [9:0]  tag;
  } release_t;

  // record builders
  function automatic logic [143:0] tile_start(logic [15:0] tile, logic [23:0] zclear = 24'hFFFFFF,
                                              logic [7:0] sclear = 8'h00, bit frame_end = 1'b0);
    /*verilator no_inline_task*/
    logic [143:0] record = '0;
    record[REC_TYPE_HI:REC_TYPE_LO] = REC_TILE;
    record[TS_TILE_LO +: 16]   = tile;
    record[TS_ZCLEAR_LO +: 24] = zclear;
    record[TS_SCLEAR_LO +: 8]  = sclear;
    record[TS_END]             = frame_end;
    return record;
  endfunction

  function automatic logic [143:0] frame_end();
    return tile_start(16'd0, 24'hFFFFFF, 8'h00, 1'b1);
  endfunction

  function automatic header_t default_header(logic [9:0] tag, int depth = 1000);
    /*verilator no_inline_task*/
    header_t header;
    header.tag      = tag;
    header.a        = '0;
    header.b        = '0;
    header.c        = 32'(depth * 16);
    header.zfunc    = FUNC_LESS;
    header.zwrite   = 1'b1;
    header.sfunc    = FUNC_ALWAYS;
    header.sref     = '0;
    header.smask    = 8'hFF;
    header.swmask   = 8'hFF;
    header.sfail    = SOP_KEEP;
    header.zfail    = SOP_KEEP;
    header.zpass    = SOP_KEEP;
    header.tagwrite = 1'b1;
    return header;
  endfunction

  function automatic logic [143:0] header_record(header_t header);
    /*verilator no_inline_task*/
    logic [143:0] record = '0;
    record[REC_TYPE_HI:REC_TYPE_LO] = REC_HEADER;
    record[HD_TAG_LO +: 10]   = header.tag;
    record[HD_A_LO +: 24]     = header.a;
    record[HD_B_LO +: 24]     = header.b;
    record[HD_C_LO +: 32]     = header.c;
    record[HD_ZFUNC_LO +: 3]  = header.zfunc;
    record[HD_ZWRITE]         = header.zwrite;
    record[HD_SFUNC_LO +: 3]  = header.sfunc;
    record[HD_SREF_LO +: 8]   = header.sref;
    record[HD_SMASK_LO +: 8]  = header.smask;
    record[HD_SWMASK_LO +: 8] = header.swmask;
    record[HD_SFAIL_LO +: 3]  = header.sfail;
    record[HD_ZFAIL_LO +: 3]  = header.zfail;
    record[HD_ZPASS_LO +: 3]  = header.zpass;
    record[HD_TAGWRITE]       = header.tagwrite;
    return record;
  endfunction

  function automatic logic [143:0] block_record(logic [5:0] index, logic [15:0] coverage, bit last);
    /*verilator no_inline_task*/
    logic [143:0] record = '0;
    record[REC_TYPE_HI:REC_TYPE_LO] = REC_BLOCK;
    record[BK_BX_LO +: 3]    = index[2:0];
    record[BK_BY_LO +: 3]    = index[5:3];
    record[BK_COVER_LO +: 16] = coverage;
    record[BK_LAST]          = last;
    return record;
  endfunction

  function automatic header_t decode_header(logic [143:0] record);
    header_t header;
    header.tag      = record[HD_TAG_LO +: 10];
    header.a        = record[HD_A_LO +: 24];
    header.b        = record[HD_B_LO +: 24];
    header.c        = record[HD_C_LO +: 32];
    header.zfunc    = record[HD_ZFUNC_LO +: 3];
    header.zwrite   = record[HD_ZWRITE];
    header.sfunc    = record[HD_SFUNC_LO +: 3];
    header.sref     = record[HD_SREF_LO +: 8];
    header.smask    = record[HD_SMASK_LO +: 8];
    header.swmask   = record[HD_SWMASK_LO +: 8];
    header.sfail    = record[HD_SFAIL_LO +: 3];
    header.zfail    = record[HD_ZFAIL_LO +: 3];
    header.zpass    = record[HD_ZPASS_LO +: 3];
    header.tagwrite = record[HD_TAGWRITE];
    return header;
  endfunction

  // exact depth at the centre of pixel (x, y)
  function automatic logic [23:0] interpolate(header_t header, int x, int y);
    longint a = longint'($signed(header.a));
    longint b = longint'($signed(header.b));
    longint c = longint'($signed(header.c));
    longint s = 2 * c + a * (2 * x + 1) + b * (2 * y + 1);
    longint z = (s + 16) >>> 5;
    if (z < 0) z = 0;
    if (z > 16777215) z = 16777215;
    return z[23:0];
  endfunction

  function automatic bit compare(logic [2:0] func, longint unsigned value, longint unsigned stored);
    case (func)
      FUNC_NEVER:   return 1'b0;
      FUNC_LESS:    return value < stored;
      FUNC_EQUAL:   return value == stored;
      FUNC_LEQUAL:  return value <= stored;
      FUNC_GREATER: return value > stored;
      FUNC_NEQUAL:  return value != stored;
      FUNC_GEQUAL:  return value >= stored;
      default:      return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(logic [2:0] op, logic [7:0] old, logic [7:0] sref);
    case (op)
      SOP_KEEP:    return old;
      SOP_ZERO:    return 8'h00;
      SOP_REPLACE: return sref;
      SOP_INCR:    return (old == 8'hFF) ? old : old + 8'd1;
      SOP_DECR:    return (old == 8'h00) ? old : old - 8'd1;
      SOP_INVERT:  return ~old;
      SOP_INCR_W:  return old + 8'd1;
      default:     return old - 8'd1;
    endcase
  endfunction

  // small deterministic generator, so scenes do not depend on the simulator's seed
  class hsr_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    // true with the given chance in percent
    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // triangle coverage per block, pixel centres tested in half-pixel units
  class hsr_raster;
    function logic [15:0] coverage(int index, int x0, int y0, int x1, int y1, int x2, int y2);
      logic [15:0] result = '0;
      longint area = longint'(x1 - x0) * longint'(y2 - y0) - longint'(y1 - y0) * longint'(x2 - x0);
      for (int pixel = 0; pixel < 16; pixel++) begin
        longint px = longint'(2 * (4 * (index % 8) + pixel % 4) + 1);
        longint py = longint'(2 * (4 * (index / 8) + pixel / 4) + 1);
        longint e0 = longint'(2 * (x1 - x0)) * (py - 2 * y0) - longint'(2 * (y1 - y0)) * (px - 2 * x0);
        longint e1 = longint'(2 * (x2 - x1)) * (py - 2 * y1) - longint'(2 * (y2 - y1)) * (px - 2 * x1);
        longint e2 = longint'(2 * (x0 - x2)) * (py - 2 * y2) - longint'(2 * (y0 - y2)) * (px - 2 * x2);
        if (area > 0) result[pixel] = e0 >= 0 && e1 >= 0 && e2 >= 0;
        else if (area < 0) result[pixel] = e0 <= 0 && e1 <= 0 && e2 <= 0;
      end
      return result;
    endfunction

    function int blocks(int x0, int y0, int x1, int y1, int x2, int y2);
      int total = 0;
      for (int index = 0; index < 64; index++)
        if (coverage(index, x0, y0, x1, y1, x2, y2) != 0) total++;
      return total;
    endfunction
  endclass

  // one record for the driver, with idle cycles before it and window marks
  typedef struct {
    logic [143:0] record;
    int           gap;
    bit           window_start;
    bit           window_end;
  } entry_t;

  // record source: the queue that the bench's driver empties, and scene builders
  class hsr_source;
    entry_t    queue[$];
    hsr_random rng    = new(1);
    hsr_raster raster = new();

    function void push(logic [143:0] record, int gap = 0);
      entry_t entry;
      entry.record       = record;
      entry.gap          = gap;
      entry.window_start = 1'b0;
      entry.window_end   = 1'b0;
      queue.push_back(entry);
    endfunction

    // header followed by the triangle's blocks in raster order
    function void push_triangle(header_t header, int x0, int y0, int x1, int y1, int x2, int y2);
      int indices[$];
      logic [15:0] coverages[$];
      push(header_record(header));
      for (int index = 0; index < 64; index++) begin
        logic [15:0] mask = raster.coverage(index, x0, y0, x1, y1, x2, y2);
        if (mask != 0) begin
          indices.push_back(index);
          coverages.push_back(mask);
        end
      end
      foreach (indices[position])
        push(block_record(6'(indices[position]), coverages[position], position == indices.size() - 1));
    endfunction

    function void push_full_tile(header_t header);
      push(header_record(header));
      for (int index = 0; index < 64; index++) push(block_record(6'(index), 16'hFFFF, index == 63));
    endfunction

    // plane through depth z0 at the origin with slopes in 1/16 unit per pixel
    function header_t plane(header_t header, int z0, int slope_x, int slope_y);
      header.a = 24'(slope_x);
      header.b = 24'(slope_y);
      header.c = 32'(z0 * 16);
      return header;
    endfunction

    // a large triangle, retried until its block count is in range
    function void large_triangle(output int x0, output int y0, output int x1, output int y1,
                                 output int x2, output int y2, input int low, input int high);
      int blocks;
      do begin
        x0 = rng.range(-12, 44);  y0 = rng.range(-12, 44);
        x1 = rng.range(-12, 44);  y1 = rng.range(-12, 44);
        x2 = rng.range(-12, 44);  y2 = rng.range(-12, 44);
        blocks = raster.blocks(x0, y0, x1, y1, x2, y2);
      end while (blocks < low || blocks > high);
    endfunction

    function header_t random_header(logic [9:0] tag);
      header_t header;
      int pick;
      header = default_header(tag);
      header.a = 24'(rng.chance(10) ? rng.next() : rng.range(-8192, 8192));
      header.b = 24'(rng.chance(10) ? rng.next() : rng.range(-8192, 8192));
      header.c = 32'(rng.chance(5) ? rng.next() : 16 * rng.range(-1000, 24'hFFFFFF + 1000));
      pick = rng.range(0, 9);
      header.zfunc    = pick < 5 ? FUNC_LESS : 3'(rng.range(0, 7));
      header.zwrite   = rng.chance(85);
      header.tagwrite = rng.chance(90);
      if (rng.chance(30)) begin
        header.sfunc  = 3'(rng.range(0, 7));
        header.sref   = 8'(rng.next());
        header.smask  = rng.chance(50) ? 8'hFF : 8'(rng.next());
        header.swmask = rng.chance(50) ? 8'hFF : 8'(rng.next());
        header.sfail  = 3'(rng.range(0, 7));
        header.zfail  = 3'(rng.range(0, 7));
        header.zpass  = 3'(rng.range(0, 7));
      end
      return header;
    endfunction

    function logic [15:0] random_cover();
      int pick = rng.range(0, 19);
      if (pick < 7) return 16'hFFFF;
      if (pick == 7) return 16'h0000;
      if (pick < 12) return 16'(1 << rng.range(0, 15));
      return 16'(rng.next());
    endfunction

    function void random_tile(int tile);
      int tag = rng.range(-1, 20);
      int prims = rng.range(0, 14);
      push(tile_start(16'(tile), rng.chance(70) ? 24'hFFFFFF : 24'(rng.next()), rng.chance(70) ? 8'h00 : 8'(rng.next())),
           rng.chance(10) ? rng.range(1, 6) : 0);
      for (int prim = 0; prim < prims; prim++) begin
        int blocks;
        int index;
        tag += rng.chance(80) ? 1 : rng.range(1, 60);
        if (tag > 1023) break;
        if (rng.chance(40)) begin
          int x0, y0, x1, y1, x2, y2;
          large_triangle(x0, y0, x1, y1, x2, y2, 1, rng.chance(50) ? 12 : 64);
          push_triangle(random_header(10'(tag)), x0, y0, x1, y1, x2, y2);
          continue;
        end
        push(header_record(random_header(10'(tag))));
        blocks = rng.range(0, 12);
        index = rng.range(0, 63);
        for (int block = 0; block < blocks; block++) begin
          int pick = rng.range(0, 9);
          if (pick < 4) index = (index + 1) % 64;
          else if (pick < 7) index = rng.range(0, 63);
          push(block_record(6'(index), random_cover(), block == blocks - 1 && rng.chance(85)),
               rng.chance(5) ? rng.range(1, 4) : 0);
        end
        // occasional records out of order
        if (rng.chance(4)) push('1);
        if (rng.chance(4)) push(block_record(6'(rng.range(0, 63)), 16'hFFFF, 1'b1));
        if (rng.chance(4)) push(header_record(random_header(10'(rng.range(0, tag)))));
      end
      if (rng.chance(10)) begin
        push(frame_end());
        if (rng.chance(50)) push(header_record(random_header(10'd0)));
        if (rng.chance(50)) push(block_record(6'd0, 16'hFFFF, 1'b0));
      end
    endfunction

    // a short scene whose shading and releases are checked after each reset
    function void probe_scene(int tile);
      header_t header;
      push(tile_start(16'(tile)));
      header = plane(default_header(10'd1), 5000, 0, 0);
      push(header_record(header));
      for (int index = 0; index < 6; index++) push(block_record(6'(index), 16'hFFFF, index == 5));
      header = plane(default_header(10'd2), 4000, 0, 0);
      push(header_record(header));
      for (int index = 0; index < 6; index++) push(block_record(6'(index), 16'hFFFF, index == 5));
      push(frame_end());
    endfunction

  endclass

  class hsr_model;

    // decoder state
    bit          tile_open;
    logic [15:0] tile;
    int          serial;
    int          last_tag;
    bit          prim_open;
    header_t     prim;

    // tile memories
    logic [23:0] zclear;
    logic [7:0]  sclear;
    logic [23:0] depth   [1024];
    logic [7:0]  stencil [1024];
    bit          owned   [1024];
    logic [9:0]  owner   [1024];
    int          count   [1024];
    bit          closed  [1024];
    bit          written [64];

    // registers
    int unsigned tile_count;
    int unsigned block_count;
    int unsigned release_count;
    int unsigned error_count;
    logic [31:0] error_info;
    logic [31:0] scratch;

    // expected outputs, consumed by the scoreboard
    shade_t      shade_queue[$];
    release_t    release_queue[$];

    function new();
      reset();
    endfunction

    function void reset();
      tile_open     = 1'b0;
      tile          = '0;
      serial      = 0;
      last_tag      = -1;
      prim_open     = 1'b0;
      tile_count    = 0;
      block_count   = 0;
      release_count = 0;
      error_count   = 0;
      error_info    = '0;
      scratch       = '0;
      shade_queue.delete();
      release_queue.delete();
      clear_tile(24'hFFFFFF, 8'h00);
    endfunction

    function void clear_tile(logic [23:0] zvalue, logic [7:0] svalue);
      zclear = zvalue;
      sclear = svalue;
      for (int pixel = 0; pixel < 1024; pixel++) begin
        depth[pixel]   = zvalue;
        stencil[pixel] = svalue;
        owned[pixel]   = 1'b0;
        owner[pixel]   = '0;
        count[pixel]   = 0;
        closed[pixel]  = 1'b0;
      end
      for (int index = 0; index < 64; index++) written[index] = 1'b0;
    endfunction

    function void drop(int code, logic [1:0] kind);
      if (error_count != 32'hFFFF_FFFF) error_count++;
      if (!error_info[31]) error_info = {1'b1, 25'b0, kind, 1'b0, 3'(code)};
    endfunction

    function void release_tag(logic [9:0] tag);
      release_t entry;
      entry.serial = serial;
      entry.tile     = tile;
      entry.tag      = tag;
      release_queue.push_back(entry);
      release_count++;
    endfunction

    function void close_primitive();
      if (!prim_open) return;
      prim_open = 1'b0;
      closed[prim.tag] = 1'b1;
      if (count[prim.tag] == 0) release_tag(prim.tag);
    endfunction

    function void close_tile();
      shade_t entry;
      int     first_record;
      if (!tile_open) return;
      close_primitive();
      tile_open = 1'b0;
      tile_count++;
      entry.serial = serial;
      entry.tile     = tile;
      first_record   = shade_queue.size();
      for (int index = 0; index < 64; index++) begin
        bit [15:0] masks [int];
        masks.delete();
        if (!written[index]) continue;
        for (int pixel = 0; pixel < 16; pixel++) begin
          int address = index * 16 + pixel;
          if (owned[address]) begin
            if (!masks.exists(owner[address])) masks[owner[address]] = '0;
            masks[owner[address]][pixel] = 1'b1;
          end
        end
        foreach (masks[tag]) begin
          entry.block       = 6'(index);
          entry.tag         = 10'(tag);
          entry.mask        = masks[tag];
          entry.final_block = 1'b0;
          shade_queue.push_back(entry);
        end
      end
      if (shade_queue.size() == first_record) begin
        entry.block = '0;
        entry.tag   = '0;
        entry.mask  = '0;
        shade_queue.push_back(entry);
      end
      // mark the last block group, whose record order is free
      for (int position = shade_queue.size() - 1; position >= first_record; position--) begin
        if (shade_queue[position].block != shade_queue[$].block) break;
        shade_queue[position].final_block = 1'b1;
      end
    endfunction

    function void test_block(logic [5:0] index, logic [15:0] coverage);
      for (int pixel = 0; pixel < 16; pixel++) begin
        int          x = 4 * int'(index[2:0]) + (pixel % 4);
        int          y = 4 * int'(index[5:3]) + (pixel / 4);
        int          address = int'(index) * 16 + pixel;
        logic [23:0] z;
        logic [7:0]  result;
        bit          pass;
        if (!coverage[pixel]) continue;
        z = interpolate(prim, x, y);
        pass = 1'b0;
        if (!compare(prim.sfunc, prim.sref & prim.smask, stencil[address] & prim.smask)) begin
          result = stencil_op(prim.sfail, stencil[address], prim.sref);
        end else if (!compare(prim.zfunc, z, depth[address])) begin
          result = stencil_op(prim.zfail, stencil[address], prim.sref);
        end else begin
          result = stencil_op(prim.zpass, stencil[address], prim.sref);
          if (prim.zwrite) depth[address] = z;
          pass = prim.tagwrite;
        end
        stencil[address] = (stencil[address] & ~prim.swmask) | (result & prim.swmask);
        if (pass) begin
          written[index] = 1'b1;
          if (!owned[address] || owner[address] != prim.tag) begin
            if (owned[address]) begin
              count[owner[address]]--;
              if (count[owner[address]] == 0 && closed[owner[address]]) release_tag(owner[address]);
            end
            owned[address] = 1'b1;
            owner[address] = prim.tag;
            count[prim.tag]++;
          end
        end
      end
    endfunction

    // one accepted record; returns its drop code, 0 when it was taken
    function int accept(logic [143:0] record);
      logic [1:0] kind = record[REC_TYPE_HI:REC_TYPE_LO];
      case (kind)
        REC_TILE: begin
          close_tile();
          if (!record[TS_END]) begin
            tile_open = 1'b1;
            tile      = record[TS_TILE_LO +: 16];
            serial++;
            last_tag  = -1;
            clear_tile(record[TS_ZCLEAR_LO +: 24], record[TS_SCLEAR_LO +: 8]);
          end
          return 0;
        end
        REC_HEADER: begin
          header_t header = decode_header(record);
          if (!tile_open) begin
            drop(DROP_NO_TILE, kind);
            return DROP_NO_TILE;
          end
          if (int'(header.tag) <= last_tag) begin
            drop(DROP_TAG_ORDER, kind);
            return DROP_TAG_ORDER;
          end
          close_primitive();
          prim      = header;
          prim_open = 1'b1;
          last_tag  = int'(header.tag);
          return 0;
        end
        REC_BLOCK: begin
          if (!tile_open) begin
            drop(DROP_NO_TILE, kind);
            return DROP_NO_TILE;
          end
          if (!prim_open) begin
            drop(DROP_NO_PRIM, kind);
            return DROP_NO_PRIM;
          end
          block_count++;
          test_block({record[BK_BY_LO +: 3], record[BK_BX_LO +: 3]}, record[BK_COVER_LO +: 16]);
          if (record[BK_LAST]) close_primitive();
          return 0;
        end
        default: begin
          drop(DROP_RESERVED, kind);
          return DROP_RESERVED;
        end
      endcase
    endfunction

    // STATUS as it must read once everything has drained
    function logic [31:0] idle_status_low();
      return {28'b0, 1'b1, 2'b00, tile_open};
    endfunction

  endclass

endpackage
