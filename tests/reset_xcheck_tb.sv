// Four-state power-up check: control outputs are known and idle once both resets have ended

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;
  localparam real CFG_PERIOD_NS = 4.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Control inputs are idle from power-up. Data inputs stay unknown, because no control
  // output may depend on them while the engine is disabled and no request is made.
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [95:0] in_re = 'x;
  logic [95:0] in_im = 'x;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [319:0] eq_in_coef = 'x;
  logic eq_in_valid = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;

  wire [7:0] out_valid;
  wire [71:0] out_index;
  wire [127:0] out_re;
  wire [127:0] out_im;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [319:0] eq_out_coef;
  wire eq_out_valid;
  wire [15:0] scan_out;

  pohang_frc dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .eq_in_coef(eq_in_coef),
    .eq_in_valid(eq_in_valid),
    .eq_out_coef(eq_out_coef),
    .eq_out_valid(eq_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real core_period_ns = 0.94117;
  real cfg_phase_ns = 1.3;
  int unsigned core_edges = 0;
  int unsigned cfg_edges = 0;
  int unknown_samples = 0;
  int busy_samples = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  task automatic sample(int unsigned cycle);
    if ($isunknown(out_valid) || $isunknown(reg_ack) || $isunknown(eq_out_valid)) begin
      if (unknown_samples < 5)
        $display("unknown control output %0d core cycles after the resets: out_valid %b reg_ack %b eq_out_valid %b",
                 cycle, out_valid, reg_ack, eq_out_valid);
      unknown_samples++;
    end else if (out_valid !== 8'd0 || reg_ack !== 1'b0 || eq_out_valid !== 1'b0) begin
      if (busy_samples < 5)
        $display("control output high with no traffic %0d core cycles after the resets: out_valid %b reg_ack %b eq_out_valid %b",
                 cycle, out_valid, reg_ack, eq_out_valid);
      busy_samples++;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.94117;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) cfg_phase_ns = 1.3;
    $display("core_clk %0.5f ns, cfg_clk %0.1f ns from %0.3f ns", core_period_ns, CFG_PERIOD_NS, cfg_phase_ns);

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase_ns);
        forever begin
          cfg_clk = ~cfg_clk;
          #(CFG_PERIOD_NS / 2.0);
        end
      end
    join_none

    // Both resets are low from power-up. cfg_rst_n is held for its minimum length, and
    // core_rst_n is released at the first core_clk falling edge after it, as early as the
    // power-up order allows.
    wait (cfg_edges == CFG_RESET_CYCLES);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    if (core_edges < CORE_RESET_CYCLES) $fatal(1, "core_rst_n held for only %0d core_clk edges", core_edges);
    core_rst_n = 1'b1;
    $display("cfg_rst_n low for %0d cfg_clk edges, core_rst_n low for %0d core_clk edges, released at %0.3f ns",
             CFG_RESET_CYCLES, core_edges, $realtime);

    // Outputs are sampled halfway through each core cycle.
    for (int unsigned cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      sample(cycle);
      @(negedge core_clk);
    end

    $display("FIGURE reset_unknown_samples %0d", unknown_samples);
    $display("FIGURE reset_busy_samples %0d", busy_samples);
    if (unknown_samples == 0 && busy_samples == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL");
    $finish;
  end

endmodule
