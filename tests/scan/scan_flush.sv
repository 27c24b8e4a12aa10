module scan_flush #(
  parameter int CHAINS = 4,
  parameter int MAX_SHIFTS = 4096
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  // Each SDFH stage gives QN, so a bit leaves a chain of N flops after N shifts, inverted when N is odd.
  localparam int WINDOW = 96;               // shifts compared beyond the longest chain

  int length [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  logic history [CHAINS][MAX_SHIFTS];
  logic [15:0] lfsr [CHAINS];
  int longest;
  int failed;

  function automatic logic [15:0] next_lfsr(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    done = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan flush: no length for chain %0d (+chain_%0d=N)", chain, chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_known[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    if (longest + WINDOW >= MAX_SHIFTS) begin
      $error("scan flush: chains of %0d flops need MAX_SHIFTS above %0d", longest, longest + WINDOW);
      $finish;
    end

    // SHIFT
    // Bit k enters at rising edge k + 1; after rising edge k the last stage of a chain of N holds bit k - N.
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
    for (int shift = 1; shift <= longest + WINDOW; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][shift - length[chain]] ^ length[chain][0])) begin
            if (wrong[chain] < 3) begin
              $display("scan flush: chain %0d after %0d shifts gives %b, expected %b", chain, shift,
                       scan_out[chain], history[chain][shift - length[chain]] ^ length[chain][0]);
            end
            wrong[chain]++;
          end
        end
        lfsr[chain] = next_lfsr(lfsr[chain]);
        history[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // VERDICT
    // The flops start unknown, so the first known output also measures the chain's length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain] || wrong[chain] != 0) begin
        failed++;
        $error("scan flush: chain %0d of %0d flops: first known output after %0d shifts, %0d of %0d bits wrong",
               chain, length[chain], first_known[chain], wrong[chain], compared[chain]);
      end else begin
        $display("scan flush: chain %0d of %0d flops: %0d bits out as shifted in, %s", chain, length[chain],
                 compared[chain], length[chain][0] ? "inverted" : "true");
      end
    end
    $display("scan-flush: %0d passed, %0d failed", CHAINS - failed, failed);
    done = 1'b1;
    $finish;
  end

endmodule
