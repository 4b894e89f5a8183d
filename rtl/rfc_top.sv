// Ranging fragment combiner: aligns CIR fragments, accumulates them and reports the first path.
module rfc_top #(
  parameter int LANES = 4
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // WEST: CORRELATOR BUS
  input  logic         cor_valid,
  output logic         cor_ready,
  input  logic [127:0] cor_data,
  input  logic         cor_first,
  input  logic [7:0]   cor_frag,
  input  logic [15:0]  cor_phase,
  input  logic [15:0]  cor_drift,

  // EAST: COMBINED CIR AND FIRST-PATH REPORT
  output logic         cir_valid,
  input  logic         cir_ready,
  output logic [127:0] cir_data,
  output logic         cir_last,
  output logic         fp_valid,
  input  logic         fp_ready,
  output logic         fp_found,
  output logic [8:0]   fp_index,
  output logic [7:0]   fp_frac,

  // NORTH: REGISTER PORT
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  assign scan_out = '0;

endmodule
