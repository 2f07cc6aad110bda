// Queue of counter work between the old-tag grouping and the four counter
// banks. Each entry holds one event's updates: up to 16 decrements (distinct
// old tags with pixel counts) and one close write. The head entry is worked
// off by all banks together, each bank issuing one of its own updates per
// cycle, and leaves the queue when no bank has any left.
module hsr_decrement_queue #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // one event's updates
  input  logic             push_valid,
  input  logic             push_slot,
  input  logic [15:0]      push_first,
  input  logic [15:0][9:0] push_tag,
  input  logic [15:0][4:0] push_count,
  input  logic             push_close,
  input  logic [9:0]       push_close_tag,
  input  logic [10:0]      push_close_count,

  // one update per bank
  output logic [3:0]       issue_valid,
  output logic [3:0][7:0]  issue_tag,
  output logic [3:0][10:0] issue_amount,
  output logic [3:0]       issue_close,
  output logic [3:0]       issue_slot,

  output logic             queue_stall,
  output logic [1:0]       slot_pending,
  output logic             busy
);

  localparam int EVENT_DELAY = (LANES == 16) ? 3 : 4;
  localparam int DEPTH = 16;
  // Records that may still arrive once the stall is seen: EVENT_DELAY + 2
  // accepted afterwards and EVENT_DELAY + 2 accepted but not yet pushed.
  // The stall is decided from the level before this cycle's push and pop,
  // which can have grown by one, so it is raised one entry early.
  localparam int IN_FLIGHT = 2 * EVENT_DELAY + 4;
  localparam int STALL_LEVEL = DEPTH - IN_FLIGHT;
  localparam int WIDTH = 1 + 16 + 160 + 80 + 1 + 10 + 11;

  logic [WIDTH-1:0]             push_entry;
  logic [DEPTH-2:0][WIDTH-1:0]  entry;
  logic [DEPTH-2:0]             entry_valid;
  logic [3:0]                   write_pointer;
  logic [3:0]                   read_pointer;
  logic [4:0]                   level;
  logic [4:0]                   level_next;
  logic                         stored;
  logic                         store_push;
  logic                         store_pop;

  logic [WIDTH-1:0]             head;
  logic                         head_valid;
  logic                         head_free;
  logic                         head_load;
  logic                         head_clk;
  logic                         head_slot;
  logic [15:0]                  head_first;
  logic [15:0][9:0]             head_tag;
  logic [15:0][4:0]             head_count;
  logic                         head_close;
  logic [9:0]                   head_close_tag;
  logic [10:0]                  head_close_count;

  logic [3:0][16:0]             done;
  logic [3:0][16:0]             work;
  logic [3:0][16:0]             pick;
  logic [3:0][16:0]             below;
  logic [3:0]                   work_left;
  logic                         pop;

  logic [WIDTH-1:0]             head_next;
  logic                         next_slot;
  logic [15:0]                  next_first;
  logic [15:0][9:0]             next_tag;
  logic [15:0][4:0]             next_count;
  logic                         next_close;
  logic [9:0]                   next_close_tag;
  logic [10:0]                  next_close_count;
  logic [3:0][16:0]             next_work;
  logic [3:0][16:0]             next_below;
  logic [3:0][16:0]             rest;
  logic [3:0][16:0]             rest_below;
  logic [3:0]                   next_multiple;
  logic [3:0]                   rest_multiple;
  logic                         pop_next;

  // The head entry has a register of its own, so the banks work from flops
  // and the storage read mux is not in the pop loop. The other DEPTH - 1
  // entries form a FIFO behind it.
  assign push_entry = {push_slot, push_first, push_tag, push_count, push_close, push_close_tag, push_close_count};
  assign stored = |entry_valid;
  assign head_free = !head_valid || pop;
  assign head_load = head_free && (stored || push_valid);
  assign store_pop = head_free && stored;
  assign store_push = push_valid && !(head_free && !stored);

  hsr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign head_next = stored ? entry[read_pointer] : push_entry;

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  for (genvar index = 0; index < DEPTH - 1; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push && (write_pointer == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      entry_valid <= '0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
      queue_stall <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= stored || push_valid;
      end
      for (int index = 0; index < DEPTH - 1; index++) begin
        if (store_push && (write_pointer == 4'(index))) begin
          entry_valid[index] <= 1'b1;
        end else if (store_pop && (read_pointer == 4'(index))) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (store_push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 2)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 2)) ? 4'd0 : read_pointer + 4'd1;
      end
      level <= level_next;
      queue_stall <= (level >= STALL_LEVEL[4:0] - 5'd1);
    end
  end

  always_comb begin
    level_next = level;
    if (push_valid && !pop) begin
      level_next = level + 5'd1;
    end else if (pop && !push_valid) begin
      level_next = level - 5'd1;
    end
  end

  // Head entry
  assign {head_slot, head_first, head_tag, head_count, head_close, head_close_tag, head_close_count} = head;

  // Work of each bank in the head entry, close write last
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 16; index++) begin
        work[bank][index] = head_valid && head_first[index] && (head_tag[index][1:0] == bank[1:0]) && !done[bank][index];
      end
      work[bank][16] = head_valid && head_close && (head_close_tag[1:0] == bank[1:0]) && !done[bank][16];
    end
  end

  // Lowest work bit by a prefix OR, in log depth
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      below[bank] = work[bank] << 1;
      for (int shift = 1; shift < 17; shift = shift * 2) begin
        below[bank] = below[bank] | (below[bank] << shift);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pick[bank] = work[bank] & ~below[bank];
      work_left[bank] = |(work[bank] & ~pick[bank]);
    end
  end

  // Pop a cycle ahead
  // The head leaves once every bank is down to its last update. The banks
  // never stall, so that cycle is known one cycle early: the head then has
  // at most two updates left in each bank, or the entry being loaded has at
  // most one. A registered pop keeps the gate enables of the head and the
  // entries off the bank logic.
  assign {next_slot, next_first, next_tag, next_count, next_close, next_close_tag, next_close_count} = head_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 16; index++) begin
        next_work[bank][index] = next_first[index] && (next_tag[index][1:0] == bank[1:0]);
      end
      next_work[bank][16] = next_close && (next_close_tag[1:0] == bank[1:0]);
      rest[bank] = work[bank] & ~pick[bank];
      next_below[bank] = next_work[bank] << 1;
      rest_below[bank] = rest[bank] << 1;
      for (int shift = 1; shift < 17; shift = shift * 2) begin
        next_below[bank] = next_below[bank] | (next_below[bank] << shift);
        rest_below[bank] = rest_below[bank] | (rest_below[bank] << shift);
      end
      next_multiple[bank] = |(next_work[bank] & next_below[bank]);
      rest_multiple[bank] = |(rest[bank] & rest_below[bank]);
    end
  end

  always_comb begin
    pop_next = 1'b0;
    if (head_load) begin
      pop_next = !(|next_multiple);
    end else if (head_valid && !pop) begin
      pop_next = !(|rest_multiple);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pop == (head_valid && !(|work_left)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (pop) begin
          done[bank] <= 17'd0;
        end else begin
          done[bank] <= done[bank] | pick[bank];
        end
      end
    end
  end

  // Issued update
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      issue_valid[bank] = |work[bank];
      issue_close[bank] = pick[bank][16];
      issue_slot[bank] = head_slot;
      issue_tag[bank] = pick[bank][16] ? head_close_tag[9:2] : 8'd0;
      issue_amount[bank] = pick[bank][16] ? head_close_count : 11'd0;
      for (int index = 0; index < 16; index++) begin
        issue_tag[bank] = issue_tag[bank] | ({8{pick[bank][index]}} & head_tag[index][9:2]);
        issue_amount[bank] = issue_amount[bank] | ({11{pick[bank][index]}} & {6'd0, head_count[index]});
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_pending[slot] = head_valid && (head_slot == slot[0]);
      for (int index = 0; index < DEPTH - 1; index++) begin
        slot_pending[slot] = slot_pending[slot] || (entry_valid[index] && (entry[index][WIDTH-1] == slot[0]));
      end
    end
  end

  assign busy = head_valid;

endmodule
