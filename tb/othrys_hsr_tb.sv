// Othrys-HSR top-level testbench, checked against hsr_model_pkg
`timescale 1ns/1ps

module othrys_hsr_tb;

  import hsr_pkg::*;
  import hsr_model_pkg::*;

  // clocks and resets
  realtime period_ns = 0.952;
  logic    clk       = 1'b0;
  logic    pclk      = 1'b0;
  logic    rst_n     = 1'b0;
  logic    presetn   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd phase so that the two clocks never line up
  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  logic         rast_valid  = 1'b0;
  logic         rast_ready;
  logic [143:0] rast_data   = '0;
  logic         shd_valid;
  logic         shd_ready   = 1'b0;
  logic [39:0]  shd_data;
  logic         rel_valid;
  logic         rel_ready   = 1'b0;
  logic [15:0]  rel_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  othrys_hsr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_data   (rast_data),
    .shd_valid   (shd_valid),
    .shd_ready   (shd_ready),
    .shd_data    (shd_data),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_data    (rel_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run options
  string    test_name = "random";
  int       seed      = 1;
  hsr_model model     = new();
  int       lanes     = 16;
  int       errors    = 0;
  longint   cycle     = 0;

  int print_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit) $display("ERROR @%0t cycle %0d: %s", $realtime, cycle, message);
    if (errors == print_limit) $display("ERROR: further errors not printed");
  endfunction

  // source queue and back-pressure knobs

  hsr_source source       = new();
  entry_t   offered;
  int       gap_percent   = 0;
  int       shd_percent   = 100;
  int       rel_percent   = 100;
  bit       shd_hold      = 1'b0;
  bit       rel_hold      = 1'b0;
  int       pending_gap   = -1;
  bit       rast_taken    = 1'b0;
  bit       block_taken   = 1'b0;

  // transfer statistics
  longint   accepted_records = 0;
  longint   accept_cycles[$];
  bit       log_accepts      = 1'b0;
  longint   accepted_blocks  = 0;
  longint   shade_records    = 0;
  longint   release_records  = 0;
  longint   last_activity    = 0;
  bit       window_open      = 1'b0;
  longint   window_first     = 0;
  longint   window_last      = 0;
  longint   window_blocks    = 0;
  realtime  window_start_ns  = 0;
  realtime  window_end_ns    = 0;

  // reset tracking on clk edges
  int       low_edges    = 0;
  int       high_edges   = 0;
  bit       reset_seen   = 1'b0;
  bit       model_reset  = 1'b0;
  bit       checking     = 1'b0;
  realtime  core_reset_effect_ns = -1;
  realtime  core_reset_end_ns    = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges  <= low_edges + 1;
      high_edges <= 0;
      if (low_edges + 1 == 3) begin
        reset_seen <= 1'b1;
        core_reset_effect_ns <= $realtime;
      end
    end else begin
      low_edges <= 0;
      if (reset_seen) begin
        high_edges <= high_edges + 1;
        if (high_edges + 1 == 3) core_reset_end_ns <= $realtime;
        if (high_edges + 1 == 4) reset_seen <= 1'b0;
      end
    end
  end

  // previous output state, for the valid/ready rule
  bit          shd_stalled = 1'b0;
  logic [39:0] shd_held    = '0;
  bit          rel_stalled = 1'b0;
  logic [15:0] rel_held    = '0;

  // scoreboard
  function automatic void check_shade(logic [39:0] data);
    shade_t head;
    int     group_size;
    int     match;
    string  tags;
    if (model.shade_queue.size() == 0) begin
      fail($sformatf("unexpected shading record tag %0d block %0d mask %h tile %0d last %0d",
                     data[9:0], data[15:10], data[31:16], data[38:32], data[39]));
      return;
    end
    head = model.shade_queue[0];
    group_size = 0;
    match = -1;
    tags = "";
    while (group_size < model.shade_queue.size()
           && model.shade_queue[group_size].serial == head.serial
           && model.shade_queue[group_size].block == head.block) begin
      if (model.shade_queue[group_size].tag == data[9:0] && match < 0) match = group_size;
      tags = {tags, $sformatf(" %0d", model.shade_queue[group_size].tag)};
      group_size++;
    end
    if (data[15:10] != head.block || match < 0) begin
      fail($sformatf("shading record tag %0d block %0d, expected block %0d of tile %0d with tags%s",
                     data[9:0], data[15:10], head.block, head.tile, tags));
      model.shade_queue.delete(0);
      return;
    end
    head = model.shade_queue[match];
    if (data[31:16] != head.mask)
      fail($sformatf("shading tile %0d block %0d tag %0d: mask %h, expected %h",
                     head.tile, head.block, head.tag, data[31:16], head.mask));
    if (data[38:32] != head.tile[6:0])
      fail($sformatf("shading block %0d tag %0d: tile bits %0d, expected %0d",
                     head.block, head.tag, data[38:32], head.tile[6:0]));
    if (data[39] != (head.final_block && group_size == 1))
      fail($sformatf("shading tile %0d block %0d tag %0d: last %0d, expected %0d",
                     head.tile, head.block, head.tag, data[39], !data[39]));
    model.shade_queue.delete(match);
  endfunction

  function automatic void check_release(logic [15:0] data);
    foreach (model.release_queue[position]) begin
      if (model.release_queue[position].tag == data[9:0]
          && model.release_queue[position].tile[5:0] == data[15:10]) begin
        model.release_queue.delete(position);
        return;
      end
    end
    fail($sformatf("unexpected release of tag %0d tile bits %0d", data[9:0], data[15:10]));
  endfunction

  // Inputs change at the falling edge and everything is sampled a quarter
  // period later, so the bench never races the design's clock gates.
  always begin
    @(negedge clk);

    if (rast_taken) begin
      rast_valid = 1'b0;
      rast_taken = 1'b0;
    end
    if (!rast_valid && source.queue.size() > 0) begin
      if (pending_gap < 0) begin
        pending_gap = source.queue[0].gap;
        while (gap_percent > 0 && source.rng.chance(gap_percent) && pending_gap < 40) pending_gap++;
      end
      if (pending_gap > 0) begin
        pending_gap--;
      end else begin
        offered     = source.queue.pop_front();
        rast_data   = offered.record;
        rast_valid  = 1'b1;
        pending_gap = -1;
      end
    end
    shd_ready = !shd_hold && (shd_percent >= 100 || source.rng.chance(shd_percent));
    rel_ready = !rel_hold && (rel_percent >= 100 || source.rng.chance(rel_percent));

    #(period_ns / 4.0);
    cycle++;

    // core reset takes effect: the model forgets everything in flight
    if (!rst_n && low_edges >= 3 && !model_reset) begin
      checking = 1'b1;
      model.reset();
      model_reset = 1'b1;
      shd_stalled = 1'b0;
      rel_stalled = 1'b0;
    end
    if (rst_n) model_reset = 1'b0;
    if (checking && ((!rst_n && low_edges >= 3) || (rst_n && reset_seen && high_edges <= 2))) begin
      if (rast_ready !== 1'b0) fail("rast_ready high during core reset");
      if (shd_valid !== 1'b0) fail("shd_valid high during core reset");
      if (rel_valid !== 1'b0) fail("rel_valid high during core reset");
    end
    if (checking && rst_n && reset_seen && high_edges == 3 && rast_ready !== 1'b0)
      fail("rast_ready high in the first cycle after core reset (third clk edge after rst_n rose)");

    if (lanes == 8 && block_taken && rast_ready !== 1'b0)
      fail("rast_ready high in the cycle after a block with 8 lanes");
    block_taken = 1'b0;

    // rasterizer transfer at the coming edge
    if (rast_valid && rast_ready === 1'b1) begin
      int code;
      block_taken = rast_data[REC_TYPE_HI:REC_TYPE_LO] == REC_BLOCK;
      if (offered.window_start && !window_open) begin
        window_open     = 1'b1;
        window_first    = cycle;
        window_blocks   = 0;
        window_start_ns = $realtime;
      end
      code = model.accept(rast_data);
      accepted_records++;
      if (code == 0 && rast_data[REC_TYPE_HI:REC_TYPE_LO] == REC_BLOCK) begin
        accepted_blocks++;
        if (window_open) window_blocks++;
      end
      if (offered.window_end && window_open) begin
        window_open   = 1'b0;
        window_last   = cycle;
        window_end_ns = $realtime;
      end
      rast_taken    = 1'b1;
      if (log_accepts) accept_cycles.push_back(cycle);
      last_activity = cycle;
    end else if (rast_valid && offered.window_start && !window_open) begin
      window_open     = 1'b1;
      window_first    = cycle;
      window_blocks   = 0;
      window_start_ns = $realtime;
    end

    // shading sink
    if (checking && rst_n && !reset_seen) begin
      if (shd_stalled && (shd_valid !== 1'b1 || shd_data !== shd_held))
        fail($sformatf("shading record changed before its transfer (held %h, now valid %b data %h)",
                       shd_held, shd_valid, shd_data));
      if (rel_stalled && (rel_valid !== 1'b1 || rel_data !== rel_held))
        fail($sformatf("release record changed before its transfer (held %h, now valid %b data %h)",
                       rel_held, rel_valid, rel_data));
    end
    shd_stalled = 1'b0;
    rel_stalled = 1'b0;
    if (checking && shd_valid === 1'b1) begin
      if (shd_ready) begin
        check_shade(shd_data);
        shade_records++;
        last_activity = cycle;
      end else begin
        shd_stalled = 1'b1;
        shd_held    = shd_data;
      end
    end
    if (checking && rel_valid === 1'b1) begin
      if (rel_ready) begin
        check_release(rel_data);
        release_records++;
        last_activity = cycle;
      end else begin
        rel_stalled = 1'b1;
        rel_held    = rel_data;
      end
    end
  end

  // watchdog
  realtime watchdog_ns = 20000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #1;
    #(watchdog_ns);
    $display("ERROR: watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // APB master, driven at the falling edge of pclk and sampled 2.5 ns later
  realtime apb_start_ns;
  realtime apb_end_ns;
  bit      apb_ok_wait = 1'b1;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit cut);
    int waits;
    rdata  = '0;
    slverr = 1'b0;
    cut    = 1'b0;
    @(negedge pclk);
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = write;
    apb_paddr    = address;
    apb_pwdata   = wdata;
    apb_start_ns = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #2.5;
      if (!presetn) begin
        cut = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if (waits == 0 && apb_ok_wait) fail($sformatf("APB access to %h ended without a wait state", address));
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        @(negedge pclk);
        break;
      end
      waits++;
      if (waits > 60) begin
        fail($sformatf("APB access to %h never ended", address));
        cut = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_end_ns  = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit cut;
    apb_access(1'b0, address, '0, data, slverr, cut);
    if (cut) fail($sformatf("APB read of %h cut by presetn", address));
    else if (slverr) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    bit cut;
    apb_access(1'b1, address, data, unused, slverr, cut);
    if (cut) fail($sformatf("APB write of %h cut by presetn", address));
    else if (slverr) fail($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // expected SCRATCH, cleared by a core reset
  logic [31:0] scratch_expected = '0;

  // core registers against the model; only while idle
  task automatic check_registers(input string where);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("%s: STATUS %h not idle", where, status));
    if (status[0] !== model.tile_open) fail($sformatf("%s: STATUS %h tile open, expected %0d", where, status, model.tile_open));
    if (int'(status[1]) + int'(status[2]) != int'(model.tile_open))
      fail($sformatf("%s: STATUS %h slot busy bits, expected %0d busy", where, status, model.tile_open));
    expect_register(REG_TILE_COUNT, model.tile_count, {where, ": TILE_COUNT"});
    expect_register(REG_BLOCK_COUNT, model.block_count, {where, ": BLOCK_COUNT"});
    expect_register(REG_RELEASE_COUNT, model.release_count, {where, ": RELEASE_COUNT"});
    expect_register(REG_ERROR_COUNT, model.error_count, {where, ": ERROR_COUNT"});
    expect_register(REG_ERROR_INFO, model.error_info, {where, ": ERROR_INFO"});
    expect_register(REG_SCRATCH, scratch_expected, {where, ": SCRATCH"});
  endtask

  task automatic clear_errors();
    apb_write(REG_ERROR_COUNT, 32'h1);
    apb_write(REG_ERROR_INFO, 32'h1);
    model.error_count = 0;
    model.error_info  = '0;
  endtask

  // wait until every record is accepted and every expected output has been seen
  task automatic drain(input string where, input int limit = 20000);
    longint start = cycle;
    while (source.queue.size() > 0 || rast_valid || model.shade_queue.size() > 0
           || model.release_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit || cycle - last_activity > 5000) begin
        fail($sformatf("%s: no drain after %0d cycles: %0d records unsent, %0d shading and %0d releases missing",
                       where, cycle - start, source.queue.size() + int'(rast_valid), model.shade_queue.size(),
                       model.release_queue.size()));
        if (model.shade_queue.size() > 0)
          $display("  first missing shading record: tile %0d block %0d tag %0d mask %h",
                   model.shade_queue[0].tile, model.shade_queue[0].block, model.shade_queue[0].tag,
                   model.shade_queue[0].mask);
        if (model.release_queue.size() > 0)
          $display("  first missing release: tile %0d tag %0d",
                   model.release_queue[0].tile, model.release_queue[0].tag);
        model.shade_queue.delete();
        model.release_queue.delete();
        source.queue.delete();
        break;
      end
    end
    // stray outputs after the drain show up in the scoreboard
    repeat (40) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // reset pulses; pins move away from clock edges
  task automatic core_reset_pulse(realtime length_ns);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    scratch_expected = '0;
  endtask

  task automatic wait_core_ready();
    wait (rst_n && !reset_seen);
    @(negedge clk);
  endtask

  task automatic apb_reset_pulse(realtime length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // record builders

  task automatic mark_window();
    source.queue[0].window_start = 1'b1;
    source.queue[$].window_end   = 1'b1;
  endtask

  function automatic int window_rate();
    longint cycles = window_last - window_first + 1;
    if (cycles <= 0) return 0;
    return int'((100 * window_blocks * (16 / lanes)) / cycles);
  endfunction






  // ---------------------------------------------------------------------
  // start-up

  task automatic start_up();
    logic [31:0] data;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #60;
    presetn = 1'b1;
    #7.3;
    rst_n = 1'b1;
    wait_core_ready();
    repeat (3) @(negedge pclk);
    apb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    apb_read(REG_CONFIG, data);
    lanes = int'(data[4:0]);
    if (lanes != 8 && lanes != 16) begin
      fail($sformatf("CONFIG reads %h, LANES must be 8 or 16", data));
      lanes = 16;
    end
    $display("LANES %0d, clk period %0.3f ns", lanes, period_ns);
  endtask

  task automatic finish_test();
    $display("records %0d, blocks %0d, shading records %0d, releases %0d, cycles %0d",
             accepted_records, accepted_blocks, shade_records, release_records, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // sustained workload

  // One tile of the workload scene: a background over the whole tile, two
  // opaque triangles, a stencil-only triangle that marks a region and a
  // triangle drawn only outside that region.
  task automatic workload_tile(int tile);
    header_t header;
    int x0, y0, x1, y1, x2, y2;
    source.push(tile_start(16'(tile), 24'hFFFFFF, 8'h00));

    header = source.plane(default_header(10'd0), 24'hC00000 + source.rng.range(0, 4096), source.rng.range(-256, 256), source.rng.range(-256, 256));
    source.push_full_tile(header);

    header = source.plane(default_header(10'd1), 24'h700000 + source.rng.range(0, 65536), source.rng.range(-4096, 4096), source.rng.range(-4096, 4096));
    source.large_triangle(x0, y0, x1, y1, x2, y2, 20, 40);
    source.push_triangle(header, x0, y0, x1, y1, x2, y2);

    header = source.plane(default_header(10'd2), 24'h600000 + source.rng.range(0, 65536), source.rng.range(-4096, 4096), source.rng.range(-4096, 4096));
    header.zwrite   = 1'b0;
    header.tagwrite = 1'b0;
    header.zpass    = SOP_REPLACE;
    header.sref     = 8'h01;
    header.swmask   = 8'h01;
    source.large_triangle(x0, y0, x1, y1, x2, y2, 16, 32);
    source.push_triangle(header, x0, y0, x1, y1, x2, y2);

    header = source.plane(default_header(10'd3), 24'h500000 + source.rng.range(0, 65536), source.rng.range(-4096, 4096), source.rng.range(-4096, 4096));
    header.sfunc = FUNC_EQUAL;
    header.sref  = 8'h00;
    header.smask = 8'h01;
    source.large_triangle(x0, y0, x1, y1, x2, y2, 20, 40);
    source.push_triangle(header, x0, y0, x1, y1, x2, y2);

    header = source.plane(default_header(10'd4), 24'h680000 + source.rng.range(0, 65536), source.rng.range(-8192, 8192), source.rng.range(-8192, 8192));
    source.large_triangle(x0, y0, x1, y1, x2, y2, 20, 40);
    source.push_triangle(header, x0, y0, x1, y1, x2, y2);
  endtask

  task automatic test_workload();
    int tiles = 16;
    int records;
    int blocks = 0;
    source.rng = new(2024);
    for (int tile = 0; tile < tiles; tile++) workload_tile(tile);
    source.push(frame_end());
    records = source.queue.size();
    foreach (source.queue[position])
      if (source.queue[position].record[REC_TYPE_HI:REC_TYPE_LO] == REC_BLOCK) blocks++;
    mark_window();
    $display("workload: %0d tiles, %0d records, %0d blocks, %0d headers and tile-starts, overdraw %0d.%02d, best rate %0d%%",
             tiles, records, blocks, records - blocks, blocks / (64 * tiles), (100 * blocks / (64 * tiles)) % 100,
             100 * blocks / records);
    drain("workload");
    $display("FIGURE block_rate_pct %0d", window_rate());
    $display("FIGURE cycles %0d", window_last - window_first + 1);
    $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
    check_registers("workload");
  endtask

  // ---------------------------------------------------------------------
  // small primitives and sparse tiles

  task automatic test_small();
    header_t header;
    int records;
    source.rng = new(77);
    for (int tile = 0; tile < 4; tile++) begin
      source.push(tile_start(16'(tile), 24'hFFFFFF, 8'h00));
      for (int prim = 0; prim < 48; prim++) begin
        int x0 = source.rng.range(0, 31);
        int y0 = source.rng.range(0, 31);
        int size = source.rng.range(3, 9);
        header = source.plane(default_header(10'(prim)), source.rng.range(0, 24'hFFFFF0), source.rng.range(-2048, 2048), source.rng.range(-2048, 2048));
        source.push_triangle(header, x0, y0, x0 + size, y0 + source.rng.range(0, size), x0 + source.rng.range(-size, size), y0 + size);
      end
    end
    mark_window();
    records = source.queue.size();
    drain("small primitives");
    $display("small primitives: %0d records, %0d blocks", records, window_blocks);
    $display("FIGURE small_block_rate_pct %0d", window_rate());

    // sparse tiles of one header and 16 blocks each
    for (int tile = 0; tile < 12; tile++) begin
      int first = source.rng.range(0, 47);
      source.push(tile_start(16'(100 + tile), 24'hFFFFFF, 8'h00));
      header = source.plane(default_header(10'(source.rng.range(0, 1023))), source.rng.range(0, 24'hFFFFF0), 0, 0);
      source.push(header_record(header));
      for (int block = 0; block < 16; block++)
        source.push(block_record(6'(first + block), 16'(source.rng.next()) | 16'h0001, block == 15));
    end
    source.push(frame_end());
    mark_window();
    drain("sparse tiles");
    $display("FIGURE sparse_block_rate_pct %0d", window_rate());
    check_registers("small");
  endtask

  // ---------------------------------------------------------------------
  // directed cases

  // R1: last block of a tile and first block of the next on one index
  task automatic case_tile_boundary();
    header_t header;
    for (int gap = 0; gap <= 4; gap++) begin
      for (int filler = 0; filler <= 1; filler++) begin
        int index = 9 + gap;
        // tile N leaves near depth and stencil 0x33 at the index
        source.push(tile_start(16'(200 + 4 * gap + 2 * filler), 24'hFFFFFF, 8'h00));
        header = source.plane(default_header(10'd3), 100, 0, 0);
        header.zpass = SOP_REPLACE;
        header.sref  = 8'h33;
        source.push(header_record(header));
        source.push(block_record(6'(index - 1), 16'hFFFF, 1'b0));
        source.push(block_record(6'(index), 16'hFFFF, 1'b1));
        // tile N+1, first block on the same index after the gap
        source.push(tile_start(16'(201 + 4 * gap + 2 * filler), 24'h800000, 8'h00), filler ? 0 : gap);
        if (filler) for (int extra = 0; extra < gap; extra++) source.push(header_record(default_header(10'(extra))));
        header = source.plane(default_header(10'(gap + 1)), 5000, 0, 0);
        source.push(header_record(header), filler ? 0 : gap);
        source.push(block_record(6'(index), 16'h000F, 1'b1), filler ? 0 : gap);
        // later primitives see the clear values in the uncovered pixels
        header = source.plane(default_header(10'(gap + 2)), 6000, 0, 0);
        header.sfunc = FUNC_EQUAL;
        source.push(header_record(header));
        source.push(block_record(6'(index), 16'hFFF0, 1'b1));
        header = source.plane(default_header(10'(gap + 3)), 4000, 0, 0);
        source.push(header_record(header));
        source.push(block_record(6'(index), 16'h0003, 1'b1));
      end
    end
    source.push(frame_end());
    drain("tile boundary");
  endtask

  // R2: shading held low across two tile ends, back-to-back tile-starts, empty tiles
  task automatic case_flush_stall();
    header_t header;
    shd_hold = 1'b1;
    for (int tile = 0; tile < 3; tile++) begin
      source.push(tile_start(16'(300 + tile), 24'hFFFFFF, 8'h00));
      for (int prim = 0; prim < 3; prim++) begin
        header = source.plane(default_header(10'(prim * 5)), 9000 - 1000 * prim, 16 * prim, -8 * prim);
        source.push(header_record(header));
        for (int index = prim * 12; index < prim * 12 + 30; index++)
          source.push(block_record(6'(index), 16'hFFFF >> prim, index == prim * 12 + 29));
      end
    end
    wait_cycles(400);
    shd_hold = 1'b0;
    for (int tile = 0; tile < 6; tile++) source.push(tile_start(16'(310 + tile)));
    source.push(frame_end());
    source.push(frame_end());
    for (int tile = 0; tile < 4; tile++) source.push(tile_start(16'(320 + tile)));
    header = default_header(10'd7);
    source.push(header_record(header));
    source.push(block_record(6'd63, 16'h8001, 1'b1));
    source.push(frame_end());
    drain("flush stall");
  endtask

  // R3: overwrites of one counter at distances 1, 2 and 3
  task automatic case_counter_distance();
    header_t header;
    for (int distance = 1; distance <= 3; distance++) begin
      for (int keep = 0; keep <= 1; keep++) begin
        source.push(tile_start(16'(400 + 2 * distance + keep)));
        // bank 0 owners: tag 4 in blocks 0 and distance, tags 8 and 12 between
        header = source.plane(default_header(10'd4), 9000, 0, 0);
        source.push(header_record(header));
        source.push(block_record(6'd0, keep ? 16'h0003 : 16'h0001, 1'b0));
        source.push(block_record(6'(distance), 16'h0001, 1'b1));
        header = source.plane(default_header(10'd8), 9000, 0, 0);
        source.push(header_record(header));
        for (int index = 1; index < distance; index++) source.push(block_record(6'(index), 16'h0001, 1'b0));
        source.push(block_record(6'd10, 16'h0001, 1'b1));
        header = source.plane(default_header(10'd12), 9000, 0, 0);
        source.push(header_record(header));
        source.push(block_record(6'd11, 16'h0001, 1'b1));
        // one primitive in front takes them back to back
        header = source.plane(default_header(10'd16), 100, 0, 0);
        source.push(header_record(header));
        for (int index = 0; index <= distance; index++) source.push(block_record(6'(index), 16'h0001, 1'b0));
        source.push(block_record(6'd10, 16'h0001, 1'b0));
        source.push(block_record(6'd11, 16'h0001, 1'b1));
      end
    end
    // updates to one counter from blocks of different primitives, close together
    source.push(tile_start(16'd420));
    for (int prim = 0; prim < 8; prim++) begin
      header = source.plane(default_header(10'(4 * prim)), 9000 - 10 * prim, 0, 0);
      source.push(header_record(header));
      source.push(block_record(6'(prim), 16'hFFFF, 1'b1));
    end
    for (int spacing = 1; spacing <= 4; spacing++) begin
      header = source.plane(default_header(10'(40 + spacing)), 8000 - 100 * spacing, 0, 0);
      source.push(header_record(header));
      for (int repeat_count = 0; repeat_count < 4; repeat_count++)
        for (int step = 0; step < spacing; step++)
          source.push(block_record(6'(step), 16'(1 << (4 * repeat_count + spacing - 1)), 1'b0));
      source.push(block_record(6'd63, 16'h0001, 1'b1));
    end
    source.push(frame_end());
    drain("counter distance");
  endtask

  // R4: 256 one-block primitives, one per bank in each block, then one in front
  task automatic case_release_burst();
    header_t header;
    source.push(tile_start(16'd500));
    for (int index = 0; index < 64; index++)
      for (int bank = 0; bank < 4; bank++) begin
        header = source.plane(default_header(10'(4 * index + bank)), 9000, 0, 0);
        source.push(header_record(header));
        source.push(block_record(6'(index), 16'h000F << (4 * bank), 1'b1));
      end
    header = source.plane(default_header(10'd1000), 100, 0, 0);
    source.push(header_record(header));
    for (int index = 0; index < 64; index++) source.push(block_record(6'(index), 16'hFFFF, index == 63));
    // window over the front primitive only
    source.queue[source.queue.size() - 65].window_start = 1'b1;
    source.queue[$].window_end = 1'b1;
    source.push(frame_end());
    drain("release burst");
    $display("FIGURE burst_block_rate_pct %0d", window_rate());
  endtask

  // R15: a tag slot reused while its tile still has pending releases
  task automatic case_slot_reuse();
    header_t header;
    source.push(tile_start(16'd600));
    for (int tag = 0; tag < 1023; tag++) begin
      header = source.plane(default_header(10'(tag)), 9000, 0, 0);
      source.push(header_record(header));
      source.push(block_record(6'(tag / 16), 16'(1 << (tag % 16)), 1'b1));
    end
    header = source.plane(default_header(10'd1023), 100, 0, 0);
    source.push_full_tile(header);
    source.push(tile_start(16'd601));
    source.push_full_tile(source.plane(default_header(10'd0), 500, 0, 0));
    source.push(tile_start(16'd602));
    source.push_full_tile(source.plane(default_header(10'd9), 500, 0, 0));
    source.push(frame_end());
    drain("slot reuse");

    // ordinary tiles with the release port nearly stalled
    rel_percent = 3;
    for (int tile = 0; tile < 6; tile++) begin
      source.push(tile_start(16'(610 + tile)));
      for (int prim = 0; prim < 12; prim++) begin
        header = source.plane(default_header(10'(prim)), 9000 - 500 * prim, 0, 0);
        source.push(header_record(header));
        source.push(block_record(6'(tile), 16'hFFFF, 1'b0));
        source.push(block_record(6'(tile + 1), 16'hFFFF, 1'b1));
      end
    end
    source.push(frame_end());
    drain("slot reuse, release stalled", 40000);
    rel_percent = 100;
  endtask

  // R16 is in the reset run; R17: a primitive writing one pixel twice
  task automatic case_repeated_pixel();
    header_t header;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      source.push(tile_start(16'(700 + spacing)));
      header = source.plane(default_header(10'd5), 9000, 0, 0);
      header.zfunc = FUNC_ALWAYS;
      source.push(header_record(header));
      source.push(block_record(6'd20, 16'h0010, 1'b0));
      for (int step = 1; step < spacing; step++) source.push(block_record(6'(30 + step), 16'h0000, 1'b0));
      source.push(block_record(6'd20, 16'h0010, 1'b1));
      header = source.plane(default_header(10'd6), 100, 0, 0);
      source.push(header_record(header));
      source.push(block_record(6'd20, 16'h0010, 1'b1));
    end
    source.push(frame_end());
    drain("repeated pixel");
  endtask

  // R18: stencil write mask on a block's first write of a tile
  task automatic case_stencil_first_write();
    header_t header;
    for (int spacing = 1; spacing <= 8; spacing++) begin
      // previous tile leaves stencil 0xFF at the index
      source.push(tile_start(16'(800 + 2 * spacing), 24'hFFFFFF, 8'h00));
      header = source.plane(default_header(10'd0), 100, 0, 0);
      header.zpass = SOP_REPLACE;
      header.sref  = 8'hFF;
      source.push(header_record(header));
      source.push(block_record(6'(spacing), 16'hFFFF, 1'b1));
      // new tile: a failing test replaces with 0x05 under mask 0x0F, then the same index is tested again
      source.push(tile_start(16'(801 + 2 * spacing), 24'hFFFFFF, 8'h00));
      header = source.plane(default_header(10'd1), 100, 0, 0);
      header.sfunc  = FUNC_EQUAL;
      header.sref   = 8'h05;
      header.smask  = 8'hFF;
      header.swmask = 8'h0F;
      header.sfail  = SOP_REPLACE;
      source.push(header_record(header));
      source.push(block_record(6'(spacing), 16'hFFFF, 1'b0));
      for (int step = 1; step < spacing; step++) source.push(block_record(6'(40 + step), 16'h0001, 1'b0));
      source.push(block_record(6'(spacing), 16'hFFFF, 1'b1));
      header = source.plane(default_header(10'd2), 50, 0, 0);
      header.sfunc = FUNC_EQUAL;
      header.sref  = 8'h05;
      source.push(header_record(header));
      source.push(block_record(6'(spacing), 16'hF0F0, 1'b1));
    end
    source.push(frame_end());
    drain("stencil first write");
  endtask

  // Interpolated depth against the exact clear depth. Every pixel of each
  // tile is tested against the tile-start's zclear, with no depth write, so
  // a depth one unit off the model's changes which pixels take the tag.
  task automatic case_interpolation();
    hsr_random values = new(seed + 500);
    header_t   header;
    logic [2:0] functions [3] = '{FUNC_EQUAL, FUNC_LESS, FUNC_GEQUAL};
    for (int tile = 0; tile < 24; tile++) begin
      int depth = values.range(4096, 24'hFFFFFF - 4096);
      int slope = (tile % 3 == 2) ? 4096 : 64;
      source.push(tile_start(16'(900 + tile), 24'(depth)));
      header = default_header(10'd0);
      header.a = 24'(values.range(-slope, slope));
      header.b = 24'(values.range(-slope, slope));
      header.c = 32'(16 * depth + values.range(-16, 15));
      header.zfunc = functions[tile % 3];
      header.zwrite = 1'b0;
      source.push(header_record(header));
      for (int index = 0; index < 64; index++) source.push(block_record(6'(index), 16'hFFFF, index == 63));
    end
    source.push(frame_end());
    drain("interpolation");
  endtask

  // R8: every drop code, error registers, later results against the model
  task automatic case_error_records();
    header_t header;
    logic [143:0] reserved = '1;
    clear_errors();

    // code 2 before any tile, then code 1
    source.push(header_record(default_header(10'd1)));
    source.push(block_record(6'd0, 16'hFFFF, 1'b1));
    drain("errors, no tile");
    check_registers("after code 2");
    source.push(reserved);
    drain("errors, reserved");
    check_registers("after code 1 behind code 2");
    clear_errors();
    source.push(reserved);
    drain("errors, reserved");
    check_registers("after code 1");
    clear_errors();

    // code 3 and 4 inside a tile, with the tile going on
    source.push(tile_start(16'd900, 24'h400000, 8'h10));
    source.push(block_record(6'd5, 16'hFFFF, 1'b0));
    header = source.plane(default_header(10'd10), 1000, 0, 0);
    source.push(header_record(header));
    source.push(block_record(6'd5, 16'h00FF, 1'b0));
    source.push(header_record(default_header(10'd10, 10)));
    source.push(reserved);
    source.push(block_record(6'd6, 16'h00FF, 1'b1));
    source.push(block_record(6'd7, 16'hFFFF, 1'b1));
    source.push(header_record(default_header(10'd9, 10)));
    header = source.plane(default_header(10'd11), 900, 0, 0);
    source.push(header_record(header));
    source.push(block_record(6'd5, 16'h0F0F, 1'b1));
    source.push(tile_start(16'd901));
    drain("errors, codes 3 and 4");
    check_registers("after codes 3 and 4");
    clear_errors();

    // code 2 after an end flag, code 4 for a repeated tag as the first error
    source.push(frame_end());
    source.push(header_record(default_header(10'd20)));
    source.push(block_record(6'd1, 16'hFFFF, 1'b1));
    source.push(tile_start(16'd902));
    source.push(header_record(default_header(10'd20)));
    source.push(block_record(6'd1, 16'hFFFF, 1'b0));
    source.push(header_record(default_header(10'd20)));
    source.push(block_record(6'd2, 16'hFFFF, 1'b1));
    source.push(frame_end());
    drain("errors, end flag");
    check_registers("after code 2 at frame end");
    clear_errors();
    check_registers("after clear");
  endtask

  // R10: empty tiles and tiles whose primitives all fail
  task automatic case_empty_tiles();
    header_t header;
    source.push(tile_start(16'd1000));
    source.push(tile_start(16'd1001, 24'h000000, 8'h00));
    header = default_header(10'd1, 50);
    source.push(header_record(header));
    for (int index = 0; index < 8; index++) source.push(block_record(6'(index), 16'hFFFF, index == 7));
    header = default_header(10'd2, 0);
    header.zfunc = FUNC_NEVER;
    source.push(header_record(header));
    source.push(block_record(6'd9, 16'hFFFF, 1'b1));
    header = default_header(10'd3, 0);
    header.tagwrite = 1'b0;
    header.zfunc = FUNC_ALWAYS;
    source.push(header_record(header));
    source.push(block_record(6'd10, 16'hFFFF, 1'b1));
    source.push(header_record(default_header(10'd4)));
    header = default_header(10'd5, 10);
    source.push(header_record(header));
    source.push(block_record(6'd11, 16'h0000, 1'b1));
    source.push(tile_start(16'd1002));
    // every pixel fails the stencil test
    source.push(tile_start(16'd1003, 24'hFFFFFF, 8'h00));
    header = default_header(10'd0, 10);
    header.sfunc = FUNC_EQUAL;
    header.sref  = 8'h01;
    header.sfail = SOP_INCR;
    source.push(header_record(header));
    for (int index = 20; index < 24; index++) source.push(block_record(6'(index), 16'hFFFF, index == 23));
    source.push(frame_end());
    drain("empty tiles");
  endtask

  // register map: unknown offsets fail, read-only registers ignore writes
  task automatic case_registers();
    logic [31:0] data;
    logic [11:0] unknown [4] = '{12'h024, 12'h040, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_TILE_COUNT, REG_BLOCK_COUNT, REG_RELEASE_COUNT};
    bit slverr;
    bit cut;
    foreach (unknown[position]) begin
      apb_access(1'b0, unknown[position], '0, data, slverr, cut);
      if (!slverr || data !== 32'h0) fail($sformatf("read of offset %h: pslverr %0d data %h", unknown[position], slverr, data));
      apb_access(1'b1, unknown[position], 32'hFFFF_FFFF, data, slverr, cut);
      if (!slverr) fail($sformatf("write of offset %h ended without pslverr", unknown[position]));
    end
    foreach (read_only[position]) begin
      apb_access(1'b1, read_only[position], 32'h5A5A_5A5A, data, slverr, cut);
      if (slverr) fail($sformatf("write of read-only offset %h ended with pslverr", read_only[position]));
    end
    expect_register(REG_ID | 12'h003, ID_VALUE, "ID with paddr[1:0] set");
    expect_register(REG_CONFIG, 32'(lanes), "CONFIG after a write");
    apb_write(REG_SCRATCH | 12'h002, 32'hC0DE_0001);
    scratch_expected = 32'hC0DE_0001;
    check_registers("register map");
  endtask

  // A second model follows the records as the cases build them, so a probe
  // can be made from the state that the records before it leave.
  hsr_model shadow = new();

  // A full pending map is sent at one release a cycle. The slack only
  // covers the start of the burst.
  localparam int RELEASE_SLACK = 4;

  function automatic void send(logic [143:0] record, int gap = 0);
    source.push(record, gap);
    void'(shadow.accept(record));
    shadow.shade_queue.delete();
    shadow.release_queue.delete();
  endfunction

  function automatic void send_full_tile(header_t header);
    send(header_record(header));
    for (int index = 0; index < 64; index++) send(block_record(6'(index), 16'hFFFF, index == 63));
  endfunction

  function automatic header_t always_header(logic [9:0] tag, int depth = 9000);
    header_t header = source.plane(default_header(tag), depth, 0, 0);
    header.zfunc = FUNC_ALWAYS;
    return header;
  endfunction

  // stencil read-back: one primitive per stored value, each passing only
  // where the pixel holds exactly that value
  function automatic int probe_stencil(int tag);
    bit [15:0] masks [int][int];
    header_t   header;
    for (int index = 0; index < 64; index++)
      for (int pixel = 0; pixel < 16; pixel++)
        masks[shadow.stencil[16 * index + pixel]][index][pixel] = 1'b1;
    foreach (masks[value]) begin
      int remaining = masks[value].num();
      header = always_header(10'(tag++));
      header.zwrite = 1'b0;
      header.sfunc  = FUNC_EQUAL;
      header.sref   = 8'(value);
      header.swmask = 8'h00;
      send(header_record(header));
      foreach (masks[value][index]) begin
        remaining--;
        send(block_record(6'(index), masks[value][index], remaining == 0));
      end
    end
    return tag;
  endfunction

  // every stencil operation on the sfail, zfail and zpass paths of every lane
  task automatic case_stencil_operations(int round);
    hsr_random  values = new(seed + 100 * (round / 2));
    logic [7:0] stored [64][16];
    header_t    header;
    int         tag = 0;

    foreach (stored[index, pixel]) begin
      stored[index][pixel] = 8'(values.next());
      if (round % 2 == 1) stored[index][pixel] = ~stored[index][pixel];
    end
    send(tile_start(16'(1400 + round), 24'h800000, 8'h00));

    // stored values, one bit per primitive
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      int blocks[$];
      header = always_header(10'(tag++));
      header.zwrite   = 1'b0;
      header.tagwrite = 1'b0;
      header.zpass    = SOP_REPLACE;
      header.sref     = 8'hFF;
      header.swmask   = 8'(1 << bit_index);
      send(header_record(header));
      for (int index = 0; index < 64; index++)
        for (int pixel = 0; pixel < 16; pixel++)
          if (stored[index][pixel][bit_index]) begin
            blocks.push_back(index);
            break;
          end
      foreach (blocks[position]) begin
        logic [15:0] coverage = '0;
        for (int pixel = 0; pixel < 16; pixel++) coverage[pixel] = stored[blocks[position]][pixel][bit_index];
        send(block_record(6'(blocks[position]), coverage, position == blocks.size() - 1));
      end
    end

    // one operation per block: path = index % 3, operation = index / 3
    for (int index = 0; index < 64; index++) begin
      int path = index % 3;
      logic [2:0] operation = 3'((index / 3) % 8);
      header = source.plane(default_header(10'(tag++)), 24'h800000, 0, 0);
      header.zwrite   = source.rng.chance(50);
      header.tagwrite = source.rng.chance(50);
      header.sref     = 8'(source.rng.next());
      header.swmask   = round < 2 || source.rng.chance(25) ? 8'hFF : 8'(source.rng.next());
      header.sfail    = 3'(source.rng.range(0, 7));
      header.zfail    = 3'(source.rng.range(0, 7));
      header.zpass    = 3'(source.rng.range(0, 7));
      case (path)
        0: begin
          header.sfunc = FUNC_NEVER;
          header.sfail = operation;
        end
        1: begin
          header.sfunc = FUNC_ALWAYS;
          header.zfunc = source.rng.chance(50) ? FUNC_NEVER : FUNC_LESS;
          header.c     = header.c + 32'd256;
          header.zfail = operation;
        end
        default: begin
          header.sfunc = FUNC_ALWAYS;
          header.zfunc = source.rng.chance(50) ? FUNC_ALWAYS : FUNC_LESS;
          header.c     = header.c - 32'd256;
          header.zpass = operation;
        end
      endcase
      // some blocks mix the three paths
      if (round >= 2 && source.rng.chance(20)) begin
        header.sfunc = 3'(source.rng.range(1, 6));
        header.smask = 8'(source.rng.next());
        header.zfunc = 3'(source.rng.range(1, 6));
        header.a     = 24'(source.rng.range(-4096, 4096));
        header.b     = 24'(source.rng.range(-4096, 4096));
      end
      send(header_record(header));
      send(block_record(6'(index), round < 2 || source.rng.chance(60) ? 16'hFFFF : 16'(source.rng.next()), 1'b1));
    end

    void'(probe_stencil(tag));
    send(frame_end());
    drain($sformatf("stencil operations round %0d", round));
  endtask

  // old-tag grouping: pixels e and p of one old tag, with no pixel between
  // them overwritten, for every pair; then random mixes of three owners
  task automatic case_grouping(int round);
    header_t header;
    int      pair = 64 * round;
    int      tag = 0;
    send(tile_start(16'(1450 + round)));
    for (int index = 0; index < 64; index++) begin
      send(header_record(always_header(10'(tag++))));
      send(block_record(6'(index), 16'hFFFF, 1'b1));
      if (round >= 2) begin
        send(header_record(always_header(10'(tag++))));
        send(block_record(6'(index), 16'(source.rng.next()), 1'b1));
        send(header_record(always_header(10'(tag++))));
        send(block_record(6'(index), 16'(source.rng.next()), 1'b1));
      end
    end
    send(header_record(always_header(10'(tag++))));
    for (int index = 0; index < 64; index++) begin
      logic [15:0] coverage = 16'(source.rng.next());
      if (round < 2) begin
        int first = 0;
        int second = pair % 120;
        while (second > 14 - first) begin
          second -= 15 - first;
          first++;
        end
        coverage = 16'((1 << first) | (1 << (first + 1 + second)));
        pair++;
      end
      send(block_record(6'(index), coverage, index == 63), source.rng.chance(10) ? 1 : 0);
    end
    send_full_tile(always_header(10'(tag)));
    send(frame_end());
    drain($sformatf("grouping round %0d", round));
  endtask

  // counts of 256 to 1,024 pixels decremented back to back in one bank, so
  // the counter forwards them from both of its later stages
  task automatic case_large_counts(int bank, bit halves);
    int tag = 4 + bank;
    send(tile_start(16'(1460 + 2 * bank + int'(halves))));
    if (!halves) begin
      send_full_tile(always_header(10'(tag)));
    end else begin
      send(header_record(always_header(10'(tag))));
      for (int index = 0; index < 32; index++) send(block_record(6'(index), 16'hFFFF, index == 31));
      send(header_record(always_header(10'(tag + 4))));
      for (int index = 32; index < 64; index++) send(block_record(6'(index), 16'hFFFF, index == 63));
    end
    send(header_record(always_header(10'(tag + 8))));
    for (int step = 0; step < 64; step++) begin
      int index = halves ? (step % 2) * 32 + step / 2 : step;
      logic [15:0] coverage = source.rng.chance(50) ? 16'hFFFF : 16'(source.rng.next()) | 16'h0001;
      send(block_record(6'(index), coverage, step == 63), source.rng.chance(15) ? source.rng.range(1, 3) : 0);
    end
    send_full_tile(always_header(10'(tag + 12)));
    send(frame_end());
    drain($sformatf("large counts bank %0d", bank));
  endtask

  // blocks that each overwrite 16 primitives of one bank fill the decrement
  // queue, and headers behind them push at one entry a cycle
  task automatic case_queue_fill(int round);
    int bank = round % 4;
    int tag;
    send(tile_start(16'(1470 + round)));
    for (int pixel = 0; pixel < 16; pixel++) begin
      send(header_record(always_header(10'(4 * pixel + bank))));
      for (int index = 0; index < 16; index++) send(block_record(6'(index), 16'(1 << pixel), index == 15));
    end
    tag = 64;
    if (round == 0) begin
      send(header_record(always_header(10'(tag++), 100)));
      for (int index = 0; index < 16; index++) send(block_record(6'(index), 16'hFFFF, index == 15));
    end else begin
      for (int index = 0; index < 16; index++) begin
        int empty = round == 1 ? 20 : source.rng.range(0, 12);
        send(header_record(always_header(10'(tag++), 100)));
        send(block_record(6'(index), 16'hFFFF, round == 3 && source.rng.chance(50)));
        for (int count = 0; count < empty; count++) send(header_record(default_header(10'(tag++))));
      end
    end
    send(frame_end());
    drain($sformatf("queue fill round %0d", round));
  endtask

  // releases of every tag of both slots, first one at a time, then all at
  // once behind a stalled release port
  task automatic case_release_map(bit held);
    int     expected = 2048;
    longint released;
    longint start;
    rel_hold = held;
    for (int tile = 0; tile < 2; tile++) begin
      send(tile_start(16'(1480 + 2 * int'(held) + tile)));
      for (int tag = 0; tag < 1024; tag++) send(header_record(default_header(10'(tag))));
    end
    send(frame_end());
    if (!held) begin
      drain("release map, one at a time");
      return;
    end
    while (source.queue.size() > 0 || rast_valid) @(negedge clk);
    wait_cycles(60);
    released = release_records;
    start  = cycle;
    rel_hold = 1'b0;
    while (release_records - released < expected && cycle - start < 4 * expected) @(negedge clk);
    $display("release map: %0d releases in %0d cycles after rel_ready rose", release_records - released, cycle - start);
    $display("FIGURE release_burst_cycles %0d", cycle - start);
    if (cycle - start > expected + RELEASE_SLACK)
      fail($sformatf("%0d pending releases took %0d cycles, more than one a cycle plus %0d",
                     expected, cycle - start, RELEASE_SLACK));
    drain("release map, all at once");
  endtask

  // sparse pending maps behind a stalled release port; only the tags that
  // are sent are released, so the pattern decides the map
  task automatic case_release_pattern(int pattern);
    int     expected = 0;
    longint released;
    longint start;
    rel_hold = 1'b1;
    for (int tile = 0; tile < 2; tile++) begin
      int second [32];
      foreach (second[group]) second[group] = source.rng.range(2, 31);
      send(tile_start(16'(1486 + 4 * pattern + tile)));
      for (int tag = 0; tag < 1024; tag++) begin
        int position = tag % 32;
        bit pick;
        case (pattern)
          0:       pick = position == 1 || position == second[tag / 32];
          1:       pick = position == 0 || position == 1;
          2:       pick = source.rng.chance(12);
          default: pick = position == second[tag / 32];
        endcase
        if (pick) begin
          send(header_record(default_header(10'(tag))));
          expected++;
        end
      end
    end
    send(frame_end());
    while (source.queue.size() > 0 || rast_valid) @(negedge clk);
    wait_cycles(60);
    released = release_records;
    start  = cycle;
    rel_hold = 1'b0;
    while (release_records - released < expected && cycle - start < 4 * expected) @(negedge clk);
    $display("release pattern %0d: %0d releases in %0d cycles after rel_ready rose", pattern, release_records - released, cycle - start);
    drain($sformatf("release pattern %0d", pattern));
  endtask

  // Layers of full-tile primitives meet every condition of the throughput
  // rule, so the port takes each record in its first possible cycle.
  task automatic case_rate();
    int     blocks = 0;
    int     records;
    longint expected;
    for (int tile = 0; tile < 2; tile++) begin
      send(tile_start(16'(1520 + tile)));
      for (int layer = 0; layer < 4; layer++) send_full_tile(source.plane(default_header(10'(layer)), 9000 - 1000 * layer, 0, 0));
    end
    send(frame_end());
    foreach (source.queue[position])
      if (source.queue[position].record[REC_TYPE_HI:REC_TYPE_LO] == REC_BLOCK) blocks++;
    records  = source.queue.size();
    expected = records - blocks + blocks * (16 / lanes);
    mark_window();
    drain("rate");
    $display("rate: %0d records in %0d cycles, expected %0d", records, window_last - window_first + 1, expected);
    if (window_last - window_first + 1 != expected)
      fail($sformatf("rate: %0d cycles for records that need %0d", window_last - window_first + 1, expected));
  endtask

  // a tile-start right behind one that took the last free slot must wait in
  // the input register, and nothing passes it
  task automatic case_slot_claim(int variant);
    longint taken;
    header_t header;
    shd_hold = 1'b1;
    accept_cycles.delete();
    log_accepts = 1'b1;
    send(tile_start(16'(1490 + 4 * variant)));
    if (variant >= 1) begin
      send(header_record(always_header(10'd1)));
      send(block_record(6'(variant), 16'hFFFF, 1'b1));
    end
    send(tile_start(16'(1491 + 4 * variant)));
    if (variant == 2) send(frame_end());
    taken = accepted_records + source.queue.size();
    send(tile_start(16'(1492 + 4 * variant)));
    header = always_header(10'd2);
    send(header_record(header));
    send(block_record(6'd0, 16'h00FF, 1'b1));
    send(tile_start(16'(1493 + 4 * variant)));
    wait_cycles(150);
    if (accepted_records != taken + 1)
      fail($sformatf("slot claim %0d: %0d records accepted while both slots were busy, expected %0d",
                     variant, accepted_records, taken + 1));
    // From idle the first two tile-starts find a free slot each, so the
    // port takes all three in consecutive cycles.
    if (variant == 0 && (accept_cycles.size() < 3 || accept_cycles[2] - accept_cycles[0] != 2))
      fail($sformatf("slot claim: three tile-starts from idle took %0d cycles, expected 3",
                     accept_cycles.size() < 3 ? -1 : accept_cycles[2] - accept_cycles[0] + 1));
    log_accepts = 1'b0;
    shd_hold = 1'b0;
    send(frame_end());
    drain($sformatf("slot claim %0d", variant));
  endtask

  task automatic test_directed();
    string only = "";
    void'($value$plusargs("case=%s", only));
    if (only == "" || only == "boundary") case_tile_boundary();
    if (only == "" || only == "flush") case_flush_stall();
    if (only == "" || only == "counter") case_counter_distance();
    if (only == "" || only == "burst") case_release_burst();
    if (only == "" || only == "reuse") case_slot_reuse();
    if (only == "" || only == "pixel") case_repeated_pixel();
    if (only == "" || only == "stencil") case_stencil_first_write();
    if (only == "" || only == "interpolation") case_interpolation();
    if (only == "" || only == "errors") case_error_records();
    if (only == "" || only == "empty") case_empty_tiles();
    if (only == "" || only == "registers") case_registers();
    if (only == "" || only == "rate") case_rate();
    if (only == "" || only == "claim")
      for (int variant = 0; variant < 3; variant++) case_slot_claim(variant);
    if (only == "" || only == "operations")
      for (int round = 0; round < 4; round++) case_stencil_operations(round);
    if (only == "" || only == "grouping")
      for (int round = 0; round < 3; round++) case_grouping(round);
    if (only == "" || only == "large")
      for (int bank = 0; bank < 4; bank++) begin
        case_large_counts(bank, 1'b0);
        case_large_counts(bank, 1'b1);
      end
    if (only == "" || only == "queue")
      for (int round = 0; round < 4; round++) case_queue_fill(round);
    if (only == "" || only == "releases") begin
      case_release_map(1'b0);
      case_release_map(1'b1);
      for (int pattern = 0; pattern < 4; pattern++) case_release_pattern(pattern);
    end
    check_registers("directed");
  endtask

  // ---------------------------------------------------------------------
  // random traffic




  task automatic random_knobs();
    int pick = source.rng.range(0, 5);
    gap_percent = pick == 0 ? 0 : source.rng.range(0, 60);
    pick = source.rng.range(0, 5);
    shd_percent = pick < 2 ? 100 : (pick < 4 ? source.rng.range(20, 90) : source.rng.range(2, 10));
    pick = source.rng.range(0, 5);
    rel_percent = pick < 2 ? 100 : (pick < 4 ? source.rng.range(20, 90) : source.rng.range(2, 10));
  endtask

  task automatic test_random();
    int tile = source.rng.range(0, 65535);
    for (int batch = 0; batch < 10; batch++) begin
      random_knobs();
      for (int count = 0; count < 6; count++) source.random_tile(tile++);
      if (batch % 3 == 2) source.push(frame_end());
      // register traffic while the records flow
      while (source.queue.size() > 0) begin
        logic [31:0] data;
        logic [31:0] value = source.rng.next();
        apb_write(REG_SCRATCH, value);
        scratch_expected = value;
        apb_read(REG_SCRATCH, data);
        if (data !== value) fail($sformatf("SCRATCH reads %h after writing %h", data, value));
        apb_read(REG_BLOCK_COUNT, data);
        if (data > model.block_count) fail($sformatf("BLOCK_COUNT %0d ahead of the model's %0d", data, model.block_count));
      end
      drain($sformatf("random batch %0d", batch), 60000);
      if (batch % 3 == 2) check_registers($sformatf("random batch %0d", batch));
    end
    gap_percent = 0;
    shd_percent = 100;
    rel_percent = 100;
    source.push(frame_end());
    drain("random end");
    check_registers("random end");
  endtask

  // ---------------------------------------------------------------------
  // resets


  // core reset in mid-traffic, then headers and blocks before the first tile-start
  task automatic reset_mid_traffic(int round);
    gap_percent = source.rng.range(0, 30);
    shd_percent = source.rng.range(30, 100);
    rel_percent = source.rng.range(30, 100);
    for (int count = 0; count < 3; count++) source.random_tile(1100 + 3 * round + count);
    wait_cycles(source.rng.range(5, 200));
    core_reset_pulse(40.0);
    source.queue.delete();
    // offered on the first cycle that rast_ready can be high
    source.push(header_record(default_header(10'd3)));
    source.push(block_record(6'd4, 16'hFFFF, 1'b0));
    source.push(block_record(6'd5, 16'hFFFF, 1'b1));
    source.probe_scene(1150 + round);
    drain($sformatf("reset round %0d", round));
    gap_percent = 0;
    shd_percent = 100;
    rel_percent = 100;
    check_registers($sformatf("reset round %0d", round));
  endtask

  // one reset during one cycle of an access to a core register
  task automatic reset_in_access(bit core, int offset, bit write);
    logic [31:0] old_value = source.rng.next();
    logic [31:0] new_value = source.rng.next();
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit cut;
    bit swept_cut;
    apb_write(REG_SCRATCH, old_value);
    scratch_expected = old_value;
    fork
      apb_access(write, REG_SCRATCH, new_value, rdata, slverr, cut);
      begin
        #(offset * 2.5 + 1.1);
        if (core) core_reset_pulse(40.0);
        else begin
          @(posedge pclk);
          #3.0;
          apb_reset_pulse(40.0);
        end
      end
    join
    if (core) begin
      wait_core_ready();
      // an access that went on after the core entered reset must fail
      if (apb_end_ns > core_reset_effect_ns + 40.0 && apb_start_ns < core_reset_end_ns && !slverr)
        fail($sformatf("access started %0t, ended %0t without pslverr across the core reset at %0t",
                       apb_start_ns, apb_end_ns, core_reset_effect_ns));
      if (!write && !slverr && rdata !== old_value && rdata !== 32'h0)
        fail($sformatf("SCRATCH read across a core reset gave %h, expected %h or 0", rdata, old_value));
      scratch_expected = '0;
      // The pclk side sees the end of the core reset through its synchronizer, so allow it a few cycles.
      repeat (4) @(negedge pclk);
      apb_read(REG_SCRATCH, data);
      if (data !== 32'h0) fail($sformatf("SCRATCH %h after a core reset (write at offset %0d replayed?)", data, offset));
    end else begin
      wait (presetn);
      swept_cut = cut;
      if (!cut && slverr) fail($sformatf("access at offset %0d ended with pslverr before presetn", offset));
      if (!cut && !write && rdata !== old_value)
        fail($sformatf("SCRATCH read before presetn gave %h, expected %h", rdata, old_value));
      // the first access right after the reset, then one more once the APB side is surely out of reset
      apb_access(1'b0, REG_SCRATCH, '0, data, slverr, cut);
      if (slverr || cut) begin
        fail("first access after presetn failed");
        repeat (4) @(negedge pclk);
        apb_read(REG_SCRATCH, data);
      end
      if (write && !swept_cut && data !== new_value)
        fail($sformatf("SCRATCH %h after presetn at offset %0d, expected the completed write %h", data, offset, new_value));
      if (write && swept_cut && data !== new_value && data !== old_value)
        fail($sformatf("SCRATCH %h after presetn at offset %0d, expected %h or %h", data, offset, old_value, new_value));
      if (!write && data !== old_value)
        fail($sformatf("SCRATCH %h after presetn cut a read at offset %0d, expected %h", data, offset, old_value));
      scratch_expected = data;
    end
    apb_write(REG_SCRATCH, new_value ^ 32'hA5A5_5A5A);
    scratch_expected = new_value ^ 32'hA5A5_5A5A;
    expect_register(REG_SCRATCH, scratch_expected, "SCRATCH after reset");
  endtask

  // Both resets from a random start, swept over the first core register access

  typedef struct {
    logic [11:0] address;
    realtime     first_edge_ns;
    realtime     last_edge_ns;
    bit          slverr;
  } step_access_t;

  step_access_t step_accesses[$];
  realtime      apb_reset_last_ns;
  int           first_write_errors;
  int           met_accesses;

  // The window of edges runs from the rising edge before psel is driven to
  // the third before the edge that ends the access.
  task automatic step_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit slverr);
    bit cut;
    step_access_t entry;
    apb_access(write, address, wdata, rdata, slverr, cut);
    if (cut) fail($sformatf("access to %h cut with presetn high", address));
    entry.address       = address;
    entry.first_edge_ns = apb_start_ns - 5.0;
    entry.last_edge_ns  = apb_end_ns - 35.0;
    entry.slverr        = slverr;
    step_accesses.push_back(entry);
  endtask

  // An access meets the core reset when the core is in reset at a pclk edge
  // of its window out of the APB reset. The core's own reset is taken from
  // the third clk edge after the pin falls to the second after it rises, and
  // a pclk edge within one clk period of either end may count either way.
  task automatic check_met_reset(input string where);
    foreach (step_accesses[position]) begin
      step_access_t entry = step_accesses[position];
      bit      surely_met = 1'b0;
      bit      maybe_met  = 1'b0;
      realtime met_edge   = 0.0;
      for (realtime at = entry.first_edge_ns; at <= entry.last_edge_ns + 1.0; at += 10.0) begin
        if (at <= apb_reset_last_ns + 1.0) continue;
        if (at > core_reset_effect_ns && at < core_reset_end_ns - period_ns) begin
          surely_met = 1'b1;
          met_edge   = at;
        end
        if (at > core_reset_effect_ns - period_ns && at < core_reset_end_ns) maybe_met = 1'b1;
      end
      if (maybe_met) met_accesses++;
      if (entry.slverr && !maybe_met)
        fail($sformatf("%s: access to %h ended with pslverr, core out of reset at every edge from %0t to %0t (core reset %0t to %0t)",
                       where, entry.address, entry.first_edge_ns, entry.last_edge_ns, core_reset_effect_ns, core_reset_end_ns));
      if (!entry.slverr && surely_met)
        fail($sformatf("%s: access to %h ended without pslverr, core in reset at the edge at %0t",
                       where, entry.address, met_edge));
    end
  endtask

  // An access that meets the core reset may end with pslverr, so try again.
  task automatic read_until_ok(input logic [11:0] address, input logic [31:0] expected, input string name,
                               output logic [31:0] data);
    bit slverr = 1'b1;
    data = expected;
    for (int tries = 0; tries < 10 && slverr; tries++) begin
      step_access(1'b0, address, '0, data, slverr);
      if (!slverr && data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
    if (slverr) begin
      fail($sformatf("%s: ten reads in a row ended with pslverr", name));
      data = expected;
    end
  endtask

  // SCRATCH write, then reads until one ends without error. A write that ends
  // with pslverr must have had no effect.
  task automatic scratch_after_resets(input logic [31:0] value, input bit read_first, input string where);
    logic [31:0] data;
    bit slverr;
    if (read_first) read_until_ok(REG_SCRATCH, 32'h0, {where, ": SCRATCH before the write"}, data);
    step_access(1'b1, REG_SCRATCH, value, data, slverr);
    if (!read_first && slverr) first_write_errors++;
    scratch_expected = slverr ? 32'h0 : value;
    read_until_ok(REG_SCRATCH, scratch_expected,
                  $sformatf("%s: SCRATCH after a write of %h that ended with pslverr %0d", where, value, slverr), data);
    // follow the design after a mismatch, so that one fault gives one error
    scratch_expected = data;
  endtask

  // ERROR_COUNT or ERROR_INFO clear while the model counts one or more drops
  task automatic clear_after_resets(input bit info, input string where);
    logic [11:0] address = info ? REG_ERROR_INFO : REG_ERROR_COUNT;
    logic [31:0] data;
    bit slverr;
    if (model.error_count == 0) fail($sformatf("%s: no drop counted before the clear", where));
    step_access(1'b1, address, 32'h1, data, slverr);
    if (slverr) first_write_errors++;
    if (!slverr && info) model.error_info = '0;
    if (!slverr && !info) model.error_count = 0;
    read_until_ok(address, info ? model.error_info : model.error_count,
                  $sformatf("%s: %s after a clear that ended with pslverr %0d", where, info ? "ERROR_INFO" : "ERROR_COUNT", slverr), data);
  endtask

  // Both pins fall together with traffic and an access in flight. The one
  // released first is low for 40 ns, the other rises lag ns later (rst_n
  // last for a positive lag). The first access is set up on the third pclk
  // edge after presetn rises, the first edge out of the APB reset.
  task automatic both_resets_step(int step, realtime lag, realtime phase, bit read_first, bit full_check);
    bit          core_last    = lag >= 0.0;
    realtime     spacing      = core_last ? 0.0 : 10.0 * $ceil((1.0 - lag) / 10.0);
    realtime     presetn_low  = 40.0 + spacing;
    realtime     core_low     = core_last ? 40.0 + lag : presetn_low + lag;
    realtime     start_delay  = source.rng.range(0, 60) * 1.0;
    int          traffic_wait = source.rng.range(0, 80);
    int          flight       = source.rng.range(0, 3);
    logic [31:0] stale        = source.rng.next();
    logic [31:0] value        = source.rng.next();
    bit          clear_info   = source.rng.chance(50);
    bit          pins_down    = 1'b0;
    string       where        = $sformatf("both resets step %0d", step);

    gap_percent = source.rng.range(0, 30);
    shd_percent = source.rng.range(30, 100);
    rel_percent = source.rng.range(30, 100);
    source.random_tile(1400 + step);
    wait_cycles(traffic_wait);
    step_accesses.delete();

    fork
      // access in flight, then the accesses after the APB reset
      begin
        logic [31:0] rdata;
        bit slverr;
        bit cut;
        case (flight)
          0: apb_access(1'b1, REG_SCRATCH, stale, rdata, slverr, cut);
          1: apb_access(1'b0, REG_SCRATCH, '0, rdata, slverr, cut);
          2: apb_access(1'b1, REG_ERROR_COUNT, 32'h1, rdata, slverr, cut);
          default: apb_access(1'b0, REG_BLOCK_COUNT, '0, rdata, slverr, cut);
        endcase
        if (!cut && slverr) fail($sformatf("%s: access before the resets ended with pslverr", where));
        if (!cut && flight == 1 && rdata !== scratch_expected)
          fail($sformatf("%s: SCRATCH reads %h before the resets, expected %h", where, rdata, scratch_expected));

        wait (pins_down);
        wait (presetn);
        repeat (2) @(posedge pclk);
        apb_reset_last_ns = $realtime;
        if (core_last) begin
          scratch_after_resets(value, read_first, where);
        end else begin
          clear_after_resets(clear_info, where);
          scratch_after_resets(value, read_first, where);
        end
      end

      // reset pins, moved 0.3 clk periods after a clk edge
      begin
        #(start_delay);
        @(posedge pclk);
        #(phase);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n     = 1'b0;
        presetn   = 1'b0;
        pins_down = 1'b1;
        fork
          begin
            #(presetn_low);
            presetn = 1'b1;
          end
          begin
            #(core_low);
            @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 1'b1;
          end
        join
      end

      // Records queued during the core reset. The first one is offered when
      // rast_ready may first rise and must be taken then.
      begin
        wait (model_reset);
        source.queue.delete();
        if (!core_last) source.push('1);
        source.probe_scene(1600 + step);
        wait (rst_n && reset_seen && high_edges == 3);
        repeat (2) @(negedge clk);
        #(period_ns * 0.2);
        if (rast_valid !== 1'b1 || rast_ready !== 1'b1)
          fail($sformatf("%s: rast_valid %b rast_ready %b in the first cycle that rast_ready may be high",
                         where, rast_valid, rast_ready));
      end
    join

    wait_core_ready();
    check_met_reset(where);

    repeat (4) @(negedge pclk);
    gap_percent = 0;
    shd_percent = 100;
    rel_percent = 100;
    drain(where);
    if (full_check) check_registers(where);
    else expect_register(REG_SCRATCH, scratch_expected, {where, ": SCRATCH"});
  endtask

  task automatic test_resets();
    bit      slverr;
    bit      cut;
    int      rounds;
    int      steps;
    realtime lag_ns;

    apb_read(REG_SCRATCH, scratch_expected);
    $display("core register access takes %0.1f ns", apb_end_ns - apb_start_ns);

    // reset in mid-traffic, each time followed by stray headers and blocks
    for (int round = 0; round < 4; round++) reset_mid_traffic(round);

    // presetn alone in mid-traffic: the core keeps running
    clear_errors();
    source.probe_scene(1200);
    for (int count = 0; count < 4; count++) source.random_tile(1201 + count);
    source.push(frame_end());
    wait_cycles(source.rng.range(10, 100));
    apb_reset_pulse(40.0);
    drain("presetn in traffic");
    check_registers("presetn in traffic");

    // presetn with no access after a completed write of ERROR_COUNT must not repeat it
    clear_errors();
    source.push('1);
    source.push('1);
    drain("errors before presetn");
    repeat (source.rng.range(1, 9)) @(negedge pclk);
    #(source.rng.range(0, 90) * 0.1);
    apb_reset_pulse(40.0);
    repeat (4) @(negedge pclk);
    check_registers("presetn after a write");

    // each reset alone at each point of a core register access
    rounds = 0;
    for (int offset = 0; offset < 36; offset++) begin
      reset_in_access(1'b1, offset, offset % 2 == 0);
      reset_in_access(1'b0, offset, offset % 3 != 0);
      rounds++;
    end
    $display("reset sweeps: %0d offsets for each reset", rounds);

    // both resets together from a random start, at their minimum length
    for (int round = 0; round < 3; round++) begin
      logic [31:0] rdata;
      gap_percent = source.rng.range(0, 30);
      for (int count = 0; count < 2; count++) source.random_tile(1300 + 2 * round + count);
      wait_cycles(source.rng.range(0, 120));
      fork
        apb_access(1'b1, REG_SCRATCH, 32'h1234_5678, rdata, slverr, cut);
        core_reset_pulse(40.0);
        begin
          #(source.rng.range(0, 300) * 0.1);
          apb_reset_pulse(40.0);
        end
      join
      source.queue.delete();
      wait_core_ready();
      wait (presetn);
      gap_percent = 0;
      source.probe_scene(1310 + round);
      drain($sformatf("both resets round %0d", round));
      check_registers($sformatf("both resets round %0d", round));
    end

    // both resets together, rst_n last by 15 to 35 ns, a SCRATCH write first
    steps = 0;
    for (int lag = 15; lag <= 35; lag++) begin
      both_resets_step(steps, lag, 3.0, 1'b0, 1'b1);
      steps++;
    end

    // The later release every three clk periods, from presetn 40 ns last to
    // rst_n 100 ns last. rst_n waits for a clk edge, so with presetn last it
    // rises at least 1.5 ns early to keep the order.
    lag_ns = -40.0 + source.rng.range(0, 2855) * 0.001;
    while (lag_ns < 100.0) begin
      both_resets_step(steps, (lag_ns < 0.0 && lag_ns > -1.5) ? -1.5 : lag_ns,
                       source.rng.range(10, 80) * 0.1, steps % 3 == 1, steps % 4 == 0);
      lag_ns += 3.0 * period_ns;
      steps++;
    end
    check_registers("both resets sweep");
    $display("both resets: %0d steps, %0d first writes ended with pslverr, %0d accesses met the core reset",
             steps, first_write_errors, met_accesses);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_limit=%d", print_limit));
    source.rng = new(seed);
    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "small":    watchdog_ns = 20000.0;
      "directed": watchdog_ns = 120000.0;
      "resets":   watchdog_ns = 120000.0;
      default:    watchdog_ns = 150000.0;
    endcase
    start_up();
    case (test_name)
      "workload": test_workload();
      "small":    test_small();
      "directed": test_directed();
      "random":   test_random();
      "resets":   test_resets();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
