// Ranging fragment combiner: aligns CIR fragments, accumulates them and reports the first path.
`ifdef RFC_TWO_LANES
module rfc_lanes2 #(
  parameter int LANES = 2
`else
module rfc_top #(
  parameter int LANES = 4
`endif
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

  // LANE COUNT
  // The lanes are wired for four lanes, or for two with RFC_TWO_LANES defined, and elaboration
  // stops on any other value instead of building one count under the ID of another.
`ifdef RFC_TWO_LANES
  localparam int WIRED_LANES = 2;
`else
  localparam int WIRED_LANES = 4;
`endif

  if (LANES != WIRED_LANES) begin : g_lanes_unsupported
    $fatal(1, "LANES = %0d is not implemented: 4 is, and 2 with RFC_TWO_LANES defined", LANES);
  end

  // RESETS
  // One synchronizer releases the core reset. The logic leaves reset on its second edge, and the
  // handshake ports open one edge later from a flop that follows it, so the two never release in
  // the other order. The port flop drives only the port gating, away from the reset tree.
  logic rst_n;
  logic rst_core_sync_n;
  logic port_rst_n;
  logic rst_cfg_sync_n;

  rfc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .sync_n    (rst_core_sync_n)
  );

  rfc_port_release u_port_release (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .sync_n     (rst_core_sync_n),
    .port_rst_n (port_rst_n)
  );

  rfc_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (rst_cfg_sync_n),
    .sync_n    ()
  );

  // SCAN
  // The chains are stitched in the layout, which also connects scan_in and scan_out.
  assign scan_out = '0;

  // REGISTER PORT
  logic        req_level;
  logic        p_write;
  logic [5:0]  p_addr;
  logic [31:0] p_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        cfg_ack_port;

  rfc_cfg_port u_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_sync_n),
    .test_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack_port),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .p_write    (p_write),
    .p_addr     (p_addr),
    .p_wdata    (p_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  assign cfg_ack = cfg_ack_port & rst_cfg_sync_n;

  // REGISTERS
  logic [3:0]  reg_mask;
  logic [7:0]  reg_frag_count;
  logic [8:0]  reg_est_window;
  logic [31:0] reg_est_threshold;
  logic [4:0]  reg_out_shift;
  logic [8:0]  reg_noise_start;
  logic [3:0]  reg_noise_log2;
  logic [8:0]  reg_search_start;
  logic [8:0]  reg_search_end;
  logic [11:0] reg_fp_factor;
  logic        busy;
  logic        set_fit_limit;
  logic        set_order;
  logic        set_frame;
  logic        last_est_we;
  logic [15:0] last_residual;
  logic [9:0]  last_delta;
  logic [31:0] last_magnitude;
  logic        fp_valid_detect;
  logic        fp_accept;

  // The report register takes the detector's own valid, so the port copy of the reset drives only ports.
  assign fp_accept = fp_valid_detect & fp_ready;

  rfc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .req_level      (req_level),
    .p_write        (p_write),
    .p_addr         (p_addr),
    .p_wdata        (p_wdata),
    .ack_level      (ack_level),
    .rdata_hold     (rdata_hold),
    .mask           (reg_mask),
    .frag_count     (reg_frag_count),
    .est_window     (reg_est_window),
    .est_threshold  (reg_est_threshold),
    .out_shift      (reg_out_shift),
    .noise_start    (reg_noise_start),
    .noise_log2     (reg_noise_log2),
    .search_start   (reg_search_start),
    .search_end     (reg_search_end),
    .fp_factor      (reg_fp_factor),
    .busy           (busy),
    .set_fit_limit  (set_fit_limit),
    .set_order      (set_order),
    .set_frame      (set_frame),
    .last_est_we    (last_est_we),
    .last_residual  (last_residual),
    .last_delta     (last_delta),
    .last_magnitude (last_magnitude),
    .last_fp_we     (fp_accept),
    .last_fp_found  (fp_found),
    .last_fp_index  (fp_index),
    .last_fp_frac   (fp_frac)
  );

  // INGEST
  logic [3:0]   cfg_mask;
  logic [8:0]   cfg_est_window;
  logic [31:0]  cfg_est_threshold;
  logic [4:0]   cfg_out_shift;
  logic [8:0]   cfg_noise_start;
  logic [3:0]   cfg_noise_log2;
  logic [8:0]   cfg_search_start;
  logic [8:0]   cfg_search_end;
  logic [11:0]  cfg_fp_factor;
  logic         fb_write_req;
  logic         fb_write_upper;
  logic         fb_write_bank;
  logic [7:0]   fb_write_addr;
  logic [255:0] fb_write_data;
  logic         block_idle;
  logic         pass_started;
  logic         frag_done;
  logic [7:0]   frag_k;
  logic [15:0]  frag_phase;
  logic [15:0]  frag_drift;
  logic         frag_final;
  logic         session_open;

  rfc_ingest u_ingest (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .port_open         (port_rst_n),
    .cor_valid         (cor_valid),
    .cor_ready         (cor_ready),
    .cor_data          (cor_data),
    .cor_first         (cor_first),
    .cor_frag          (cor_frag),
    .cor_phase         (cor_phase),
    .cor_drift         (cor_drift),
    .reg_mask          (reg_mask),
    .reg_frag_count    (reg_frag_count),
    .reg_est_window    (reg_est_window),
    .reg_est_threshold (reg_est_threshold),
    .reg_out_shift     (reg_out_shift),
    .reg_noise_start   (reg_noise_start),
    .reg_noise_log2    (reg_noise_log2),
    .reg_search_start  (reg_search_start),
    .reg_search_end    (reg_search_end),
    .reg_fp_factor     (reg_fp_factor),
    .cfg_mask          (cfg_mask),
    .cfg_est_window    (cfg_est_window),
    .cfg_est_threshold (cfg_est_threshold),
    .cfg_out_shift     (cfg_out_shift),
    .cfg_noise_start   (cfg_noise_start),
    .cfg_noise_log2    (cfg_noise_log2),
    .cfg_search_start  (cfg_search_start),
    .cfg_search_end    (cfg_search_end),
    .cfg_fp_factor     (cfg_fp_factor),
    .write_req         (fb_write_req),
    .write_upper       (fb_write_upper),
    .write_bank        (fb_write_bank),
    .write_addr        (fb_write_addr),
    .write_data        (fb_write_data),
    .block_idle        (block_idle),
    .pass_started      (pass_started),
    .frag_done         (frag_done),
    .frag_k            (frag_k),
    .frag_phase        (frag_phase),
    .frag_drift        (frag_drift),
    .frag_final        (frag_final),
    .session_open      (session_open),
    .set_order         (set_order),
    .set_frame         (set_frame)
  );

  // SEQUENCER
  logic               est_start;
  logic [3:0]         est_scale_shift;
  logic               est_done;
  logic [15:0]        est_angle;
  logic [31:0]        est_magnitude;
  logic signed [9:0]  est_delta;
  logic               est_fit_limit;
  logic               stream_start;
  logic               stream_bank;
  logic               stream_estimate;
  logic signed [10:0] stream_first_tap;
  logic [9:0]         stream_count;
  logic               s_start;
  logic [31:0]        lane_coef;
  logic [1:0]         lane_quad;
  logic [15:0]        lane_dir;
  logic               acc_pass_start;
  logic               acc_first_frag;
  logic               wb_last;
  logic               fp_start;
  logic               out_start;
  logic               seq_pass_started;
  logic               seq_stream_start;
  logic               seq_stream_bank;
  logic               seq_stream_estimate;
  logic signed [10:0] seq_stream_first_tap;
  logic [9:0]         seq_stream_count;
  logic               seq_acc_pass_start;
  logic               seq_wb_last;
  logic               seq_fp_start;
  logic               seq_idle;
  logic               fp_pending;
  logic               out_pending;

  rfc_sequencer u_seq (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .cfg_est_window    (cfg_est_window),
    .cfg_est_threshold (cfg_est_threshold),
    .frag_done         (frag_done),
    .frag_k            (frag_k),
    .frag_phase        (frag_phase),
    .frag_drift        (frag_drift),
    .frag_final        (frag_final),
    .pass_started      (seq_pass_started),
    .est_start         (est_start),
    .est_scale_shift   (est_scale_shift),
    .est_done          (est_done),
    .est_angle         (est_angle),
    .est_magnitude     (est_magnitude),
    .est_delta         (est_delta),
    .est_fit_limit     (est_fit_limit),
    .stream_start      (seq_stream_start),
    .stream_bank       (seq_stream_bank),
    .stream_estimate   (seq_stream_estimate),
    .stream_first_tap  (seq_stream_first_tap),
    .stream_count      (seq_stream_count),
    .s_start           (s_start),
    .lane_coef         (lane_coef),
    .lane_quad         (lane_quad),
    .lane_dir          (lane_dir),
    .acc_pass_start    (seq_acc_pass_start),
    .acc_first_frag    (acc_first_frag),
    .wb_last           (seq_wb_last),
    .fp_start          (seq_fp_start),
    .out_start         (out_start),
    .idle              (seq_idle),
    .set_fit_limit     (set_fit_limit),
    .last_est_we       (last_est_we),
    .last_residual     (last_residual),
    .last_delta        (last_delta),
    .last_magnitude    (last_magnitude)
  );

  assign block_idle = seq_idle & ~fp_pending & ~out_pending;
  assign busy       = session_open | frag_done | ~block_idle;

  // FRAGMENT BUFFER
  logic         tap_valid;
  logic         tap_first;
  logic         x_valid;
  logic [127:0] tap_data;
  logic         stream_upper;

  rfc_frag_buffer #(
    .LANES (LANES)
  ) u_fb (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .mask             (cfg_mask),
    .write_req        (fb_write_req),
    .write_upper      (fb_write_upper),
    .write_bank       (fb_write_bank),
    .write_addr       (fb_write_addr),
    .write_data       (fb_write_data),
    .stream_start     (stream_start),
    .stream_bank      (stream_bank),
    .stream_estimate  (stream_estimate),
    .stream_upper     (stream_upper),
    .stream_first_tap (stream_first_tap),
    .stream_count     (stream_count),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .x_valid          (x_valid),
    .tap_data         (tap_data)
  );

  // DRIFT ESTIMATOR
  logic        s_valid;
  logic [31:0] s_i;
  logic [31:0] s_q;

