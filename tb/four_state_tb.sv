// Four-state reset bench for the synthesized netlist
`timescale 1ns/1ps

module four_state_tb;

  // Clocks and resets
  // pclk starts at an odd phase so that the two clocks never line up.
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #0.476 clk = ~clk;

  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // Ports
  // Data inputs are unknown while their valid or select is low, as a source
  // may leave them, so that X on them cannot reach a control output unseen.
  logic         rast_valid  = 1'b0;
  logic [143:0] rast_data   = 'x;
  logic         shd_ready   = 1'b1;
  logic         rel_ready   = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'bx;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  wire          rast_ready;
  wire          shd_valid;
  wire  [39:0]  shd_data;
  wire          rel_valid;
  wire  [15:0]  rel_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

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
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Reset pins at the last four rising edges of each clock, newest in bit 0.
  // Both pins are low from the start, so the history starts low.
  logic [3:0] core_pin = '0;
  logic [3:0] apb_pin  = '0;
  int         core_edges = 0;
  int         apb_edges  = 0;
  bit         apb_released = 1'b0;

  always @(posedge clk) begin
    core_pin <= {core_pin[2:0], rst_n};
    core_edges <= core_edges + 1;
  end

  always @(posedge pclk) begin
    apb_pin <= {apb_pin[2:0], presetn};
    apb_edges <= apb_edges + 1;
  end

  // Rule bookkeeping
  typedef enum int {
    RAST_READY,
    SHD_VALID,
    REL_VALID,
    APB_PREADY,
    APB_PSLVERR,
    SHD_DATA,
    REL_DATA,
    APB_PRDATA,
    RULES
  } rule_t;

  string    rule_text [RULES];
  int       checked   [RULES];
  int       violations[RULES];
  realtime  first_time[RULES];
  string    first_seen[RULES];

  initial begin
    rule_text[RAST_READY]  = "rast_ready   known; low in core reset and the cycle after, high after";
    rule_text[SHD_VALID]   = "shd_valid    known; low, as no tile is closed";
    rule_text[REL_VALID]   = "rel_valid    known; low, as no primitive is released";
    rule_text[APB_PREADY]  = "apb_pready   known once the APB side is in reset";
    rule_text[APB_PSLVERR] = "apb_pslverr  known after the APB reset";
    rule_text[SHD_DATA]    = "shd_data     known while shd_valid is high";
    rule_text[REL_DATA]    = "rel_data     known while rel_valid is high";
    rule_text[APB_PRDATA]  = "apb_prdata   known while apb_pready is high";
    for (int rule = 0; rule < RULES; rule++) begin
      checked[rule] = 0;
      violations[rule] = 0;
    end
  end

  task automatic check(input rule_t rule, input bit good, input string seen);
    checked[rule]++;
    if (!good) begin
      if (violations[rule] == 0) begin
        first_time[rule] = $realtime;
        first_seen[rule] = seen;
      end
      violations[rule]++;
    end
  endtask

  // Core outputs, sampled in the low phase of clk. After rising edge k the
  // logic is in reset if rst_n was low at edge k - 2, since the pin passes
  // two synchronizer flops.
  logic ready_expected;

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      ready_expected = core_pin[2] && core_pin[3];
      check(RAST_READY, rast_ready === ready_expected, $sformatf("%b, expected %b", rast_ready, ready_expected));
      check(SHD_VALID, shd_valid === 1'b0, $sformatf("%b", shd_valid));
      check(REL_VALID, rel_valid === 1'b0, $sformatf("%b", rel_valid));
    end
    if (shd_valid === 1'b1) begin
      check(SHD_DATA, !$isunknown(shd_data), $sformatf("%h", shd_data));
    end
    if (rel_valid === 1'b1) begin
      check(REL_DATA, !$isunknown(rel_data), $sformatf("%h", rel_data));
    end
  end

  // APB outputs, sampled in the low phase of pclk
  always @(negedge pclk) begin
    if (apb_edges >= 3) begin
      check(APB_PREADY, !$isunknown(apb_pready), $sformatf("%b", apb_pready));
    end
    if (apb_edges >= 3 && apb_pin[2]) begin
      apb_released = 1'b1;
    end
    if (apb_released) begin
      check(APB_PSLVERR, !$isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    end
    if (apb_pready === 1'b1) begin
      check(APB_PRDATA, !$isunknown(apb_prdata), $sformatf("%h", apb_prdata));
    end
  end

  // Sequence
  // Every reset is held for the interface's minimum of 40 ns.
  initial begin
    #40.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #400.0;

    // Core reset alone, then the APB reset alone
    #3.3;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    #150.0;
    #2.9;
    presetn = 1'b0;
    #40.0;
    presetn = 1'b1;
    #150.0;

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    $display("four_state_tb: %0d clk and %0d pclk cycles", core_edges, apb_edges);
    for (int rule = 0; rule < RULES; rule++) begin
      if (violations[rule] == 0) begin
        $display("four_state_tb: pass  %s (%0d samples)", rule_text[rule], checked[rule]);
      end else begin
        failed++;
        $display("four_state_tb: FAIL  %s (%0d of %0d samples, first at %.3f ns: %s)",
                 rule_text[rule], violations[rule], checked[rule], first_time[rule], first_seen[rule]);
      end
    end
    if (failed == 0) begin
      $display("four_state_tb: all rules met");
    end else begin
      $display("four_state_tb: %0d rules failed", failed);
    end
  endtask

endmodule
