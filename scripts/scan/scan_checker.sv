`timescale 1ps/1ps
// Shifts a random pattern through every scan chain and measures each chain

module scan_shift_checker #(
  parameter int CHAINS = 4,
  parameter int LIMIT = 2000,
  parameter int WINDOW = 256,
  parameter int FLOPS = 0,
  parameter int PERIOD_PS = 10000,
  parameter logic [CHAINS-1:0] INVERTING = '0
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = LIMIT + WINDOW;

  // Clock and sampling
  // scan_in changes at the falling edge and scan_out is sampled 1 ps before
  // the rising edge. Every flop starts unknown, so a chain of n flops shows
  // its first known bit at the sample before edge n, and from then on the
  // bit shifted in n edges earlier. INVERTING gives each chain's polarity as
  // traced in the netlist: SDFH inverts (it has only QN), and a spare flop
  // behind its AOI22 multiplexer does not.
  int   edge_index = -1;
  event sample;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    forever begin
      #(PERIOD_PS / 2 - 1);
      -> sample;
      #1;
      clk = 1'b1;
      #(PERIOD_PS - PERIOD_PS / 2);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];

  initial begin
    void'($urandom(3));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[cycle][chain] = 1'($urandom());
      end
    end
    scan_in = shifted_in[0];
  end

  always @(negedge clk) begin
    if (edge_index + 1 < CYCLES) begin
      scan_in <= shifted_in[edge_index + 1];
    end
  end

  always @(sample) begin
    if (edge_index + 1 < CYCLES) begin
      shifted_out[edge_index + 1] = scan_out;
    end
  end

  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $error("%s", text);
    end
  endfunction

  // Expected lengths, given as +scan_lengths=N,N,... from the layout's report
  int expected[$];

  function automatic void read_expected();
    string text;
    int value;
    bit digits;
    if (!$value$plusargs("scan_lengths=%s", text)) begin
      $display("scan: no lengths from the layout, so only their sum is checked");
      return;
    end
    value = 0;
    digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = 10 * value + (text[i] - "0");
        digits = 1;
      end else if (digits) begin
        expected.push_back(value);
        value = 0;
        digits = 0;
      end
    end
    if (expected.size() != CHAINS) begin
      fail($sformatf("+scan_lengths gives %0d lengths for %0d chains", expected.size(), CHAINS));
    end
  endfunction

  // Measure
  initial begin
    int total;
    int longest;
    read_expected();
    wait (edge_index == CYCLES - 1);
    @(negedge clk);
    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      logic inverted;
      length = -1;
      for (int cycle = 0; cycle < CYCLES && length < 0; cycle++) begin
        if (!$isunknown(shifted_out[cycle][chain])) begin
          length = cycle;
        end
      end
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out stays unknown for %0d shifts", chain, CYCLES));
        continue;
      end
      inverted = INVERTING[chain];
      mismatches = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ inverted)) begin
          mismatches++;
        end
      end
      $display("scan: chain %0d length %0d %s, %0d of %0d bits wrong", chain, length,
               inverted ? "inverting" : "not inverting", mismatches, CYCLES - length);
      if (mismatches != 0) begin
        fail($sformatf("chain %0d: %0d bits out of %0d do not match the pattern shifted in %0d edges earlier",
                       chain, mismatches, CYCLES - length, length));
      end
      if (length > LIMIT) begin
        fail($sformatf("chain %0d: %0d flops, over %0d", chain, length, LIMIT));
      end
      if (expected.size() == CHAINS && expected[chain] != length) begin
        fail($sformatf("chain %0d: %0d flops, expected %0d", chain, length, expected[chain]));
      end
      total += length;
      longest = (length > longest) ? length : longest;
    end
    $display("scan: %0d chains, %0d flops on them, %0d scan flops in the netlist, longest %0d, %0d shifts at %0d ps",
             CHAINS, total, FLOPS, longest, CYCLES, PERIOD_PS);
    if (total != FLOPS) begin
      fail($sformatf("%0d flops on the chains, but the netlist has %0d scan flops", total, FLOPS));
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
