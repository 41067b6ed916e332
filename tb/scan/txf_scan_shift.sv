module txf_scan_shift #(
  parameter int CHAINS = 2,
  parameter int EXTRA = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int measured_length [CHAINS];
  logic measured_parity [CHAINS];
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];
  int longest;
  int fill;
  int total;
  int failures;

  // chain table from the netlist trace: index, flop count, inversion parity
  task automatic read_table();
    string path;
    int file;
    int index;
    int length;
    int parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan shift FAIL: no +chains=<table>");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift FAIL: cannot open %s", path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", index, length, parity) != 3 || index != k) begin
        $display("scan shift FAIL: %s has no row for chain %0d", path, k);
        $finish;
      end
      expected_length[k] = length;
      expected_parity[k] = parity;
    end
    $fclose(file);
  endtask

  initial begin
    int seed;

    scan_in = '0;
    read_table();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = expected_length[k] > longest ? expected_length[k] : longest;
    end

    // random bits that also flush the unknown state, then a single one followed by zeros
    fill = longest + EXTRA;
    total = 2 * fill + 1;
    stimulus = new[total];
    observed = new[total];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int t = 0; t < total; t++) begin
      stimulus[t] = '0;
      if (t < fill) begin
        stimulus[t] = CHAINS'({$urandom, $urandom});
      end else if (t == fill) begin
        stimulus[t] = '1;
      end
    end

    // sample before driving, both on the falling edge, well away from the capturing edge
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = stimulus[t];
    end

    // Icarus takes no bit select on an element of a dynamic array, so each word is copied first
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      logic [CHAINS-1:0] out_word;
      logic [CHAINS-1:0] in_word;
      int mismatches;
      int compared;

      // the zeros behind the one give the parity, and the one is the last sample that differs
      out_word = observed[total - 1];
      measured_parity[k] = out_word[k];
      measured_length[k] = -1;
      for (int t = fill; t < total; t++) begin
        out_word = observed[t];
        if (out_word[k] !== measured_parity[k]) begin
          measured_length[k] = t - fill;
        end
      end

      mismatches = 0;
      compared = 0;
      if (measured_length[k] > 0 && measured_length[k] <= fill) begin
        compared = total - fill;
        for (int t = fill; t < total; t++) begin
          out_word = observed[t];
          in_word = stimulus[t - measured_length[k]];
          if (out_word[k] !== (in_word[k] ^ measured_parity[k])) begin
            mismatches++;
          end
        end
      end

      if ($isunknown(measured_parity[k]) || measured_length[k] != expected_length[k]
          || measured_parity[k] !== 1'(expected_parity[k]) || mismatches != 0) begin
        failures++;
        $display("chain %0d FAIL: length %0d (netlist %0d), inversion %b (netlist %0d), %0d of %0d bits wrong",
                 k, measured_length[k], expected_length[k], measured_parity[k], expected_parity[k],
                 mismatches, compared);
      end else begin
        $display("chain %0d pass: length %0d, inversion %b, %0d bits compared", k, measured_length[k],
                 measured_parity[k], compared);
      end
    end

    if (failures == 0) begin
      $display("scan shift PASS: %0d chains, %0d shift cycles", CHAINS, total);
    end else begin
      $display("scan shift FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
