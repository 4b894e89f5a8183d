// Top-level testbench wrapped with a check that no control output is unknown after its reset.
module rfc_xprop_monitor;

  rfc_tb bench ();

  int core_edges = 0;  // clk_core edges since rst_core_n first rose
  int cfg_edges = 0;   // clk_cfg edges since rst_cfg_n first rose
  int checks = 0;
  int unknowns = 0;

  // Outputs are sampled on the falling edge, half a cycle clear of the bench's own drives.
  always @(negedge bench.clk_core) begin
    if (bench.rst_core_n === 1'b1 || core_edges > 0) begin
      core_edges++;
    end
    if (core_edges > 2) begin
      checks++;
      if ($isunknown({bench.cor_ready, bench.cir_valid, bench.cir_last, bench.fp_valid, bench.fp_found})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("unknown core control output at %0.3f ns: cor_ready %b cir_valid %b cir_last %b fp_valid %b fp_found %b",
                 $realtime, bench.cor_ready, bench.cir_valid, bench.cir_last, bench.fp_valid, bench.fp_found);
        end
      end
    end
  end

  always @(negedge bench.clk_cfg) begin
    if (bench.rst_cfg_n === 1'b1 || cfg_edges > 0) begin
      cfg_edges++;
    end
    if (cfg_edges > 2) begin
      checks++;
      if ($isunknown(bench.cfg_ack)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("unknown cfg_ack at %0.3f ns", $realtime);
        end
      end
    end
  end

  final begin
    $display("XPROP: %0d samples of the control outputs, %0d unknown", checks, unknowns);
  end

endmodule
