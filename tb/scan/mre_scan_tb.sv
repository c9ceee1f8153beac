// Scan shift testbench that flushes a random pattern through every chain of one level's netlist.
`timescale 1ns / 1ps

module mre_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 16384;
  localparam int PATTERN = 256;
  localparam realtime HALF_PERIOD = 5.0;  // 100 MHz shift clock

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int length [CHAINS];
  int cycles;
  int longest;
  int failures;

  // Every input other than the clocks, resets and scan ports is left open. With scan_en at 1 the
  // scan flops take only SI, so open data inputs cannot reach a chain.
`ifdef SCAN_RING
  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAIN LIST
  task automatic read_chains();
    string file_name;
    int file;
    int index;
    int count;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN FAIL no +chains file given");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %d\n", index, count) == 2) begin
      if (index < 0 || index >= CHAINS) begin
        $display("SCAN FAIL chain %0d in %s is outside 0 to %0d", index, file_name, CHAINS - 1);
        failures++;
      end else begin
        length[index] = count;
      end
    end
    $fclose(file);
  endtask

  // Returns twice the delay under which the seen stream repeats the sent one, plus 1 where it
  // comes out inverted, or -1.
  function automatic int find_delay(int chain);
    int delay;
    int flip;
    int k;
    bit match;
    for (delay = 1; delay + PATTERN <= cycles; delay++) begin
      for (flip = 0; flip < 2; flip++) begin
        match = 1'b1;
        for (k = 0; k < PATTERN; k++) begin
          if (seen[k + delay - 1][chain] !== (sent[k][chain] ^ flip[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          return 2 * delay + flip;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    read_chains();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) begin
        $display("SCAN FAIL chain %0d has no length in the chain list", i);
        failures++;
      end else if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + PATTERN + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    for (int c = 0; c < cycles; c++) begin
      sent[c] = c < PATTERN ? CHAINS'($urandom) : '0;
      scan_in = sent[c];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      seen[c] = scan_out;
    end

    // CHECK
    // A bit sent before edge k leaves the last of L flops after edge k + L - 1, inverted once per flop.
    for (int i = 0; i < CHAINS; i++) begin
      int errors;
      bit inverted;
      bit expected_inversion;
      int delay;
      if (length[i] < 1) begin
        continue;
      end
      expected_inversion = length[i][0];
      errors = 0;
      for (int k = 0; k < PATTERN; k++) begin
        if (seen[k + length[i] - 1][i] !== (sent[k][i] ^ expected_inversion)) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("SCAN PASS chain %0d: %0d flops, %0d bits shifted, %s", i, length[i], PATTERN,
                 expected_inversion ? "inverted" : "not inverted");
      end else begin
        failures++;
        delay = find_delay(i);
        inverted = delay[0];
        delay = delay >>> 1;
        if (delay < 0) begin
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, and the output repeats the input at no delay",
                   i, errors, PATTERN);
        end else begin
          $display("SCAN FAIL chain %0d: listed as %0d flops %s, shifts as %0d flops %s",
                   i, length[i], expected_inversion ? "inverted" : "not inverted",
                   delay, inverted ? "inverted" : "not inverted");
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS all %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
