// One bank of primitive reference counters (one value of tag[1:0]) in one
// counter macro. An update is registered at issue, reads its word at the next
// edge, has its result registered at the one after and is written to the macro
// at the third, so it can meet the two updates before it that the macro does
// not hold yet. Their results are forwarded by an AND-OR select whose one-hot
// terms, with the macro word's field, are set while the update is still in the
// issue register.
module hsr_counter_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // update from the decrement queue
  input  logic        issue_valid,
  input  logic [7:0]  issue_tag,
  input  logic [10:0] issue_amount,
  input  logic        issue_close,
  input  logic        issue_slot,

  // primitive reaching zero, tag bits 9:2
  output logic        release_valid,
  output logic [7:0]  release_tag,
  output logic        release_slot,

  output logic [1:0]  slot_pending
);

  // issue stage
  logic        update_valid;
  logic [7:0]  update_tag;
  logic [10:0] update_amount;
  logic        update_close;
  logic        update_slot;
  logic        update_clk;

  // read stage
  logic        read_valid;
  logic [7:0]  read_tag;
  logic [10:0] read_amount;
  logic        read_close;
  logic        read_slot;
  logic        read_from_write;
  logic        read_from_written;
  logic [3:0]  read_field;
  logic        read_clk;

  // write-back stage and the one written last
  logic        write_valid;
  logic [7:0]  write_tag;
  logic [15:0] write_entry;
  logic        write_slot;
  logic        write_clk;
  logic [11:0] written_entry;
  logic        written_clk;

  logic [63:0] macro_word;
  logic [11:0] stored_entry;
  logic [10:0] stored_count;
  logic        stored_closed;
  logic [10:0] result_count;
  logic        result_closed;
  logic        result_zero;
  logic        release_next;

  hsr_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    update_tag <= issue_tag;
    update_amount <= issue_amount;
    update_close <= issue_close;
    update_slot <= issue_slot;
  end

  logic        forward_write;
  logic        forward_written;

  assign forward_write = read_valid && (read_tag == update_tag);
  assign forward_written = write_valid && (write_tag == update_tag) && !forward_write;

  // Forward and field select, one cycle ahead of the read data
  hsr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_tag <= update_tag;
    read_amount <= update_amount;
    read_close <= update_close;
    read_slot <= update_slot;
    read_from_write <= forward_write;
    read_from_written <= forward_written;
    read_field <= (forward_write || forward_written) ? 4'd0 : 4'(1 << update_tag[1:0]);
  end

  hsr_sram_64x64 u_macro (
    .clk           (clk),
    .read_enable   (update_valid && !update_close),
    .read_address  (update_tag[7:2]),
    .read_data     (macro_word),
    .write_enable  (write_valid),
    .write_address (write_tag[7:2]),
    .write_data    ({4{write_entry}}),
    .write_mask    (64'hFFFF << (16 * write_tag[1:0]))
  );

  // Count update and zero detect. Exactly one select term is set.
  always_comb begin
    stored_entry = ({12{read_from_write}} & write_entry[11:0])
                 | ({12{read_from_written}} & written_entry);
    for (int field = 0; field < 4; field++) begin
      stored_entry = stored_entry | ({12{read_field[field]}} & macro_word[16 * field +: 12]);
    end
  end

  assign stored_count = stored_entry[10:0];
  assign stored_closed = stored_entry[11];

  always_comb begin
    if (read_close) begin
      result_count = read_amount;
      result_closed = 1'b1;
      result_zero = (read_amount == 11'd0);
    end else begin
      result_count = stored_count - read_amount;
      result_closed = stored_closed;
      result_zero = stored_closed && (stored_count == read_amount);
    end
  end

  assign release_next = read_valid && result_zero;

  hsr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
      release_valid <= release_next;
    end
  end

  always_ff @(posedge write_clk) begin
    write_tag <= read_tag;
    write_entry <= {4'd0, result_closed, result_count};
    write_slot <= read_slot;
  end

  hsr_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_entry <= write_entry[11:0];
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (read_valid && write_valid && (read_tag == write_tag)) begin
        assert (read_from_write);
      end
      if (read_valid) begin
        assert ($onehot({read_from_write, read_from_written, read_field}));
      end
      if (read_valid && !read_close) begin
        assert (stored_closed && (stored_count >= read_amount));
      end
    end
  end

  assign release_tag = write_tag;
  assign release_slot = write_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_pending[slot] = (update_valid && (update_slot == slot[0]))
                        || (read_valid && (read_slot == slot[0]))
                        || (write_valid && (write_slot == slot[0]));
    end
  end

endmodule
