// Rasterizer port, record decoder and primitive header registers.
// A record is taken into the input register straight from the pins and is decoded
// there in the following cycle, where it is dropped, passed on, or (a tile-start
// with no free tag slot) held until a slot frees. rast_ready is decided a cycle
// ahead from the arriving record's type, so it can leave straight from a flop.
module hsr_input_queue
  import hsr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // rasterizer port
  input  logic               rast_valid,
  output logic               rast_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [143:0]       rast_data,
  // verilator lint_on UNUSEDSIGNAL

  // tag slots
  input  logic [1:0]         slot_busy,
  input  logic               queue_stall,
  output logic               claim_valid,
  output logic               claim_slot,
  output logic [31:0]        claim_clear,

  // record leaving the input register
  output logic               issue_valid,
  output logic               issue_block,
  output logic               open_slot,
  output logic [1:0]         issue_type,
  output logic               issue_slot,
  output logic [22:0]        issue_payload,
  output logic               issue_end,
  output logic [9:0]         issue_tag,
  output logic               issue_tagwrite,

  // plane equation, for the block in the input register
  output logic [23:0]        plane_a,
  output logic [23:0]        plane_b,
  output logic [31:0]        plane_c,

  // per-pixel offsets, for the block one stage later
  output logic [15:0][27:0]  pixel_offset,

  // test state, for the block two stages later
  output logic [2:0]         zfunc,
  output logic               zwrite,
  output logic [2:0]         sfunc,
  output logic [7:0]         sref,
  output logic [7:0]         sref_masked,
  output logic [7:0]         smask,
  output logic [7:0]         swmask,
  output logic [2:0]         sfail,
  output logic [2:0]         zfail,
  output logic [2:0]         zpass,

  // status
  output logic               stat_block,
  output logic               stat_drop,
  output logic [2:0]         stat_drop_code,
  output logic [1:0]         stat_drop_type,
  output logic               tile_open,
  output logic               input_busy
);

  // Only the bits that some record type uses are registered.
  logic         record_valid;
  logic [1:0]   record_type;
  logic [130:0] record;
  logic         accept;
  logic         input_clk;

  assign accept = rast_valid & rast_ready;

  hsr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    record_type <= rast_data[REC_TYPE_HI:REC_TYPE_LO];
    record <= rast_data[130:0];
  end

  // decode
  logic       is_tile;
  logic       is_header;
  logic       is_block;
  logic       record_end;
  logic [9:0] header_tag;

  assign is_tile = record_type == REC_TILE;
  assign is_header = record_type == REC_HEADER;
  assign is_block = record_type == REC_BLOCK;
  assign record_end = record[TS_END];
  assign header_tag = record[HD_TAG_LO +: 10];

  // slot claim
  logic wants_slot;
  logic any_slot_free;
  logic hold;
  logic spare_slot;

  assign wants_slot = record_valid & is_tile & ~record_end;
  assign any_slot_free = ~&slot_busy;
  assign hold = wants_slot & ~any_slot_free;
  assign claim_valid = wants_slot & any_slot_free;
  assign claim_slot = slot_busy[0];
  assign claim_clear = record[TS_ZCLEAR_LO +: 32];

  // A slot is left for the next tile-start when two are free now, or one is free and
  // the record in the input register claims none.
  assign spare_slot = claim_valid ? ~|slot_busy : any_slot_free;

  // drop rules
  logic       prim_open;
  logic       last_tag_valid;
  logic [9:0] last_tag;
  logic       open_tagwrite;
  logic       tag_rises;
  logic [2:0] drop_code;
  logic       drop;

  assign tag_rises = ~last_tag_valid | (header_tag > last_tag);

  always_comb begin
    drop_code = 3'd0;
    case (record_type)
      REC_HEADER: begin
        if (!tile_open) begin
          drop_code = DROP_NO_TILE;
        end else if (!tag_rises) begin
          drop_code = DROP_TAG_ORDER;
        end
      end
      REC_BLOCK: begin
        if (!tile_open) begin
          drop_code = DROP_NO_TILE;
        end else if (!prim_open) begin
          drop_code = DROP_NO_PRIM;
        end
      end
      REC_RSVD: begin
        drop_code = DROP_RESERVED;
      end
      default: begin
        drop_code = 3'd0;
      end
    endcase
  end

  assign drop = |drop_code;
  assign issue_valid = record_valid & ~drop & ~hold;

  // The macro read requests of a block take this shorter term instead of the
  // general drop decision, which waits for the header tag compare.
  assign issue_block = record_valid & is_block & tile_open & prim_open;

  // record passed on
  assign issue_type = record_type;
  assign issue_slot = wants_slot ? claim_slot : open_slot;
  assign issue_payload = record[22:0];
  assign issue_end = record_end;
  assign issue_tag = is_header ? header_tag : last_tag;
  assign issue_tagwrite = is_header ? record[HD_TAGWRITE] : open_tagwrite;

  // input register and ready
  logic [1:0] arriving_type;
  logic       arriving_claim;
  logic       arriving_block;
  logic       ready_next;

  assign arriving_type = rast_data[REC_TYPE_HI:REC_TYPE_LO];
  assign arriving_claim = accept & (arriving_type == REC_TILE) & ~rast_data[TS_END];
  assign arriving_block = accept & (arriving_type == REC_BLOCK);

  // With 8 lanes a block takes the test stage for two cycles, so the port takes no
  // record in the cycle after a block.
  always_comb begin
    ready_next = ~queue_stall & ~hold;
    if (arriving_claim && !spare_slot) begin
      ready_next = 1'b0;
    end
    if (LANES == 8 && arriving_block) begin
      ready_next = 1'b0;
    end
  end

  // closed for one cycle after reset
  logic reset_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b0;
      rast_ready <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      reset_done <= 1'b1;
      rast_ready <= ready_next & reset_done;
      record_valid <= accept | hold;
    end
  end

  // tile and primitive state
  logic header_issue;

  assign header_issue = issue_valid & is_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
      prim_open <= 1'b0;
      last_tag_valid <= 1'b0;
      open_slot <= 1'b0;
    end else if (issue_valid) begin
      case (record_type)
        REC_TILE: begin
          tile_open <= ~record_end;
          prim_open <= 1'b0;
          last_tag_valid <= 1'b0;
          if (!record_end) begin
            open_slot <= claim_slot;
          end
        end
        REC_HEADER: begin
          prim_open <= 1'b1;
          last_tag_valid <= 1'b1;
        end
        default: begin
          if (is_block && record[BK_LAST]) begin
            prim_open <= 1'b0;
          end
        end
      endcase
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_block <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      stat_block <= issue_block;
      stat_drop <= record_valid & drop;
    end
  end

  always_ff @(posedge clk) begin
    stat_drop_code <= drop_code;
    stat_drop_type <= record_type;
  end

  assign input_busy = record_valid;

  // header registers, first set
  logic       header_clk;
  logic [2:0] zfunc_next;
  logic       zwrite_next;
  logic [2:0] sfunc_next;
  logic [7:0] sref_next;
  logic [7:0] smask_next;
  logic [7:0] swmask_next;
  logic [2:0] sfail_next;
  logic [2:0] zfail_next;
  logic [2:0] zpass_next;

  hsr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_issue),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    plane_a <= record[HD_A_LO +: 24];
    plane_b <= record[HD_B_LO +: 24];
    plane_c <= record[HD_C_LO +: 32];
    last_tag <= header_tag;
    open_tagwrite <= record[HD_TAGWRITE];
    zfunc_next <= record[HD_ZFUNC_LO +: 3];
    zwrite_next <= record[HD_ZWRITE];
    sfunc_next <= record[HD_SFUNC_LO +: 3];
    sref_next <= record[HD_SREF_LO +: 8];
    smask_next <= record[HD_SMASK_LO +: 8];
    swmask_next <= record[HD_SWMASK_LO +: 8];
    sfail_next <= record[HD_SFAIL_LO +: 3];
    zfail_next <= record[HD_ZFAIL_LO +: 3];
    zpass_next <= record[HD_ZPASS_LO +: 3];
  end

  // The second set is loaded one cycle after the first, when the blocks of the
  // previous primitive have left the stages that read it.
  logic header_staged;
  logic staged_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_staged <= 1'b0;
    end else begin
      header_staged <= header_issue;
    end
  end

  hsr_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (header_staged),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  // pixel offsets a (2 i + 1) + b (2 j + 1), with the rounding constant 16
  logic [27:0]       a_wide;
  logic [27:0]       b_wide;
  logic [3:0][27:0]  a_odd;
  logic [3:0][27:0]  b_odd;
  logic [15:0][27:0] offset_next;

  assign a_wide = {{4{plane_a[23]}}, plane_a};
  assign b_wide = {{4{plane_b[23]}}, plane_b};
  assign a_odd[0] = a_wide + 28'd16;
  assign a_odd[1] = (a_wide << 1) + a_wide + 28'd16;
  assign a_odd[2] = (a_wide << 2) + a_wide + 28'd16;
  assign a_odd[3] = (a_wide << 3) - a_wide + 28'd16;
  assign b_odd[0] = b_wide;
  assign b_odd[1] = (b_wide << 1) + b_wide;
  assign b_odd[2] = (b_wide << 2) + b_wide;
  assign b_odd[3] = (b_wide << 3) - b_wide;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        offset_next[4 * j + i] = a_odd[i] + b_odd[j];
      end
    end
  end

  always_ff @(posedge staged_clk) begin
    pixel_offset <= offset_next;
    zfunc <= zfunc_next;
    zwrite <= zwrite_next;
    sfunc <= sfunc_next;
    sref <= sref_next;
    sref_masked <= sref_next & smask_next;
    smask <= smask_next;
    swmask <= swmask_next;
    sfail <= sfail_next;
    zfail <= zfail_next;
    zpass <= zpass_next;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hold && rast_ready));
      assert (!(claim_valid && slot_busy[claim_slot]));
      assert (issue_block == (issue_valid && is_block));
    end
  end

endmodule