`ifdef RFC_TWO_LANES
  // With two lanes the estimator works for 94 cycles of a 1,178-cycle fragment, so its clock
  // runs only from its start to its done.
  logic clk_estimate;
  logic estimate_run;
  logic estimate_active;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      estimate_run <= 1'b0;
    end else if (est_start) begin
      estimate_run <= 1'b1;
    end else if (est_done) begin
      estimate_run <= 1'b0;
    end
  end

  assign estimate_active = est_start | estimate_run;

  rfc_clock_gate u_cg_estimate (
    .clk     (clk_core),
    .en      (estimate_active | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_estimate)
  );
`endif

  rfc_drift_est u_est (
`ifdef RFC_TWO_LANES
    .clk         (clk_estimate),
`else
    .clk         (clk_core),
`endif
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .start       (est_start),
    .scale_shift (est_scale_shift),
    .x_valid     (x_valid),
    .x_tap       (tap_data[31:0]),
    .s_valid     (s_valid),
    .s_i         (s_i),
    .s_q         (s_q),
    .done        (est_done),
    .angle       (est_angle),
    .magnitude   (est_magnitude),
    .delta       (est_delta),
    .fit_limit   (est_fit_limit)
  );

  // LANES AND ACCUMULATORS
`ifdef RFC_TWO_LANES
  // Lane L serves antenna L in the lower pass and antenna L+2 in the upper pass.
  logic [1:0]   lane_valid;
  logic [17:0]  lane_i [2];
  logic [17:0]  lane_q [2];
  logic [1:0]   lane_enable;
  logic [3:0]   acc_wb_valid;
  logic [3:0]   acc_wb_last;
  logic [255:0] acc_wb_tap;
  logic         wb_valid;
  logic [255:0] wb_tap;
  logic         out_req;
  logic [7:0]   out_addr;
  logic         acc_rvalid;
  logic [511:0] acc_rdata;
  logic         upper_pass;
  logic         follow_req;
  logic [7:0]   follow_addr;
  logic         follow_valid;
  logic         follow_high;
  logic         acc_read_req;
  logic [7:0]   acc_read_addr;
  logic         lower_active;
  logic         upper_active;
  logic         follow_active;
  logic         out_active;

  // PASSES
  rfc_pass_control u_pass (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_en              (scan_en),
    .cfg_mask             (cfg_mask),
    .seq_stream_start     (seq_stream_start),
    .seq_stream_bank      (seq_stream_bank),
    .seq_stream_estimate  (seq_stream_estimate),
    .seq_stream_first_tap (seq_stream_first_tap),
    .seq_stream_count     (seq_stream_count),
    .seq_pass_start       (seq_acc_pass_start),
    .seq_fp_start         (seq_fp_start),
    .seq_wb_last          (seq_wb_last),
    .stream_start         (stream_start),
    .stream_bank          (stream_bank),
    .stream_estimate      (stream_estimate),
    .stream_upper         (stream_upper),
    .stream_first_tap     (stream_first_tap),
    .stream_count         (stream_count),
    .acc_pass_start       (acc_pass_start),
    .fp_start             (fp_start),
    .pass_started         (pass_started),
    .upper                (upper_pass),
    .lower_active         (lower_active),
    .upper_active         (upper_active),
    .acc_wb_last          (acc_wb_last),
    .lane_valid           (lane_valid),
    .follow_req           (follow_req),
    .follow_addr          (follow_addr),
    .follow_valid         (follow_valid),
    .follow_high          (follow_high),
    .follow_active        (follow_active)
  );

  // LANE AND ANTENNA CLOCKS
  // A pass takes less than half of the fragment period, so each lane and accumulator runs
  // only in the passes of its antennas, and the accumulators also while the output reads
  // them. ACC0 also runs for the estimator's running-sum stream, and ACC0 and ACC1 in a final
  // upper pass for the follower reads.
  logic [3:0] clk_antenna;
  logic [3:0] antenna_active;
  logic       clk_lane0;
  logic       clk_lane1;

  assign out_active        = out_start | out_pending;
  assign antenna_active[0] = lower_active | estimate_active | follow_active | out_active;
  assign antenna_active[1] = lower_active | follow_active | out_active;
  assign antenna_active[2] = upper_active | out_active;
  assign antenna_active[3] = upper_active | out_active;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    rfc_clock_gate u_cg_antenna (
      .clk     (clk_core),
      .en      ((cfg_mask[a] & antenna_active[a]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_antenna[a])
    );
  end

  rfc_clock_gate u_cg_lane0 (
    .clk     (clk_core),
    .en      ((cfg_mask[0] & lower_active) | (cfg_mask[2] & upper_active) | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_lane0)
  );

  rfc_clock_gate u_cg_lane1 (
    .clk     (clk_core),
    .en      ((cfg_mask[1] & lower_active) | (cfg_mask[3] & upper_active) | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_lane1)
  );

  // LANES
  assign lane_enable[0] = upper_pass ? cfg_mask[2] : cfg_mask[0];
  assign lane_enable[1] = upper_pass ? cfg_mask[3] : cfg_mask[1];

  rfc_lane u_lane0 (
    .clk       (clk_lane0),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (lane_enable[0]),
    .coef      (lane_coef),
    .rot_quad  (lane_quad),
    .rot_dir   (lane_dir),
    .in_valid  (tap_valid),
    .in_first  (tap_first),
    .in_tap    (tap_data[31:0]),
    .out_valid (lane_valid[0]),
    .out_i     (lane_i[0]),
    .out_q     (lane_q[0])
  );

  rfc_lane u_lane1 (
    .clk       (clk_lane1),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (lane_enable[1]),
    .coef      (lane_coef),
    .rot_quad  (lane_quad),
    .rot_dir   (lane_dir),
    .in_valid  (tap_valid),
    .in_first  (tap_first),
    .in_tap    (tap_data[63:32]),
    .out_valid (lane_valid[1]),
    .out_i     (lane_i[1]),
    .out_q     (lane_q[1])
  );

  // ACCUMULATORS
  // ACC0 and ACC1 are read by the pass control during a final upper pass, and by the output
  // afterwards, so their read port takes either request.
  assign acc_read_req  = out_req | follow_req;
  assign acc_read_addr = follow_req ? follow_addr : out_addr;

  rfc_accum #(
    .ESTIMATE (1'b1)
  ) u_acc0 (
    .clk         (clk_antenna[0]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[0]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[0] & ~upper_pass),
    .in_i        (lane_i[0]),
    .in_q        (lane_q[0]),
    .wb_valid    (acc_wb_valid[0]),
    .wb_last     (acc_wb_last[0]),
    .wb_i        (acc_wb_tap[31:0]),
    .wb_q        (acc_wb_tap[63:32]),
    .s_start     (s_start),
    .s_first_tap (cfg_est_window),
    .s_valid     (s_valid),
    .s_i         (s_i),
    .s_q         (s_q),
    .out_req     (acc_read_req),
    .out_addr    (acc_read_addr),
    .out_rvalid  (acc_rvalid),
    .out_rdata   (acc_rdata[127:0])
  );

  rfc_accum u_acc1 (
    .clk         (clk_antenna[1]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[1]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[1] & ~upper_pass),
    .in_i        (lane_i[1]),
    .in_q        (lane_q[1]),
    .wb_valid    (acc_wb_valid[1]),
    .wb_last     (acc_wb_last[1]),
    .wb_i        (acc_wb_tap[95:64]),
    .wb_q        (acc_wb_tap[127:96]),
    .s_start     (1'b0),
    .s_first_tap (9'd0),
    .s_valid     (),
    .s_i         (),
    .s_q         (),
    .out_req     (acc_read_req),
    .out_addr    (acc_read_addr),
    .out_rvalid  (),
    .out_rdata   (acc_rdata[255:128])
  );

  rfc_accum u_acc2 (
    .clk         (clk_antenna[2]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[2]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[0] & upper_pass),
    .in_i        (lane_i[0]),
    .in_q        (lane_q[0]),
    .wb_valid    (acc_wb_valid[2]),
    .wb_last     (acc_wb_last[2]),
    .wb_i        (acc_wb_tap[159:128]),
    .wb_q        (acc_wb_tap[191:160]),
    .s_start     (1'b0),
    .s_first_tap (9'd0),
    .s_valid     (),
    .s_i         (),
    .s_q         (),
    .out_req     (out_req),
    .out_addr    (out_addr),
    .out_rvalid  (),
    .out_rdata   (acc_rdata[383:256])
  );

  rfc_accum u_acc3 (
    .clk         (clk_antenna[3]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[3]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[1] & upper_pass),
    .in_i        (lane_i[1]),
    .in_q        (lane_q[1]),
    .wb_valid    (acc_wb_valid[3]),
    .wb_last     (acc_wb_last[3]),
    .wb_i        (acc_wb_tap[223:192]),
    .wb_q        (acc_wb_tap[255:224]),
    .s_start     (1'b0),
    .s_first_tap (9'd0),
    .s_valid     (),
    .s_i         (),
    .s_q         (),
    .out_req     (out_req),
    .out_addr    (out_addr),
    .out_rvalid  (),
    .out_rdata   (acc_rdata[511:384])
  );

  // WRITE-BACK STREAM
  // In a final upper pass antennas 0 and 1 come from the follower reads, the low tap of the
  // pair first.
  assign wb_valid = acc_wb_valid[0] | follow_valid;

  assign wb_tap[63:0]    = follow_valid ? (follow_high ? acc_rdata[127:64] : acc_rdata[63:0]) : acc_wb_tap[63:0];
  assign wb_tap[127:64]  = follow_valid ? (follow_high ? acc_rdata[255:192] : acc_rdata[191:128]) : acc_wb_tap[127:64];
  assign wb_tap[255:128] = acc_wb_tap[255:128];
`else
  logic [3:0]   lane_valid;
  logic [17:0]  lane_i [4];
  logic [17:0]  lane_q [4];
  logic         wb_valid;
  logic [255:0] wb_tap;
  logic         out_req;
  logic [7:0]   out_addr;
  logic         acc_rvalid;
  logic [511:0] acc_rdata;

  // ANTENNA CLOCKS
  // The lane and accumulator of antennas 1 to 3 run on a clock gated by the session mask while
  // the block is busy, so that the whole branch stops for a masked antenna and while idle.
  // Antenna 0 is never masked.
  logic [3:0] clk_antenna;

  assign clk_antenna[0] = clk_core;

  for (genvar a = 1; a < 4; a++) begin : g_antenna
    rfc_clock_gate u_cg_antenna (
      .clk     (clk_core),
      .en      ((cfg_mask[a] & busy) | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_antenna[a])
    );
  end

  rfc_lane u_lane0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (cfg_mask[0]),
    .coef      (lane_coef),
    .rot_quad  (lane_quad),
    .rot_dir   (lane_dir),
    .in_valid  (tap_valid),
    .in_first  (tap_first),
    .in_tap    (tap_data[31:0]),
    .out_valid (lane_valid[0]),
    .out_i     (lane_i[0]),
    .out_q     (lane_q[0])
  );

  rfc_lane u_lane1 (
    .clk       (clk_antenna[1]),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (cfg_mask[1]),
    .coef      (lane_coef),
    .rot_quad  (lane_quad),
    .rot_dir   (lane_dir),
    .in_valid  (tap_valid),
    .in_first  (tap_first),
    .in_tap    (tap_data[63:32]),
    .out_valid (lane_valid[1]),
    .out_i     (lane_i[1]),
    .out_q     (lane_q[1])
  );

  rfc_lane u_lane2 (
    .clk       (clk_antenna[2]),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (cfg_mask[2]),
    .coef      (lane_coef),
    .rot_quad  (lane_quad),
    .rot_dir   (lane_dir),
    .in_valid  (tap_valid),
    .in_first  (tap_first),
    .in_tap    (tap_data[95:64]),
    .out_valid (lane_valid[2]),
    .out_i     (lane_i[2]),
    .out_q     (lane_q[2])
  );

  rfc_lane u_lane3 (
    .clk       (clk_antenna[3]),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (cfg_mask[3]),
    .coef      (lane_coef),
    .rot_quad  (lane_quad),
    .rot_dir   (lane_dir),
    .in_valid  (tap_valid),
    .in_first  (tap_first),
    .in_tap    (tap_data[127:96]),
    .out_valid (lane_valid[3]),
    .out_i     (lane_i[3]),
    .out_q     (lane_q[3])
  );

  rfc_accum #(
    .ESTIMATE (1'b1)
  ) u_acc0 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[0]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[0]),
    .in_i        (lane_i[0]),
    .in_q        (lane_q[0]),
    .wb_valid    (wb_valid),
    .wb_last     (wb_last),
    .wb_i        (wb_tap[31:0]),
    .wb_q        (wb_tap[63:32]),
    .s_start     (s_start),
    .s_first_tap (cfg_est_window),
    .s_valid     (s_valid),
    .s_i         (s_i),
    .s_q         (s_q),
    .out_req     (out_req),
    .out_addr    (out_addr),
    .out_rvalid  (acc_rvalid),
    .out_rdata   (acc_rdata[127:0])
  );

  rfc_accum u_acc1 (
    .clk         (clk_antenna[1]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[1]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[1]),
    .in_i        (lane_i[1]),
    .in_q        (lane_q[1]),
    .wb_valid    (),
    .wb_last     (),
    .wb_i        (wb_tap[95:64]),
    .wb_q        (wb_tap[127:96]),
    .s_start     (1'b0),
    .s_first_tap (9'd0),
    .s_valid     (),
    .s_i         (),
    .s_q         (),
    .out_req     (out_req),
    .out_addr    (out_addr),
    .out_rvalid  (),
    .out_rdata   (acc_rdata[255:128])
  );

  rfc_accum u_acc2 (
    .clk         (clk_antenna[2]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[2]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[2]),
    .in_i        (lane_i[2]),
    .in_q        (lane_q[2]),
    .wb_valid    (),
    .wb_last     (),
    .wb_i        (wb_tap[159:128]),
    .wb_q        (wb_tap[191:160]),
    .s_start     (1'b0),
    .s_first_tap (9'd0),
    .s_valid     (),
    .s_i         (),
    .s_q         (),
    .out_req     (out_req),
    .out_addr    (out_addr),
    .out_rvalid  (),
    .out_rdata   (acc_rdata[383:256])
  );

  rfc_accum u_acc3 (
    .clk         (clk_antenna[3]),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .enable      (cfg_mask[3]),
    .pass_start  (acc_pass_start),
    .first_frag  (acc_first_frag),
    .in_valid    (lane_valid[3]),
    .in_i        (lane_i[3]),
    .in_q        (lane_q[3]),
    .wb_valid    (),
    .wb_last     (),
    .wb_i        (wb_tap[223:192]),
    .wb_q        (wb_tap[255:224]),
    .s_start     (1'b0),
    .s_first_tap (9'd0),
    .s_valid     (),
    .s_i         (),
    .s_q         (),
    .out_req     (out_req),
    .out_addr    (out_addr),
    .out_rvalid  (),
    .out_rdata   (acc_rdata[511:384])
  );

  // PASSES
  assign stream_start     = seq_stream_start;
  assign stream_bank      = seq_stream_bank;
  assign stream_estimate  = seq_stream_estimate;
  assign stream_upper     = 1'b0;
  assign stream_first_tap = seq_stream_first_tap;
  assign stream_count     = seq_stream_count;
  assign acc_pass_start   = seq_acc_pass_start;
  assign fp_start         = seq_fp_start;
  assign pass_started     = seq_pass_started;
  assign seq_wb_last      = wb_last;
`endif

  // FIRST-PATH DETECTOR
  rfc_fp_detect u_fp (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .cfg_mask         (cfg_mask),
    .cfg_shift        (cfg_out_shift),
    .cfg_noise_start  (cfg_noise_start),
    .cfg_noise_log2   (cfg_noise_log2),
    .cfg_search_start (cfg_search_start),
    .cfg_search_end   (cfg_search_end),
    .cfg_factor       (cfg_fp_factor),
    .start            (fp_start),
    .wb_valid         (wb_valid),
    .wb_tap           (wb_tap),
    .fp_valid         (fp_valid_detect),
    .fp_found         (fp_found),
    .fp_index         (fp_index),
    .fp_frac          (fp_frac),
    .fp_ready         (fp_ready),
    .pending          (fp_pending)
  );

  assign fp_valid = fp_valid_detect & port_rst_n;

  // OUTPUT
  logic cir_valid_out;

  rfc_output u_out (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_en    (scan_en),
    .cfg_mask   (cfg_mask),
    .cfg_shift  (cfg_out_shift),
    .start      (out_start),
    .acc_req    (out_req),
    .acc_addr   (out_addr),
    .acc_rvalid (acc_rvalid),
    .acc_rdata  (acc_rdata),
    .cir_valid  (cir_valid_out),
    .cir_ready  (cir_ready),
    .cir_data   (cir_data),
    .cir_last   (cir_last),
    .pending    (out_pending)
  );

  assign cir_valid = cir_valid_out & port_rst_n;

endmodule
