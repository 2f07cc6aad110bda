// Depth and stencil test of one pixel, with its stencil operation and merged write data.
module hsr_ds_lane
  import hsr_pkg::*;
(
  input  logic        covered,
  input  logic [23:0] new_depth,
  input  logic [31:0] old_pixel,
  input  logic [2:0]  zfunc,
  input  logic        zwrite,
  input  logic [2:0]  sfunc,
  input  logic [7:0]  sref,
  input  logic [7:0]  sref_masked,
  input  logic [7:0]  smask,
  input  logic [7:0]  swmask,
  input  logic [2:0]  sfail,
  input  logic [2:0]  zfail,
  input  logic [2:0]  zpass,
  output logic [31:0] new_pixel,
  output logic        pass
);

  // Bit 0 of a function code accepts less, bit 1 equal, bit 2 greater.
  function automatic logic compare_pass(input logic [2:0] func, input logic less, input logic equal);
    logic greater;
    greater = ~less & ~equal;
    return (func[0] & less) | (func[1] & equal) | (func[2] & greater);
  endfunction

  logic [23:0] old_depth;
  logic [7:0]  old_stencil;
  logic [7:0]  stored_masked;
  logic        stencil_less;
  logic        stencil_equal;
  logic        depth_less;
  logic        depth_equal;
  logic        stencil_pass;
  logic        depth_pass;

  assign old_depth = old_pixel[23:0];
  assign old_stencil = old_pixel[31:24];

  // tests
  assign stored_masked = old_stencil & smask;
  assign stencil_less = sref_masked < stored_masked;
  assign stencil_equal = sref_masked == stored_masked;
  assign depth_less = new_depth < old_depth;
  assign depth_equal = new_depth == old_depth;
  assign stencil_pass = compare_pass(sfunc, stencil_less, stencil_equal);
  assign depth_pass = compare_pass(zfunc, depth_less, depth_equal);

  // stencil operation candidates
  logic [7:0] stencil_incr;
  logic [7:0] stencil_decr;
  logic       stencil_full;
  logic       stencil_empty;

  assign stencil_incr = old_stencil + 8'd1;
  assign stencil_decr = old_stencil - 8'd1;
  assign stencil_full = &old_stencil;
  assign stencil_empty = ~|old_stencil;

  function automatic logic [7:0] apply_operation(input logic [2:0] operation, input logic [7:0] stencil, input logic [7:0] reference,
                                                  input logic [7:0] incremented, input logic [7:0] decremented,
                                                  input logic full, input logic empty);
    logic [7:0] result;
    case (operation)
      SOP_KEEP:    result = stencil;
      SOP_ZERO:    result = 8'd0;
      SOP_REPLACE: result = reference;
      SOP_INCR:    result = full ? stencil : incremented;
      SOP_DECR:    result = empty ? stencil : decremented;
      SOP_INVERT:  result = ~stencil;
      SOP_INCR_W:  result = incremented;
      default:     result = decremented;
    endcase
    return result;
  endfunction

  // The stencil test settles well before the 24-bit depth compare, so it picks
  // between sfail and zpass early, and zfail gets a result of its own. The depth
  // result then only drives the last select.
  logic [2:0] early_operation;
  logic [7:0] early_result;
  logic [7:0] zfail_result;
  logic [7:0] stencil_result;

  assign early_operation = stencil_pass ? zpass : sfail;
  assign early_result = apply_operation(early_operation, old_stencil, sref, stencil_incr, stencil_decr, stencil_full, stencil_empty);
  assign zfail_result = apply_operation(zfail, old_stencil, sref, stencil_incr, stencil_decr, stencil_full, stencil_empty);
  assign stencil_result = (stencil_pass && !depth_pass) ? zfail_result : early_result;

  // merge
  logic [7:0] stencil_written;
  logic       depth_written;

  assign stencil_written = (old_stencil & ~swmask) | (stencil_result & swmask);
  assign depth_written = covered & stencil_pass & depth_pass & zwrite;
  assign new_pixel[31:24] = covered ? stencil_written : old_stencil;
  assign new_pixel[23:0] = depth_written ? new_depth : old_depth;
  assign pass = covered & stencil_pass & depth_pass;

endmodule
