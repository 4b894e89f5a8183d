// North register port in clk_cfg: hands each host access to the core as a held request.
module rfc_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // HOST SIDE
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE SIDE
  output logic        req_level,
  output logic        p_write,
  output logic [5:0]  p_addr,
  output logic [31:0] p_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic       ack_sync;
  logic [1:0] settle;

  rfc_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // The synchronizer reads zero for two edges after reset. Until it shows the core's real
  // acknowledge, no request is issued, so a stale acknowledge cannot complete a new access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // HANDSHAKE
  logic issue;
  logic done;

  assign issue = settle[1] & cfg_req & ~req_level & ~cfg_ack & ~ack_sync;
  assign done  = req_level & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      if (issue) begin
        req_level <= 1'b1;
      end else if (done) begin
        req_level <= 1'b0;
      end

      if (done) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // PAYLOAD
  // No reset in the enable or the data: the payload must stay put through a clk_cfg reset
  // until the core has finished an access that it has already seen.
  logic gclk_payload;

  rfc_clock_gate u_cg_payload (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (gclk_payload)
  );

  always_ff @(posedge gclk_payload) begin
    p_write <= cfg_write;
    p_addr  <= cfg_addr;
    p_wdata <= cfg_wdata;
  end

  // READ DATA
  // Taken only while the synchronized acknowledge is high, when the core holds it still.
  logic gclk_rdata;

  rfc_clock_gate u_cg_rdata (
    .clk     (clk),
    .en      ((done & ~p_write) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= rdata_hold;
    end
  end

endmodule
