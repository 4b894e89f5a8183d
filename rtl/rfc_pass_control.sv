// Two-lane pass control: runs the upper pass after the lower one and keeps the detector's four-antenna stream.
module rfc_pass_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [3:0]         cfg_mask,

  // SEQUENCER SIDE
  input  logic               seq_stream_start,
  input  logic               seq_stream_bank,
  input  logic               seq_stream_estimate,
  input  logic signed [10:0] seq_stream_first_tap,
  input  logic [9:0]         seq_stream_count,
  input  logic               seq_pass_start,
  input  logic               seq_fp_start,
  output logic               seq_wb_last,

  // DATAPATH SIDE
  output logic               stream_start,
  output logic               stream_bank,
  output logic               stream_estimate,
  output logic               stream_upper,
  output logic signed [10:0] stream_first_tap,
  output logic [9:0]         stream_count,
  output logic               acc_pass_start,
  output logic               fp_start,
  output logic               pass_started,      // to ingest: the fragment's last pass has started
  output logic               upper,             // the upper pass is running
  output logic               lower_active,      // lower pass, from its start to its wb_last
  output logic               upper_active,      // upper pass, from its start to its wb_last
  input  logic [3:0]         acc_wb_last,
  input  logic [1:0]         lane_valid,

  // DETECTOR STREAM
  output logic               follow_req,        // read ACC0 and ACC1 through their output ports
  output logic [7:0]         follow_addr,
  output logic               follow_valid,
  output logic               follow_high,
  output logic               follow_active      // the final upper pass, when ACC0 and ACC1 are read
);

  // PASS STATE
  logic               upper_used;
  logic               lower_launch;
  logic               wb_last;
  logic               relaunch;
  logic               held_bank;
  logic signed [10:0] held_first_tap;
  logic               held_final;

  assign upper_used   = cfg_mask[2] | cfg_mask[3];
  assign lower_launch = seq_stream_start & ~seq_stream_estimate;
  assign wb_last      = |acc_wb_last;

  logic gclk_held;

  rfc_clock_gate u_cg_held (
    .clk     (clk),
    .en      (lower_launch | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_held)
  );

  always_ff @(posedge gclk_held) begin
    held_bank      <= seq_stream_bank;
    held_first_tap <= seq_stream_first_tap;
  end

  logic lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower      <= 1'b0;
      upper      <= 1'b0;
      relaunch   <= 1'b0;
      held_final <= 1'b0;
    end else begin
      if (lower_launch) begin
        lower <= 1'b1;
      end else if (wb_last & ~upper) begin
        lower <= 1'b0;
      end
      relaunch <= wb_last & ~upper & upper_used;
      if (lower_launch) begin
        held_final <= seq_fp_start;
      end
      if (relaunch) begin
        upper <= 1'b1;
      end else if (wb_last) begin
        upper <= 1'b0;
      end
    end
  end

  // Each pass's accumulators and lanes run from the pass start to the edge after its wb_last,
  // which clears their last valid flops.
  assign lower_active = lower_launch | lower;
  assign upper_active = relaunch | upper;

  // The sequencer sees one pass per fragment, ending with the last pass's write-back.
  assign seq_wb_last = wb_last & (upper | ~upper_used);

  assign stream_start     = seq_stream_start | relaunch;
  assign stream_bank      = relaunch ? held_bank : seq_stream_bank;
  assign stream_estimate  = seq_stream_estimate & ~relaunch;
  assign stream_upper     = relaunch;
  assign stream_first_tap = relaunch ? held_first_tap : seq_stream_first_tap;
  assign stream_count     = relaunch ? 10'd515 : seq_stream_count;
  assign acc_pass_start   = seq_pass_start | relaunch;
  assign fp_start         = upper_used ? (relaunch & held_final) : seq_fp_start;
  assign pass_started     = upper_used ? relaunch : seq_pass_start;

  // FOLLOWER READS
  // In the final upper pass ACC0 and ACC1 are read at each pair that ACC2 and ACC3 complete.
  // The word is in the SRAM channel register three cycles after the odd tap, in step with the
  // low tap of the pair on the write-back stream, and holds through the high tap.
  logic       follow_tap;
  logic [8:0] follow_count;
  logic [2:0] follow_delay;

  assign follow_active = upper & held_final;
  assign follow_tap    = follow_active & (|lane_valid);
  assign follow_req    = follow_tap & follow_count[0];
  assign follow_addr   = follow_count[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_count <= '0;
      follow_delay <= '0;
      follow_high  <= 1'b0;
    end else begin
      if (relaunch) begin
        follow_count <= '0;
      end else if (follow_tap) begin
        follow_count <= follow_count + 9'd1;
      end
      follow_delay <= {follow_delay[1:0], follow_req};
      follow_high  <= follow_delay[2];
    end
  end

  assign follow_valid = follow_delay[2] | follow_high;

endmodule
