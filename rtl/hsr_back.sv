// Back half of the core: tag slots, old-tag grouping, decrement queue,
// reference counters, release and flush, and the register block. It takes
// the front's event stream and frees a tag slot once the slot's tile has
// been flushed, its counter updates are made and its releases are sent.
module hsr_back #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // tag slots
  output logic [1:0]   slot_busy,
  input  logic         claim_valid,
  input  logic         claim_slot,
  output logic         queue_stall,

  // tag read of the block in the front's input register
  input  logic         tag_read_valid,
  input  logic [5:0]   tag_read_index,
  input  logic         tag_read_slot,

  // event stream
  input  logic         ev_valid,
  input  logic [1:0]   ev_type,
  input  logic         ev_slot,
  input  logic [9:0]   ev_tag,
  input  logic [5:0]   ev_index,
  input  logic [15:0]  ev_pass,
  input  logic         ev_tagwrite,
  input  logic         ev_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  ev_tile,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ev_end,

  // statistics
  input  logic         stat_block,
  input  logic         stat_drop,
  input  logic [2:0]   stat_drop_code,
  input  logic [1:0]   stat_drop_type,
  input  logic         tile_open,
  input  logic         front_busy,

  // shading and release ports
  output logic         shd_valid,
  input  logic         shd_ready,
  output logic [39:0]  shd_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [15:0]  rel_data,

  // APB
  input  logic         pclk,
  input  logic         prst,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Tag store and flush
  logic [15:0]       old_valid;
  logic [15:0][9:0]  old_tag;
  logic [1:0][175:0] slot_word;
  logic [1:0][63:0]  block_valid;
  logic              flush_active;
  logic              flush_slot;
  logic              flush_read_valid;
  logic [5:0]        flush_read_index;
  logic              clear_valid;
  logic              clear_slot;
  logic [63:0]       clear_mask;
  logic              store_busy;
  logic              flush_busy;
  logic              slot_done;
  logic              slot_done_slot;

  // Grouping and queue
  logic              push_valid;
  logic              push_slot;
  logic [15:0]       push_first;
  logic [15:0][9:0]  push_tag;
  logic [15:0][4:0]  push_count;
  logic              push_close;
  logic [9:0]        push_close_tag;
  logic [10:0]       push_close_count;
  logic              tile_close;
  logic              tile_close_slot;
  logic              group_busy;
  logic [3:0]        issue_valid;
  logic [3:0][7:0]   issue_tag;
  logic [3:0][10:0]  issue_amount;
  logic [3:0]        issue_close;
  logic [3:0]        issue_slot;
  logic [1:0]        queue_pending;
  logic              queue_busy;

  // Counters and release
  logic [3:0]        zero_valid;
  logic [3:0][7:0]   zero_tag;
  logic [3:0]        zero_slot;
  logic [3:0][1:0]   bank_pending;
  logic [1:0]        release_pending;
  logic              release_busy;
  logic              released;
  logic              release_counted;

  // Slots
  logic [1:0][6:0]   slot_tile;
  logic [1:0][5:0]   release_tile;
  logic              newer_slot;
  logic [1:0]        flushed;
  logic [1:0]        update_pending;
  logic [1:0]        slot_free;

  // Register access
  logic              core_access;
  logic              core_write;
  logic [3:0]        core_index;
  logic [31:0]       core_wdata;
  logic [31:0]       core_rdata;
  logic              idle;

  hsr_tag_store #(
    .LANES (LANES)
  ) u_tag_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tag_read_valid   (tag_read_valid),
    .tag_read_index   (tag_read_index),
    .tag_read_slot    (tag_read_slot),
    .ev_valid         (ev_valid),
    .ev_type          (ev_type),
    .ev_slot          (ev_slot),
    .ev_tag           (ev_tag),
    .ev_index         (ev_index),
    .ev_pass          (ev_pass),
    .ev_tagwrite      (ev_tagwrite),
    .old_valid        (old_valid),
    .old_tag          (old_tag),
    .flush_active     (flush_active),
    .flush_slot       (flush_slot),
    .flush_read_valid (flush_read_valid),
    .flush_read_index (flush_read_index),
    .slot_word        (slot_word),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .clear_mask       (clear_mask),
    .block_valid      (block_valid),
    .busy             (store_busy)
  );

  hsr_tag_group u_tag_group (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ev_valid         (ev_valid),
    .ev_type          (ev_type),
    .ev_slot          (ev_slot),
    .ev_tag           (ev_tag),
    .ev_pass          (ev_pass),
    .ev_tagwrite      (ev_tagwrite),
    .ev_last          (ev_last),
    .ev_end           (ev_end),
    .old_valid        (old_valid),
    .old_tag          (old_tag),
    .push_valid       (push_valid),
    .push_slot        (push_slot),
    .push_first       (push_first),
    .push_tag         (push_tag),
    .push_count       (push_count),
    .push_close       (push_close),
    .push_close_tag   (push_close_tag),
    .push_close_count (push_close_count),
    .tile_close       (tile_close),
    .tile_close_slot  (tile_close_slot),
    .busy             (group_busy)
  );

  hsr_decrement_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_slot        (push_slot),
    .push_first       (push_first),
    .push_tag         (push_tag),
    .push_count       (push_count),
    .push_close       (push_close),
    .push_close_tag   (push_close_tag),
    .push_close_count (push_close_count),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .issue_amount     (issue_amount),
    .issue_close      (issue_close),
    .issue_slot       (issue_slot),
    .queue_stall      (queue_stall),
    .slot_pending     (queue_pending),
    .busy             (queue_busy)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    hsr_counter_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid[bank]),
      .issue_tag     (issue_tag[bank]),
      .issue_amount  (issue_amount[bank]),
      .issue_close   (issue_close[bank]),
      .issue_slot    (issue_slot[bank]),
      .release_valid (zero_valid[bank]),
      .release_tag   (zero_tag[bank]),
      .release_slot  (zero_slot[bank]),
      .slot_pending  (bank_pending[bank])
    );
  end

  assign release_tile[0] = slot_tile[0][5:0];
  assign release_tile[1] = slot_tile[1][5:0];

  hsr_release u_release (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .set_valid    (zero_valid),
    .set_tag      (zero_tag),
    .set_slot     (zero_slot),
    .newer_slot   (newer_slot),
    .slot_tile    (release_tile),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_data     (rel_data),
    .sent         (released),
    .slot_pending (release_pending),
    .busy         (release_busy)
  );

  hsr_flush u_flush (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tile_close      (tile_close),
    .tile_close_slot (tile_close_slot),
    .slot_tile       (slot_tile),
    .block_valid     (block_valid),
    .slot_word       (slot_word),
    .owner_valid     (flush_active),
    .owner_slot      (flush_slot),
    .read_valid      (flush_read_valid),
    .read_index      (flush_read_index),
    .clear_valid     (clear_valid),
    .clear_slot      (clear_slot),
    .clear_mask      (clear_mask),
    .shd_valid       (shd_valid),
    .shd_ready       (shd_ready),
    .shd_data        (shd_data),
    .slot_done       (slot_done),
    .slot_done_slot  (slot_done_slot),
    .busy            (flush_busy)
  );

  // Tile number of each slot, for its shading and release records
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_tile
    logic       tile_clk;
    logic [6:0] tile_q;

    hsr_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (ev_valid && (ev_type == hsr_pkg::REC_TILE) && !ev_end && (ev_slot == slot)),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_q <= ev_tile[6:0];
    end

    assign slot_tile[slot] = tile_q;
  end

  // Slot claim and free
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      update_pending[slot] = queue_pending[slot] || bank_pending[0][slot] || bank_pending[1][slot]
                          || bank_pending[2][slot] || bank_pending[3][slot];
      slot_free[slot] = slot_busy[slot] && flushed[slot] && !update_pending[slot] && !release_pending[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 2'b00;
      flushed <= 2'b00;
      newer_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (claim_valid && (claim_slot == slot[0])) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_free[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
        if (slot_free[slot]) begin
          flushed[slot] <= 1'b0;
        end else if (slot_done && (slot_done_slot == slot[0])) begin
          flushed[slot] <= 1'b1;
        end
      end
      if (claim_valid) begin
        newer_slot <= claim_slot;
      end
    end
  end

  // Registers. The release pulse is registered first, since it comes
  // straight from rel_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_counted <= 1'b0;
    end else begin
      release_counted <= released;
    end
  end

  assign idle = !front_busy && !ev_valid && !store_busy && !group_busy && !queue_busy
             && !(|bank_pending) && !release_busy && !flush_busy;

  hsr_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk        (pclk),
    .prst        (prst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .core_access (core_access),
    .core_write  (core_write),
    .core_index  (core_index),
    .core_wdata  (core_wdata),
    .core_rdata  (core_rdata)
  );

  hsr_core_regs u_core_regs (
    .clk            (clk),
    .rst            (rst),
    .access         (core_access),
    .write          (core_write),
    .index          (core_index),
    .wdata          (core_wdata),
    .rdata          (core_rdata),
    .tile_closed    (tile_close),
    .block_accepted (stat_block),
    .released       (release_counted),
    .drop           (stat_drop),
    .drop_code      (stat_drop_code),
    .drop_type      (stat_drop_type),
    .tile_open      (tile_open),
    .slot_busy      (slot_busy),
    .idle           (idle)
  );

endmodule
