`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_BITS = 256;

  logic clk = 0;
  logic hclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  binner dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .gs_valid  (1'b0),
    .gs_ready  (),
    .gs_data   (256'd0),
    .rs_valid  (),
    .rs_ready  (1'b0),
    .rs_data   (),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hready    (1'b1),
    .hwdata    (32'd0),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks in phase at the shift period
  always #(SHIFT_PERIOD / 2) clk = !clk;
  always #(SHIFT_PERIOD / 2) hclk = !hclk;

  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [31:0] lfsr = 32'h1B1A_C0DE;
  int longest = 0;
  int given_length;
  int given_invert;
  int source;
  logic [CHAINS-1:0] expected;
  string parity;
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert) || given_length < 1) begin
        $fatal(1, "scan shift: no length or parity given for chain %0d", chain);
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
    end

    // xorshift, so that every simulator sees the same pattern
    pattern = new[longest + EXTRA_BITS];
    foreach (pattern[bit_index]) begin
      lfsr ^= lfsr << 13;
      lfsr ^= lfsr >> 17;
      lfsr ^= lfsr << 5;
      pattern[bit_index] = lfsr[CHAINS-1:0];
    end

    // after n rising edges, chain k shows the bit applied n - length[k] edges before
    scan_in = pattern[0];
    for (int edges = 1; edges < pattern.size() + longest; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = edges - length[chain];
        if (source >= 0 && source < pattern.size()) begin
          expected = invert[chain] ? ~pattern[source] : pattern[source];
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
          end
        end
      end
      scan_in = (edges < pattern.size()) ? pattern[edges] : '0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      parity = invert[chain] ? "odd" : "even";
      if (mismatches[chain] == 0) begin
        $display("chain %0d  length %0d  parity %s  PASS", chain, length[chain], parity);
      end else begin
        $display("chain %0d  length %0d  parity %s  FAIL, %0d of %0d bits differ", chain, length[chain], parity,
                 mismatches[chain], pattern.size());
        failed++;
      end
    end
    $display("scan shift: %0d bits through %0d chains, %s", pattern.size(), CHAINS, failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
