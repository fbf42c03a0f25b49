`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional ports unconnected
  villena_tmu dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks in phase, rising at a quarter period after the bench acts
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // A pseudo-random sequence rather than a walking one, so that a chain one flop short or long fails on about half
  // of its bits.
  function automatic bit pattern(int chain, int index);
    bit [31:0] value = index * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[0];
  endfunction

  int latency [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int longest = 0;
  string chains_path;

  initial begin
    int file, count, errors;
    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "scan-shift: no +chains= table");
    file = $fopen(chains_path, "r");
    if (file == 0) $fatal(1, "scan-shift: cannot open %s", chains_path);
    for (int line = 0; line < CHAINS; line++) begin
      int number, flops, periods, inversion;
      if ($fscanf(file, "%d %d %d %d", number, flops, periods, inversion) != 4 || number != line)
        $fatal(1, "scan-shift: %s has no line for chain %0d", chains_path, line);
      length[line] = flops;
      latency[line] = periods;
      inverted[line] = inversion[0];
      if (periods > longest) longest = periods;
    end
    $fclose(file);

    // reset with the chains selected; in test mode the reset synchronizers pass the port straight through
    #(PERIOD / 4);
    repeat (4) #PERIOD;
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (2) #PERIOD;

    // every chain takes a sequence longer than the longest chain, and each bit is compared one latency later
    count = longest + CHAINS;
    for (int cycle = 0; cycle < count + longest; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        int bit_index;
        bit_index = cycle - latency[index];
        if (bit_index >= 0 && bit_index < count) begin
          checked[index]++;
          if (scan_out[index] !== (pattern(index, bit_index) ^ inverted[index])) begin
            if (mismatches[index] < 4)
              $display("scan-shift: chain %0d bit %0d: scan_out %b, expected %b", index, bit_index, scan_out[index],
                       pattern(index, bit_index) ^ inverted[index]);
            mismatches[index]++;
          end
        end
        scan_in[index] = cycle < count ? pattern(index, cycle) : 1'b0;
      end
      #PERIOD;
    end

    errors = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan-shift: chain %0d, %0d flops, latency %0d, %0s: %0d bits, %0d mismatches", index, length[index],
               latency[index], inverted[index] ? "inverting" : "not inverting", checked[index], mismatches[index]);
      if (mismatches[index] || checked[index] != count) errors++;
    end
    if (errors) begin
      $display("FAIL scan-shift: %0d of %0d chains mismatch", errors, CHAINS);
      $fatal(1);
    end
    $display("PASS scan-shift: %0d chains, %0d bits each", CHAINS, count);
    $finish;
  end

endmodule
