// Port release: the handshake ports of clk_core open one edge after the logic behind them leaves
// reset, from one synchronizer, so no port shows ready or valid while that logic is still held.
module rfc_port_release (
  input  logic clk,
  input  logic rst_in_n,     // the reset pin, which closes the ports at once
  input  logic test_mode,
  input  logic sync_n,       // second stage of the logic's synchronizer
  output logic port_rst_n
);

  // The pin clears the flop at once. Its D is the synchronizer's second stage, which the same pin
  // holds low until at least two edges after it rises, so the clear releases with D and Q both
  // low and needs no synchronizer of its own. The flop rises one edge after the logic's reset.
  logic port_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      port_q <= 1'b0;
    end else begin
      port_q <= sync_n;
    end
  end

  // TEST BYPASS
  // As in rfc_reset_sync, test mode gives the reset pin to the ports directly, through kit
  // cells so that no term of the pin remains with test mode low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (port_q),
    .Y  (port_rst_n)
  );

endmodule
