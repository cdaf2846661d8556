`timescale 1ps/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int PERIOD_PS = 10000;
  localparam int REF_OFFSET_PS = 2500;

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  astern_cms dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ref_clk(ref_clk),
    .ref_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(1'b0),
    .ing_key(96'd0),
    .ing_handle(16'd0),
    .ing_type(2'd0),
    .ing_mirror(1'b0),
    .ing_ready(),
    .egr_valid(),
    .egr_handle(),
    .egr_estimate(),
    .egr_heavy(),
    .egr_rdata()
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit on_ref [CHAINS];
  int shifts;
  bit pattern [CHAINS][];
  int shifted [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  // chain table from the netlist trace
  initial begin
    int chains;
    int seed;
    string clock;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "ERROR: the chain table names %0d chains, the block has %0d", chains, CHAINS);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock)) begin
        $fatal(1, "ERROR: chain %0d is missing from the chain table", chain);
      end
      invert[chain] = inverted[0];
      if (clock == "ref_clk") begin
        on_ref[chain] = 1'b1;
      end else if (clock != "core_clk") begin
        $fatal(1, "ERROR: chain %0d shifts on %s", chain, clock);
      end
      shifts = (2 * length[chain] > shifts) ? 2 * length[chain] : shifts;
    end

    // every chain gets twice the longest chain's length of random bits
    shifts += 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int cycle = 0; cycle < shifts; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
      first_wrong[chain] = -1;
    end
  end

  // clocks
  initial begin
    #(PERIOD_PS / 2);
    forever begin
      core_clk = 1'b1;
      #(PERIOD_PS / 2);
      core_clk = 1'b0;
      #(PERIOD_PS / 2);
    end
  end

  initial begin
    #(PERIOD_PS / 2 + REF_OFFSET_PS);
    forever begin
      ref_clk = 1'b1;
      #(PERIOD_PS / 2);
      ref_clk = 1'b0;
      #(PERIOD_PS / 2);
    end
  end

  // Each falling edge first compares scan_out with the bit that went in a chain length of rising edges
  // before, then drives the next bit, so both sit half a period away from the shifting edge.
  task automatic shift_chains(bit ref_domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int cycle;
      if (on_ref[chain] != ref_domain || shifted[chain] > shifts) begin
        continue;
      end
      cycle = shifted[chain];
      if (cycle >= length[chain]) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) begin
            first_wrong[chain] = cycle;
          end
        end
      end
      if (cycle < shifts) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      shifted[chain]++;
    end
  endtask

  always @(negedge core_clk) begin
    shift_chains(1'b0);
  end

  always @(negedge ref_clk) begin
    shift_chains(1'b1);
  end

  // results
  initial begin
    int failed;
    #(PERIOD_PS);
    #((shifts + 2) * PERIOD_PS + REF_OFFSET_PS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      if (shifted[chain] <= shifts || checked[chain] != shifts - length[chain] + 1) begin
        verdict = $sformatf("FAIL, %0d of %0d bits compared", checked[chain], shifts - length[chain] + 1);
      end else if (wrong[chain] > 0) begin
        verdict = $sformatf("FAIL, %0d of %0d bits wrong (%0d unknown), the first at shift %0d", wrong[chain],
                            checked[chain], unknown[chain], first_wrong[chain]);
      end else begin
        verdict = "pass";
      end
      failed += verdict != "pass";
      $display("chain %0d on %s: %0d flops, %s inversion, %0d bits compared: %s", chain,
               on_ref[chain] ? "ref_clk" : "core_clk", length[chain], invert[chain] ? "odd" : "even",
               checked[chain], verdict);
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
