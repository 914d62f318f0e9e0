// White-box test of the RTL's clock gates and of the reset of its stage valids

`timescale 1ns/1ps

module clock_gating_tb;

  localparam int LANES = 8;
  localparam int GATES = 102;
  localparam int VALIDS = 61;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int FRAME_BEATS = 128;
  localparam int ACK_TIMEOUT = 100;
  localparam int POLL_LIMIT = 40;
  localparam int REPORT_LIMIT = 12;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] STEP = 12'h002;
  localparam logic [11:0] FOLD = 12'h003;
  localparam logic [11:0] SHIFT = 12'h004;
  localparam logic [11:0] TABLE0 = 12'h800;
  localparam logic [11:0] TABLE1 = 12'hA00;
  localparam logic [31:0] TABLE_BITS = 32'h1FFF_1FFF;

  // First index of each group of gates
  localparam int TOP = 0;
  localparam int INPUT = 1;
  localparam int TAPS = 2;
  localparam int TABLES = 7;
  localparam int POSITION = 9;
  localparam int MERGE = 14;
  localparam int BUS = 16;
  localparam int KERNEL = 18;
  localparam int BANKS = 50;
  localparam int OUTPUT = 82;
  localparam int CSR = 98;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [12*LANES-1:0] in_re = '0;
  logic [12*LANES-1:0] in_im = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [319:0] eq_in_coef = '0;
  logic eq_in_valid = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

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

  // Stage valids and the synchronized core reset
  wire reset_active = !dut.core_reset_n;
  wire [23:0] bank_valids;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_valids
    assign bank_valids[3*bank +: 3] = {dut.g_bank[bank].u_bank.result_valid,
                                       dut.g_bank[bank].u_bank.update_valid,
                                       dut.g_bank[bank].u_bank.lookup_valid};
  end

  wire beat_in_pipeline = dut.u_input.beat_valid | dut.u_taps.tap_valid | dut.u_kernel.operand_valid
                        | dut.u_kernel.partial_valid | dut.u_kernel.product_valid
                        | (|dut.u_position.bank_read_valid) | dut.u_merge.sum_valid | (|bank_valids)
                        | (|dut.u_output.out_valid);

  // The register unit's table access states (TABLE and TABLE_END) cover a
  // table access from its request to the cycle after the tap unit is done.
  wire table_access = dut.u_csr.serve_state[1];

  wire top_rule = dut.u_csr.ctrl_enable | dut.u_csr.sweep_pending | dut.u_csr.sweep_running | table_access
                | beat_in_pipeline | reset_active;

  // A row register loads in the cycle after its table was read, unless a
  // core reset at the reading edge flushed the beat or access.
  wire [1:0] table_read_now = {dut.u_taps.u_table1.enable & !dut.u_taps.u_table1.write,
                               dut.u_taps.u_table0.enable & !dut.u_taps.u_table0.write};
  logic [1:0] table_read_last = 2'b00;

  // Every slice of a table reads exactly when its table is enabled
  wire [3:0] slice_read [2];
  assign slice_read[0] = {dut.u_taps.u_table0.g_slice[3].u_macro.ren_in, dut.u_taps.u_table0.g_slice[2].u_macro.ren_in,
                          dut.u_taps.u_table0.g_slice[1].u_macro.ren_in, dut.u_taps.u_table0.g_slice[0].u_macro.ren_in};
  assign slice_read[1] = {dut.u_taps.u_table1.g_slice[3].u_macro.ren_in, dut.u_taps.u_table1.g_slice[2].u_macro.ren_in,
                          dut.u_taps.u_table1.g_slice[1].u_macro.ren_in, dut.u_taps.u_table1.g_slice[0].u_macro.ren_in};
  wire [1:0] table_enable_now = {dut.u_taps.u_table1.enable, dut.u_taps.u_table0.enable};
  logic [3:0] slice_read_before [2];
  logic [1:0] table_enable_before;

  wire [VALIDS-1:0] valid_flops = {
    dut.u_input.beat_valid, dut.u_input.frame_open, dut.u_input.frame_start, dut.u_input.frame_error,
    dut.u_input.frame_drop,
    dut.u_taps.tap_valid, dut.u_taps.row_capture, dut.u_taps.access_read, dut.u_taps.access_capture,
    dut.u_taps.access_finish, dut.u_taps.access_done,
    dut.u_kernel.operand_valid, dut.u_kernel.partial_valid, dut.u_kernel.product_valid,
    dut.u_position.bank_read_valid,
    dut.u_merge.sum_valid,
    bank_valids,
    dut.u_output.out_valid,
    dut.u_passthrough.stage1_valid, dut.u_passthrough.stage2_valid,
    dut.u_csr.table_request_pulse, dut.u_csr.sweep_pending, dut.u_csr.sweep_running
  };

  string valid_name [VALIDS];

  initial begin
    string names [$];
    names = '{"u_input.beat_valid", "u_input.frame_open", "u_input.frame_start", "u_input.frame_error",
              "u_input.frame_drop", "u_taps.tap_valid", "u_taps.row_capture[1]", "u_taps.row_capture[0]",
              "u_taps.access_read", "u_taps.access_capture", "u_taps.access_finish", "u_taps.access_done",
              "u_kernel.operand_valid", "u_kernel.partial_valid", "u_kernel.product_valid"};
    for (int bank = 7; bank >= 0; bank--) names.push_back($sformatf("u_position.bank_read_valid[%0d]", bank));
    names.push_back("u_merge.sum_valid");
    for (int bank = 7; bank >= 0; bank--) begin
      names.push_back($sformatf("g_bank[%0d].u_bank.result_valid", bank));
      names.push_back($sformatf("g_bank[%0d].u_bank.update_valid", bank));
      names.push_back($sformatf("g_bank[%0d].u_bank.lookup_valid", bank));
    end
    for (int lane = 7; lane >= 0; lane--) names.push_back($sformatf("u_output.out_valid[%0d]", lane));
    names.push_back("u_passthrough.stage1_valid");
    names.push_back("u_passthrough.stage2_valid");
    names.push_back("u_csr.table_request_pulse");
    names.push_back("u_csr.sweep_pending");
    names.push_back("u_csr.sweep_running");
    if (names.size() != VALIDS) $fatal(1, "valid names: %0d, flops: %0d", names.size(), VALIDS);
    foreach (names[i]) valid_name[VALIDS - 1 - i] = names[i];
  end

  // Gate map
  // rule_before is due from the values before an edge, rule_after from those
  // after it. A gate below the top gate can pass an edge only when the top
  // gate does.
  wire [GATES-1:0] gate_clock;
  wire [GATES-1:0] rule_before;
  wire [GATES-1:0] rule_after;
  logic [GATES-1:0] under_top;
  string gate_name [GATES];

  assign gate_clock[TOP] = dut.datapath_clk;
  assign rule_before[TOP] = top_rule;

  assign gate_clock[INPUT] = dut.u_input.input_clk;
  assign rule_before[INPUT] = (in_valid & top_rule) | reset_active;

  assign gate_clock[TAPS] = dut.u_taps.request_clk;
  assign rule_before[TAPS] = dut.u_taps.table_request | reset_active;
  assign gate_clock[TAPS + 1] = dut.u_taps.row_clk0;
  assign rule_before[TAPS + 1] = table_read_last[0] | reset_active;
  assign gate_clock[TAPS + 2] = dut.u_taps.row_clk1;
  assign rule_before[TAPS + 2] = table_read_last[1] | reset_active;
  assign gate_clock[TAPS + 3] = dut.u_taps.finish_clk;
  assign rule_before[TAPS + 3] = dut.u_taps.access_finish | reset_active;
  assign gate_clock[TAPS + 4] = dut.u_taps.index_clk;
  assign rule_before[TAPS + 4] = dut.u_input.beat_valid | reset_active;

  // A table's write clock runs exactly in the cycles that write a row
  assign gate_clock[TABLES] = dut.u_taps.u_table0.write_clk;
  assign rule_before[TABLES] = dut.u_taps.u_table0.write;
  assign gate_clock[TABLES + 1] = dut.u_taps.u_table1.write_clk;
  assign rule_before[TABLES + 1] = dut.u_taps.u_table1.write;

  assign gate_clock[POSITION] = dut.u_position.config_clk;
  assign rule_before[POSITION] = dut.u_csr.sweep_running | reset_active;
  assign gate_clock[POSITION + 1] = dut.u_position.fraction_clk;
  assign rule_before[POSITION + 1] = dut.u_input.beat_valid | reset_active;
  assign gate_clock[POSITION + 2] = dut.u_position.base_clk;
  assign rule_before[POSITION + 2] = dut.u_taps.tap_valid | reset_active;
  assign gate_clock[POSITION + 3] = dut.u_position.relative_clk;
  assign rule_before[POSITION + 3] = dut.u_kernel.operand_valid | reset_active;
  assign gate_clock[POSITION + 4] = dut.u_position.select_clk;
  assign rule_before[POSITION + 4] = dut.u_kernel.partial_valid | reset_active;

  assign gate_clock[MERGE] = dut.u_merge.sum_clk;
  assign rule_before[MERGE] = dut.u_kernel.product_valid | reset_active;
  assign gate_clock[MERGE + 1] = dut.u_merge.addend_clk;
  assign rule_before[MERGE + 1] = dut.u_merge.sum_valid | reset_active;

  assign gate_clock[BUS] = dut.u_passthrough.stage1_clk;
  assign rule_before[BUS] = eq_in_valid | reset_active;
  assign gate_clock[BUS + 1] = dut.u_passthrough.stage2_clk;
  assign rule_before[BUS + 1] = dut.u_passthrough.stage1_valid | reset_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_kernel_gates
    localparam int BASE = KERNEL + 4 * lane;
    assign gate_clock[BASE] = dut.u_kernel.g_lane[lane].delay_clk;
    assign rule_before[BASE] = dut.u_input.beat_valid | reset_active;
    assign gate_clock[BASE + 1] = dut.u_kernel.g_lane[lane].operand_clk;
    assign rule_before[BASE + 1] = dut.u_taps.tap_valid | reset_active;
    assign gate_clock[BASE + 2] = dut.u_kernel.g_lane[lane].partial_clk;
    assign rule_before[BASE + 2] = dut.u_kernel.operand_valid | reset_active;
    assign gate_clock[BASE + 3] = dut.u_kernel.g_lane[lane].product_clk;
    assign rule_before[BASE + 3] = dut.u_kernel.partial_valid | reset_active;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_gates
    localparam int BASE = BANKS + 4 * bank;
    assign gate_clock[BASE] = dut.g_bank[bank].u_bank.lookup_clk;
    assign rule_before[BASE] = dut.u_position.bank_read_valid[bank] | reset_active;
    assign gate_clock[BASE + 1] = dut.g_bank[bank].u_bank.update_clk;
    assign rule_before[BASE + 1] = dut.g_bank[bank].u_bank.lookup_valid | reset_active;
    assign gate_clock[BASE + 2] = dut.g_bank[bank].u_bank.result_clk;
    assign rule_before[BASE + 2] = dut.g_bank[bank].u_bank.update_valid | reset_active;
    assign gate_clock[BASE + 3] = dut.g_bank[bank].u_bank.older_clk;
    assign rule_before[BASE + 3] = dut.g_bank[bank].u_bank.result_valid | reset_active;
  end

  // An output lane's registers load exactly when a bin leaves on that lane.
  for (genvar lane = 0; lane < 8; lane++) begin : g_output_gates
    localparam int BASE = OUTPUT + 2 * lane;
    assign gate_clock[BASE] = dut.u_output.g_lane[lane].config_clk;
    assign rule_before[BASE] = dut.u_csr.sweep_running | reset_active;
    assign gate_clock[BASE + 1] = dut.u_output.g_lane[lane].lane_clk;
    assign rule_before[BASE + 1] = reset_active;
    assign rule_after[BASE] = 1'b0;
    assign rule_after[BASE + 1] = out_valid[lane];
  end

  assign rule_after[OUTPUT-1:0] = '0;

  // The register unit copies a request in the cycle it is first seen, and
  // takes the acknowledge data when the access ends with the request still up.
  assign gate_clock[CSR] = dut.u_csr.copy_clk;
  assign rule_before[CSR] = dut.u_csr.request_sync & !dut.u_csr.acknowledge_level & dut.u_csr.serve_state == 2'b00
                          & !reset_active;
  assign gate_clock[CSR + 1] = dut.u_csr.acknowledge_clk;
  assign rule_before[CSR + 1] = dut.u_csr.serve_done & dut.u_csr.request_sync & !dut.u_csr.request_withdrawn
                              & !reset_active;
  assign gate_clock[CSR + 2] = dut.u_csr.config_clk;
  assign rule_before[CSR + 2] = dut.u_csr.step_write | dut.u_csr.fold_write | dut.u_csr.shift_write | reset_active;
  assign gate_clock[CSR + 3] = dut.u_csr.frame_clk;
  assign rule_before[CSR + 3] = dut.u_input.frame_start | reset_active;

  assign rule_after[GATES-1:CSR] = '0;

  initial begin
    gate_name[TOP] = "u_datapath_gate";
    gate_name[INPUT] = "u_input.u_input_gate";
    gate_name[TAPS] = "u_taps.u_request_gate";
    gate_name[TAPS + 1] = "u_taps.u_row_gate0";
    gate_name[TAPS + 2] = "u_taps.u_row_gate1";
    gate_name[TAPS + 3] = "u_taps.u_finish_gate";
    gate_name[TAPS + 4] = "u_taps.u_index_gate";
    gate_name[TABLES] = "u_taps.u_table0.u_write_gate";
    gate_name[TABLES + 1] = "u_taps.u_table1.u_write_gate";
    gate_name[POSITION] = "u_position.u_config_gate";
    gate_name[POSITION + 1] = "u_position.u_fraction_gate";
    gate_name[POSITION + 2] = "u_position.u_base_gate";
    gate_name[POSITION + 3] = "u_position.u_relative_gate";
    gate_name[POSITION + 4] = "u_position.u_select_gate";
    gate_name[MERGE] = "u_merge.u_sum_gate";
    gate_name[MERGE + 1] = "u_merge.u_addend_gate";
    gate_name[BUS] = "u_passthrough.u_stage1_gate";
    gate_name[BUS + 1] = "u_passthrough.u_stage2_gate";
    for (int lane = 0; lane < LANES; lane++) begin
      gate_name[KERNEL + 4 * lane] = $sformatf("u_kernel.g_lane[%0d].u_delay_gate", lane);
      gate_name[KERNEL + 4 * lane + 1] = $sformatf("u_kernel.g_lane[%0d].u_operand_gate", lane);
      gate_name[KERNEL + 4 * lane + 2] = $sformatf("u_kernel.g_lane[%0d].u_partial_gate", lane);
      gate_name[KERNEL + 4 * lane + 3] = $sformatf("u_kernel.g_lane[%0d].u_product_gate", lane);
    end
    for (int bank = 0; bank < 8; bank++) begin
      gate_name[BANKS + 4 * bank] = $sformatf("g_bank[%0d].u_bank.u_lookup_gate", bank);
      gate_name[BANKS + 4 * bank + 1] = $sformatf("g_bank[%0d].u_bank.u_update_gate", bank);
      gate_name[BANKS + 4 * bank + 2] = $sformatf("g_bank[%0d].u_bank.u_result_gate", bank);
      gate_name[BANKS + 4 * bank + 3] = $sformatf("g_bank[%0d].u_bank.u_older_gate", bank);
    end
    for (int lane = 0; lane < 8; lane++) begin
      gate_name[OUTPUT + 2 * lane] = $sformatf("u_output.g_lane[%0d].u_config_gate", lane);
      gate_name[OUTPUT + 2 * lane + 1] = $sformatf("u_output.g_lane[%0d].u_lane_gate", lane);
    end
    gate_name[CSR] = "u_csr.u_copy_gate";
    gate_name[CSR + 1] = "u_csr.u_acknowledge_gate";
    gate_name[CSR + 2] = "u_csr.u_config_gate";
    gate_name[CSR + 3] = "u_csr.u_frame_gate";
    under_top = '1;
    under_top[TOP] = 1'b0;
    under_top[TAPS] = 1'b0;
    under_top[BUS] = 1'b0;
    under_top[BUS + 1] = 1'b0;
    under_top[GATES-1:CSR] = '0;
  end

  // Edge counters
  int unsigned gate_edges [GATES];
  int unsigned gate_edges_last [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_counters
    initial gate_edges[gate] = 0;
    always @(posedge gate_clock[gate]) gate_edges[gate]++;
  end

  // Checking
  bit checking = 0;
  bit edge_checked = 0;
  bit reset_edge = 0;
  bit first_reset_edge = 0;
  bit last_edge_reset = 0;
  logic [GATES-1:0] expected_before;
  logic [VALIDS-1:0] valids_before;
  logic [VALIDS-1:0] valids_high_at_reset = '0;
  int unsigned core_cycle = 0;
  int unsigned checked_cycles = 0;
  int unsigned mismatches = 0;
  int unsigned reset_edges = 0;
  int unsigned first_reset_edges = 0;
  int unsigned valid_misses = 0;
  int unsigned gate_passes [GATES];
  int unsigned gate_holds [GATES];
  bit idle_window = 0;
  int unsigned idle_cycles = 0;
  int unsigned idle_top_edges = 0;
  int errors = 0;

  initial begin
    foreach (gate_passes[k]) begin
      gate_passes[k] = 0;
      gate_holds[k] = 0;
      gate_edges_last[k] = 0;
    end
  end

  // The expected edges are taken before the edge, while no flop has changed.
  always @(posedge core_clk) begin
    core_cycle++;
    reset_edge = dut.core_reset_n === 1'b0;
    first_reset_edge = reset_edge && !last_edge_reset;
    last_edge_reset = reset_edge;
    if (reset_edge) checking = 1;
    edge_checked = checking;
    expected_before = rule_before;
    valids_before = valid_flops;
    table_read_last = table_read_now & {2{top_rule & !reset_active}};
    slice_read_before = slice_read;
    table_enable_before = table_enable_now;
  end

  // Edges are counted half a cycle later, once every gated clock has risen.
  always @(negedge core_clk) begin
    int unsigned seen;
    int unsigned top_seen;
    logic due;
    if (edge_checked) begin
      checked_cycles++;
      top_seen = gate_edges[TOP] - gate_edges_last[TOP];
      for (int k = 0; k < GATES; k++) begin
        seen = gate_edges[k] - gate_edges_last[k];
        due = expected_before[k] | rule_after[k];
        if ($isunknown(due) || $isunknown(gate_clock[k]) || seen > 1 || seen != due) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("GATING MISMATCH %s: %0d edges in core cycle %0d, expected %b%s", gate_name[k], seen, core_cycle,
                     due, reset_edge ? " (synchronized core reset active)" : "");
        end else if (seen == 1) begin
          gate_passes[k]++;
        end else if (!under_top[k] || top_seen == 1) begin
          gate_holds[k]++;
        end
      end
      for (int table_index = 0; table_index < 2; table_index++) begin
        if (slice_read_before[table_index] !== {4{table_enable_before[table_index]}}) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("GATING MISMATCH u_taps.u_table%0d: slice read enables %b in core cycle %0d, table enable %b",
                     table_index, slice_read_before[table_index], core_cycle, table_enable_before[table_index]);
        end
      end
      if (idle_window) begin
        idle_cycles++;
        idle_top_edges += top_seen;
      end
    end
    foreach (gate_edges[k]) gate_edges_last[k] = gate_edges[k];

    // Every stage valid is cleared at the first edge of a core reset.
    if (reset_edge) begin
      reset_edges++;
      if (first_reset_edge) begin
        first_reset_edges++;
        for (int v = 0; v < VALIDS; v++)
          if (valids_before[v] === 1'b1) valids_high_at_reset[v] = 1'b1;
      end
      for (int v = 0; v < VALIDS; v++)
        if (valid_flops[v] !== 1'b0) begin
          valid_misses++;
          if (valid_misses <= REPORT_LIMIT)
            $display("VALID MISS %s is %b after a core_clk edge with the synchronized core reset active (core cycle %0d%s)",
                     valid_name[v], valid_flops[v], core_cycle, first_reset_edge ? ", the reset's first edge" : "");
        end
    end
  end

  // Stimulus
  logic [63:0] random_state;
  bit bus_running = 0;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic logic [12*LANES-1:0] random_samples();
    logic [12*LANES-1:0] value;
    for (int lane = 0; lane < LANES; lane++) value[12*lane +: 12] = random32();
    return value;
  endfunction

  task automatic fatal(string message);
    errors++;
    $display("GATING FAIL %s (core cycle %0d)", message, core_cycle);
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (bus_running) begin
      eq_in_valid = random32() % 2;
      for (int word = 0; word < 10; word++) eq_in_coef[32*word +: 32] = random32();
    end else begin
      eq_in_valid = 1'b0;
    end
  end

  task automatic core_wait(int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  // A frame at half load: each beat is followed by a gap of up to three cycles.
  task automatic send_frame();
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_sof = beat == 0;
      in_re = random_samples();
      in_im = random_samples();
      repeat (random32() % 4) begin
        @(negedge core_clk);
        in_valid = 1'b0;
        in_sof = 1'b0;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
  endtask

  // Beats and frame starts while the engine is disabled are ignored.
  task automatic send_noise(int unsigned cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      in_valid = random32() % 2;
      in_sof = random32() % 8 == 0;
      in_re = random_samples();
      in_im = random_samples();
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
  endtask

  // A core reset that starts when the named stage is busy, so that the
  // stages behind it are full when the reset acts two edges later. At the
  // reset STEP of 0x8000 a beat reads five banks from its base bank on, so
  // resets with a beat of base bank 0 and one of base bank 4 at the
  // multiplier inputs find every bank reading at the reset's first edge.
  localparam int AT_BASE_BANK0 = 0;
  localparam int AT_BASE_BANK4 = 1;
  localparam int AT_SWEEP = 2;
  localparam int AT_MERGE = 3;
  localparam int AT_TABLE_READ = 4;

  function automatic logic stage_busy(int stage);
    case (stage)
      AT_BASE_BANK0: return dut.u_kernel.operand_valid && dut.u_position.base[2:0] == 3'd0;
      AT_BASE_BANK4: return dut.u_kernel.operand_valid && dut.u_position.base[2:0] == 3'd4;
      AT_SWEEP: return dut.u_csr.sweep_running;
      AT_MERGE: return dut.u_merge.sum_valid;
      default: return dut.u_taps.access_read;
    endcase
  endfunction

  task automatic reset_when(int stage, int unsigned delay);
    core_wait(delay);
    do @(negedge core_clk); while (stage_busy(stage) !== 1'b1);
    core_rst_n = 1'b0;
    core_wait(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_transfer(bit we, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int unsigned waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACK_TIMEOUT) fatal($sformatf("no reg_ack for the access to %h", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACK_TIMEOUT) fatal("reg_ack stays high");
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_transfer(1'b0, address, 32'h0, data);
    if (data !== value) begin
      errors++;
      $display("GATING FAIL read of %h returned %h, expected %h", address, data, value);
    end
  endtask

  task automatic enable_engine();
    logic [31:0] status;
    int polls;
    reg_write(CTRL, 32'h1);
    polls = 0;
    do begin
      reg_transfer(1'b0, STATUS, 32'h0, status);
      if (++polls > POLL_LIMIT) fatal("STATUS.ready never rose");
    end while (status[0] !== 1'b1);
  endtask

  // Tables are loaded slice by slice through the hierarchy, because the test
  // needs only known taps and final flags, not particular ones.
  task automatic load_tables();
    for (int row = 0; row < 64; row++) begin
      logic [255:0] word0;
      logic [255:0] word1;
      for (int slot = 0; slot < 8; slot++) begin
        word0[32*slot +: 32] = random32() & TABLE_BITS;
        word1[32*slot +: 32] = random32() & TABLE_BITS;
      end
      dut.u_taps.u_table0.g_slice[0].u_macro.mem[row] = word0[63:0];
      dut.u_taps.u_table0.g_slice[1].u_macro.mem[row] = word0[127:64];
      dut.u_taps.u_table0.g_slice[2].u_macro.mem[row] = word0[191:128];
      dut.u_taps.u_table0.g_slice[3].u_macro.mem[row] = word0[255:192];
      dut.u_taps.u_table1.g_slice[0].u_macro.mem[row] = word1[63:0];
      dut.u_taps.u_table1.g_slice[1].u_macro.mem[row] = word1[127:64];
      dut.u_taps.u_table1.g_slice[2].u_macro.mem[row] = word1[191:128];
      dut.u_taps.u_table1.g_slice[3].u_macro.mem[row] = word1[255:192];
    end
  endtask

  initial begin
    int unsigned seed;
    real core_period_ns;
    real cfg_phase_ns;
    logic [31:0] word;
    logic [31:0] table_value [2];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.94117;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) cfg_phase_ns = 1.3;
    random_state = 64'h2545_F491_4F6C_DD1D ^ {32'h0, seed};
    void'(random32());
    $display("core_clk %0.5f ns, cfg_clk %0.1f ns from %0.3f ns, seed %0d", core_period_ns, CFG_PERIOD_NS, cfg_phase_ns,
             seed);

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase_ns);
        forever begin
          cfg_clk = ~cfg_clk;
          #(CFG_PERIOD_NS / 2.0);
        end
      end
      begin
        #(200_000.0);
        fatal("watchdog: the test did not finish");
      end
    join_none

    // A start state drawn at time 0 is in place before the tables are loaded.
    #(0.1);
    load_tables();

    // Power-up: cfg_rst_n is released first, core_rst_n after it
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_wait(4);
    core_rst_n = 1'b1;
    core_wait(20);

    // Idle with noise on the input, and table accesses
    send_noise(150);
    table_value[0] = random32() & TABLE_BITS;
    table_value[1] = random32() & TABLE_BITS;
    reg_write(TABLE0 + 12'h05, table_value[0]);
    reg_write(TABLE1 + 12'h123, table_value[1]);
    reg_check(TABLE0 + 12'h05, table_value[0]);
    reg_check(TABLE1 + 12'h123, table_value[1]);

    // Half load with gaps
    bus_running = 1;
    enable_engine();
    send_frame();
    core_wait(100);

    // A core reset in mid-frame, with the multipliers busy
    fork
      send_frame();
      reset_when(AT_BASE_BANK0, 150);
    join
    core_wait(50);

    // A core reset during the clear sweep
    fork
      reg_write(CTRL, 32'h1);
      reset_when(AT_SWEEP, 20);
    join
    core_wait(20);
    enable_engine();

    // Frames back to back, with core resets while the banks and the merge are busy
    send_frame();
    fork
      send_frame();
      reset_when(AT_BASE_BANK4, 200);
    join
    core_wait(50);
    enable_engine();
    fork
      send_frame();
      reset_when(AT_MERGE, 100);
    join
    core_wait(50);
    enable_engine();
    send_frame();

    // Disable in mid-frame: the beats in flight drain
    fork
      send_frame();
      begin
        core_wait(120);
        reg_write(CTRL, 32'h0);
      end
    join
    core_wait(50);

    // A core reset in the middle of a table read, which is then served again
    fork
      reg_check(TABLE1 + 12'h123, table_value[1]);
      reset_when(AT_TABLE_READ, 0);
    join
    bus_running = 0;
    core_wait(20);

    // Configuration writes: legal values load, and a value out of range and
    // a write while enabled are refused
    reg_write(STEP, 32'h0000_A000);
    reg_write(FOLD, 32'd8);
    reg_write(FOLD, 32'd48);
    reg_write(SHIFT, 32'd3);
    enable_engine();
    reg_write(SHIFT, 32'd5);
    reg_write(CTRL, 32'h0);
    reg_check(STEP, 32'h0000_A000);
    reg_check(FOLD, 32'd48);
    reg_check(SHIFT, 32'd3);
    core_wait(20);

    // Idle: disabled, bus quiet, configuration clock running
    idle_window = 1;
    repeat (300) begin
      @(negedge core_clk);
      if (core_cycle % 50 == 0) reg_transfer(1'b0, STATUS, 32'h0, word);
    end
    idle_window = 0;
    core_wait(4);

    begin
      int unsigned unexercised;
      int unsigned high_at_reset;
      unexercised = 0;
      for (int k = 0; k < GATES; k++)
        if (gate_passes[k] == 0 || gate_holds[k] == 0) begin
          unexercised++;
          $display("GATING UNEXERCISED %s: %0d cycles passing an edge, %0d held while its clock ran", gate_name[k],
                   gate_passes[k], gate_holds[k]);
        end
      high_at_reset = $countones(valids_high_at_reset);
      for (int v = 0; v < VALIDS; v++)
        if (valid_name[v].substr(0, 25) == "u_position.bank_read_valid" && !valids_high_at_reset[v]) begin
          unexercised++;
          $display("VALID UNEXERCISED %s was never high at the first edge of a core reset", valid_name[v]);
        end
      $display("%0d gates checked in %0d of %0d core cycles, %0d edges with the core reset active (%0d first edges)",
               GATES, checked_cycles, core_cycle, reset_edges, first_reset_edges);
      $display("FIGURE gating_gates %0d", GATES);
      $display("FIGURE gating_cycles %0d", checked_cycles);
      $display("FIGURE gating_mismatches %0d", mismatches);
      $display("FIGURE gating_unexercised %0d", unexercised);
      $display("FIGURE gating_idle_cycles %0d", idle_cycles);
      $display("FIGURE gating_idle_top_edges %0d", idle_top_edges);
      $display("FIGURE valid_reset_edges %0d", first_reset_edges);
      $display("FIGURE valid_reset_misses %0d", valid_misses);
      $display("FIGURE valids_high_at_reset %0d", high_at_reset);
      if (mismatches == 0 && unexercised == 0 && valid_misses == 0 && errors == 0 && first_reset_edges >= 6
          && idle_cycles >= 300 && idle_top_edges == 0)
        $display("GATING PASS");
      else
        $display("GATING FAIL");
    end
    $finish;
  end

endmodule
