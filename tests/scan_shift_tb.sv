// Scan shift through every chain of the stitched netlist, both clocks at the shift period

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;
  localparam real SHIFT_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire [7:0] out_valid;
  wire [71:0] out_index;
  wire [127:0] out_re;
  wire [127:0] out_im;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [319:0] eq_out_coef;
  wire eq_out_valid;

  // Both clocks take one waveform. No chain mixes them, so their phase does not matter.
  pohang_frc dut (
    .core_clk(clk),
    .cfg_clk(clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_re(96'd0),
    .in_im(96'd0),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .eq_in_coef(320'd0),
    .eq_in_valid(1'b0),
    .eq_out_coef(eq_out_coef),
    .eq_out_valid(eq_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each chain has one word, with its length in bits 15:0 and bit 16 set where scan_out
  // shows the complement of scan_in.
  logic [31:0] chain_words [CHAINS];
  int unsigned length [CHAINS];
  bit inverted [CHAINS];
  int unsigned longest = 0;
  int unsigned segment;
  int unsigned pattern_length;
  int unsigned mismatches [CHAINS];
  int unsigned checked [CHAINS];

  // A walking one, its inverse, then pseudo-random bits. Each chain's one sits at another
  // place, so that two chains swapped at their ends do not pass.
  function automatic logic pattern_bit(int unsigned chain, int unsigned edge_index);
    int unsigned part;
    int unsigned offset;
    logic [31:0] mixed;
    if (edge_index >= pattern_length) return 1'b0;
    part = edge_index / segment;
    offset = edge_index % segment;
    case (part)
      0: return offset == 4 + chain;
      1: return offset != 4 + chain;
      default: begin
        mixed = edge_index * 32'h9E37_79B1 + chain * 32'h85EB_CA77;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2C1B_3C6D;
        return mixed[17];
      end
    endcase
  endfunction

  string chain_file;
  int unsigned edges;
  int unsigned flushed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no +chains=FILE");
    for (int c = 0; c < CHAINS; c++) chain_words[c] = 'x;
    $readmemh(chain_file, chain_words);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_words[c]) || chain_words[c][15:0] == 0) $fatal(1, "chain %0d has no length in %s", c, chain_file);
      length[c] = chain_words[c][15:0];
      inverted[c] = chain_words[c][16];
      if (length[c] > longest) longest = length[c];
      mismatches[c] = 0;
      checked[c] = 0;
    end
    segment = longest + MARGIN;
    pattern_length = 3 * segment;
    edges = pattern_length + longest;
    $display("%0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, edges, SHIFT_PERIOD_NS);

    fork
      forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
    join_none

    // scan_in changes at the falling edge, and scan_out is read there too, after the rising
    // edge before it. After edge k, a chain of length L shows the bit that entered at edge k - L + 1.
    for (int unsigned k = 0; k < edges; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          logic expected;
          expected = pattern_bit(c, k - length[c]) ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 3)
              $display("chain %0d: scan_out %b after %0d shift cycles, expected %b", c, scan_out[c], k, expected);
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern_bit(c, k);
      end
      @(negedge clk);
    end

    flushed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", c, length[c],
               inverted[c] ? "inverting" : "not inverting", checked[c], mismatches[c]);
      if (mismatches[c] == 0 && checked[c] >= pattern_length) flushed++;
    end
    $display("FIGURE scan_chains_flushed %0d", flushed);
    if (flushed == CHAINS) $display("SHIFT PASS");
    else $error("SHIFT FAIL");
    $finish;
  end

endmodule
