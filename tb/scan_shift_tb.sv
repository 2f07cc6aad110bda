// Scan shift bench for the gate-level netlist, checked by scripts/scan_shift_check.py
`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk      = 1'b0;
  logic        pclk     = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  othrys_hsr dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .pclk        (pclk),
    .presetn     (1'b0),
    .rast_valid  (1'b0),
    .rast_ready  (),
    .rast_data   (144'd0),
    .shd_valid   (),
    .shd_ready   (1'b1),
    .shd_data    (),
    .rel_valid   (),
    .rel_ready   (1'b1),
    .rel_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer      dump;
  logic [31:0] state = 32'd1;

  // The pattern is xorshift32. The low bits of $random repeat with short
  // periods, so a chain could seem to match at the wrong length.
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // One 10 ns shift cycle. scan_out is sampled before the next bit is
  // applied, so a chain of n flops shows the bit of cycle t in cycle t + n.
  task automatic shift(input string phase, input bit run_clk, input bit run_pclk);
    clk = 1'b0;
    pclk = 1'b0;
    #2.5;
    state = next_state(state);
    $fdisplay(dump, "%s %b %b", phase, scan_out, state[31:16]);
    scan_in = state[31:16];
    #2.5;
    clk = run_clk;
    pclk = run_pclk;
    #5.0;
  endtask

  // Both clocks, then each clock alone, so that a flop of the other domain
  // breaks its chain in the phase where its clock stands still
  integer both_cycles = 0;
  integer pclk_cycles = 0;
  integer clk_cycles  = 0;
  string  dump_file   = "scan_shift.dump";

  initial begin
    void'($value$plusargs("both=%d", both_cycles));
    void'($value$plusargs("pclk_only=%d", pclk_cycles));
    void'($value$plusargs("clk_only=%d", clk_cycles));
    void'($value$plusargs("seed=%d", state));
    void'($value$plusargs("dump=%s", dump_file));
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $display("scan_shift_tb: cannot open %s", dump_file);
      $fatal(1);
    end

    repeat (both_cycles) shift("both", 1'b1, 1'b1);
    repeat (pclk_cycles) shift("pclk", 1'b0, 1'b1);
    repeat (clk_cycles) shift("clk", 1'b1, 1'b0);

    $fclose(dump);
    $display("scan_shift_tb: %0d cycles done", both_cycles + pclk_cycles + clk_cycles);
    $finish;
  end

endmodule
