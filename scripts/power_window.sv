// Top-level testbench wrapped with the traffic window of its session and a stop at a given time.
module rfc_power_window;

  rfc_tb bench ();

  realtime traffic_start_ns = -1.0;  // first tap of the last fragment 0 taken
  realtime traffic_end_ns = -1.0;    // last CIR beat taken
  realtime stop_ns;

  always @(posedge bench.clk_core) begin
    if (bench.rst_core_n && bench.cor_valid && bench.cor_ready && bench.cor_first && bench.cor_frag == 8'd0) begin
      traffic_start_ns = $realtime;
    end
    if (bench.rst_core_n && bench.cir_valid && bench.cir_ready) begin
      traffic_end_ns = $realtime;
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW CLOSED at %0.1f ns", $realtime);
      $finish;
    end
  end

  final begin
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
  end

endmodule
