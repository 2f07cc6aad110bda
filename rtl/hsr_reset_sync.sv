// Two-flop synchronizer for an active-low reset pin. Scan flops in this
// library have no asynchronous reset, so the pin is sampled and the output
// is used as a synchronous, active-high reset.
module hsr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = ~stage2;

endmodule
