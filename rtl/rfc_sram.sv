// Single-port 256x128 SRAM with its address, write-data and read-data channel registers.
module rfc_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         req,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic         rvalid,
  output logic [127:0] rdata
);

  // CHANNEL INPUT REGISTERS
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [63:0]  wdata_lo_q;
  logic [63:0]  wdata_hi_q;
  logic [63:0]  rdata_lo_q;
  logic [63:0]  rdata_hi_q;
  logic         read_q;
  logic         read_qq;
  logic         rvalid_q;
  logic [127:0] rd_out;

  logic gclk_addr;
  logic gclk_wdata_lo;
  logic gclk_wdata_hi;
  logic gclk_rdata_lo;
  logic gclk_rdata_hi;

  rfc_clock_gate u_cg_addr (
    .clk     (clk),
    .en      (req | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_addr)
  );

  rfc_clock_gate u_cg_wdata_lo (
    .clk     (clk),
    .en      ((req & write) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_wdata_lo)
  );

  rfc_clock_gate u_cg_wdata_hi (
    .clk     (clk),
    .en      ((req & write) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_wdata_hi)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q    <= 1'b0;
      read_q   <= 1'b0;
      read_qq  <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      ce_q     <= req;
      read_q   <= req & ~write;
      read_qq  <= read_q;
      rvalid_q <= read_qq;
    end
  end

  always_ff @(posedge gclk_addr) begin
    we_q   <= write & rst_n;
    addr_q <= addr;
  end

  always_ff @(posedge gclk_wdata_lo) begin
    wdata_lo_q <= wdata[63:0];
  end

  always_ff @(posedge gclk_wdata_hi) begin
    wdata_hi_q <= wdata[127:64];
  end

  // MACRO
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   ({wdata_hi_q, wdata_lo_q}),
    .rd_out  (rd_out)
  );

  // CHANNEL OUTPUT REGISTER
  rfc_clock_gate u_cg_rdata_lo (
    .clk     (clk),
    .en      (read_qq | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_rdata_lo)
  );

  rfc_clock_gate u_cg_rdata_hi (
    .clk     (clk),
    .en      (read_qq | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_rdata_hi)
  );

  always_ff @(posedge gclk_rdata_lo) begin
    rdata_lo_q <= rd_out[63:0];
  end

  always_ff @(posedge gclk_rdata_hi) begin
    rdata_hi_q <= rd_out[127:64];
  end

  assign rdata  = {rdata_hi_q, rdata_lo_q};
  assign rvalid = rvalid_q;

endmodule
