// APB slave on pclk with a four-phase request and acknowledge crossing to the
// core registers. Address and write data are held in pclk registers while the
// request is high and are sampled by the core once it sees the request; the
// core's read data is held the same way until the acknowledge falls. The
// core's reset state crosses to pclk and ends a pending access with an error.
// Each side's synchronizers read 0 for two edges after that side's reset, so
// neither side acts on them before then. After its own reset the core acts on
// a request only once it has seen the request low, so a request from before
// the reset is never performed.
module hsr_apb_regs #(
  parameter int LANES = 16
) (
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        core_access,
  output logic        core_write,
  output logic [3:0]  core_index,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CORE_START,
    CORE_WAIT,
    RESPOND
  } apb_state_t;

  apb_state_t  state;
  logic        setup;
  logic        is_core;
  logic [31:0] local_data;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic        held_clk;
  logic        request;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic [1:0]  pclk_settled;
  logic        response_clk;
  logic        response_load;
  logic [31:0] response_data;
  logic        response_error;

  // Core side of the crossing
  logic        request_seen;
  logic        armed;
  logic [1:0]  settled;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        read_hold_clk;

  // Address decode. An access is also taken up when its setup phase fell
  // in the last cycle of an APB reset, so it starts on psel alone.
  assign setup = apb_psel && (state == IDLE);
  assign is_core = (apb_paddr[11:2] >= hsr_pkg::REG_STATUS[11:2]) && (apb_paddr[11:2] <= hsr_pkg::REG_SCRATCH[11:2]);

  hsr_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= apb_pwrite;
    held_word <= apb_paddr[11:2];
    held_wdata <= apb_pwdata;
  end

  always_comb begin
    if (held_word == hsr_pkg::REG_ID[11:2]) begin
      local_data = hsr_pkg::ID_VALUE;
    end else if (held_word == hsr_pkg::REG_CONFIG[11:2]) begin
      local_data = 32'(LANES);
    end else begin
      local_data = 32'd0;
    end
  end

  // The acknowledge and core reset synchronizers read 0 for two edges after
  // prst, whatever the core shows, so a core access waits in CORE_START until
  // both hold samples taken out of reset.
  always_ff @(posedge pclk) begin
    if (prst) begin
      pclk_settled <= 2'b00;
    end else begin
      pclk_settled <= {pclk_settled[0], 1'b1};
    end
  end

  // Access sequence
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            state <= is_core ? CORE_START : LOCAL;
          end
        end
        LOCAL: begin
          state <= RESPOND;
        end
        CORE_START: begin
          if (pclk_settled[1]) begin
            if (core_reset_seen) begin
              state <= RESPOND;
            end else if (!acknowledge_seen) begin
              request <= 1'b1;
              state <= CORE_WAIT;
            end
          end
        end
        CORE_WAIT: begin
          if (core_reset_seen || acknowledge_seen) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          if (apb_psel && apb_penable) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Response, loaded in the cycle before pready rises
  always_comb begin
    response_load = 1'b0;
    response_data = 32'd0;
    response_error = 1'b0;
    case (state)
      LOCAL: begin
        response_load = 1'b1;
        response_data = local_data;
        response_error = !(held_word == hsr_pkg::REG_ID[11:2]) && !(held_word == hsr_pkg::REG_CONFIG[11:2]);
      end
      CORE_START: begin
        response_load = pclk_settled[1] && core_reset_seen;
        response_error = 1'b1;
      end
      CORE_WAIT: begin
        response_load = core_reset_seen || acknowledge_seen;
        response_error = core_reset_seen;
        response_data = core_reset_seen ? 32'd0 : read_hold;
      end
      default: begin
        response_load = 1'b0;
      end
    endcase
  end

  hsr_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= response_data;
  end

  // The error flag is a control output, so it has a reset and stays off the
  // gated clock, which does not run during reset.
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pslverr <= 1'b0;
    end else if (response_load) begin
      apb_pslverr <= response_error;
    end
  end

  assign apb_pready = (state == RESPOND);

  // Crossings into pclk
  hsr_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  hsr_sync u_core_reset_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (rst),
    .sync_out (core_reset_seen)
  );

  // Core side
  hsr_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  // The synchronizer reads 0 for two cycles after reset whatever the request
  // is, so a low is believed only from the third cycle on.
  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 2'b00;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      if (settled[1] && !request_seen) begin
        armed <= 1'b1;
      end
      if (core_access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign core_access = request_seen && armed && !acknowledge;
  assign core_write = held_write;
  assign core_index = held_word[3:0];
  assign core_wdata = held_wdata;

  hsr_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (core_access),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= core_rdata;
  end

endmodule
