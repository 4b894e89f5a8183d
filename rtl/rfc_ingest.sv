// Correlator ingest: pacing, fragment order, session snapshot and tap pairing into the fragment buffer.
module rfc_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,     // low until one edge after rst_n releases
  input  logic         test_en,

  // CORRELATOR BUS
  input  logic         cor_valid,
  output logic         cor_ready,
  input  logic [127:0] cor_data,
  input  logic         cor_first,
  input  logic [7:0]   cor_frag,
  input  logic [15:0]  cor_phase,
  input  logic [15:0]  cor_drift,

  // CONFIGURATION REGISTERS
  input  logic [3:0]   reg_mask,
  input  logic [7:0]   reg_frag_count,
  input  logic [8:0]   reg_est_window,
  input  logic [31:0]  reg_est_threshold,
  input  logic [4:0]   reg_out_shift,
  input  logic [8:0]   reg_noise_start,
  input  logic [3:0]   reg_noise_log2,
  input  logic [8:0]   reg_search_start,
  input  logic [8:0]   reg_search_end,
  input  logic [11:0]  reg_fp_factor,

  // SESSION COPY
  output logic [3:0]   cfg_mask,
  output logic [8:0]   cfg_est_window,
  output logic [31:0]  cfg_est_threshold,
  output logic [4:0]   cfg_out_shift,
  output logic [8:0]   cfg_noise_start,
  output logic [3:0]   cfg_noise_log2,
  output logic [8:0]   cfg_search_start,
  output logic [8:0]   cfg_search_end,
  output logic [11:0]  cfg_fp_factor,

  // FRAGMENT BUFFER WRITES
  output logic         write_req,
  output logic         write_upper,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,

  // SEQUENCER
  input  logic         block_idle,
  input  logic         pass_started,
  output logic         frag_done,
  output logic [7:0]   frag_k,
  output logic [15:0]  frag_phase,
  output logic [15:0]  frag_drift,
  output logic         frag_final,

  // STATUS
  output logic         session_open,
  output logic         set_order,
  output logic         set_frame
);

  logic [7:0] cfg_frag_count;

  // INPUT BUFFER
  // Every west input lands in a flop and cor_ready comes from flops alone, because the west
  // budgets leave no time for logic between the bus and the block. A first tap that must wait is
  // held here.
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_first;
  logic [7:0]   beat_frag;
  logic [15:0]  beat_phase;
  logic [15:0]  beat_drift;
  logic         buffer_ready;

  // Antennas 2 and 3 fill the upper half of cor_data. A session without them leaves that half
  // unloaded, except in a first beat and in fragment 0, which may open a session that needs it.
  logic west_frag_zero;   // the taps arriving belong to a fragment 0
  logic keep_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_frag_zero <= 1'b1;
    end else if (cor_valid & buffer_ready & cor_first) begin
      west_frag_zero <= (cor_frag == 8'd0);
    end
  end

  assign keep_upper = cor_first | west_frag_zero | cfg_mask[2] | cfg_mask[3];

  rfc_skid_buffer #(
    .WIDTH (169)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_open   (port_open),
    .in_valid  (cor_valid),
    .in_ready  (buffer_ready),
    .in_data   ({cor_drift, cor_phase, cor_frag, cor_first, cor_data}),
    .in_keep   ({1'b1, keep_upper, 1'b1}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_drift, beat_phase, beat_frag, beat_first, beat_data})
  );

  assign cor_ready = buffer_ready;

  // FRAGMENT AND SESSION STATE
  logic       in_frag;        // taps 1 to 511 still to come
  logic       frag_keep;      // current fragment goes to the bank
  logic [8:0] tap_count;
  logic       session_valid;
  logic [7:0] next_k;
  logic       wait_pass;      // a kept fragment waits for its pass to start
  logic       bank;

  // FIRST-TAP DECISION
  // A fragment 0 restarts the session. Any other number is kept only as the expected successor of a
  // complete fragment of a valid session, so a short fragment also rules out the one after it.
  logic is_zero;
  logic is_next;
  logic keep_new;
  logic stall;

  assign is_zero  = (beat_frag == 8'd0);
  assign is_next  = session_valid & ~(in_frag & frag_keep) & (beat_frag == next_k) & (next_k < cfg_frag_count);
  assign keep_new = is_zero | is_next;

  // PACING
  // Fragment 0 waits for an idle block, and the expected fragment waits until its predecessor's pass runs.
  assign stall = beat_first & (is_zero ? (~block_idle | wait_pass) : (is_next & wait_pass));

  // ACCEPT
  logic accept;
  logic accept_first;
  logic accept_tap;
  logic last_tap;

  assign beat_ready   = ~(beat_first & stall);
  assign accept       = beat_valid & beat_ready;
  assign accept_first = accept & beat_first;
  assign accept_tap   = accept & ~beat_first & in_frag;
  assign last_tap     = (tap_count == 9'd511);

  // FRAGMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frag       <= 1'b0;
      frag_keep     <= 1'b0;
      tap_count     <= '0;
      session_valid <= 1'b0;
      next_k        <= '0;
      wait_pass     <= 1'b0;
      bank          <= 1'b0;
    end else begin
      if (accept_first) begin
        in_frag   <= 1'b1;
        frag_keep <= keep_new;
        tap_count <= 9'd1;
        if (keep_new) begin
          next_k        <= beat_frag + 8'd1;
          bank          <= beat_frag[0];
          session_valid <= 1'b1;
        end else begin
          session_valid <= 1'b0;
        end
      end else if (accept_tap) begin
        tap_count <= tap_count + 9'd1;
        if (last_tap) begin
          in_frag <= 1'b0;
        end
      end

      if (accept_tap & last_tap & frag_keep) begin
        wait_pass <= 1'b1;
      end else if (pass_started) begin
        wait_pass <= 1'b0;
      end
    end
  end

  assign session_open = (session_valid & (next_k < cfg_frag_count)) | (in_frag & frag_keep);

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_order <= 1'b0;
      set_frame <= 1'b0;
    end else begin
      set_order <= accept_first & ~keep_new;
      set_frame <= (accept_first & in_frag) | (accept & ~beat_first & ~in_frag);
    end
  end

  // SESSION SNAPSHOT
  logic snapshot;
  logic gclk_snapshot_core;
  logic gclk_snapshot_report;

  assign snapshot = accept_first & is_zero;

  rfc_clock_gate u_cg_snapshot_core (
    .clk     (clk),
    .en      (snapshot | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_snapshot_core)
  );

  rfc_clock_gate u_cg_snapshot_report (
    .clk     (clk),
    .en      (snapshot | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_snapshot_report)
  );

  // The antenna clock gates follow the mask, so it leaves reset with antennas 1 to 3 stopped
  // until a session names them. Bit 0 always reads one in the register.
  always_ff @(posedge gclk_snapshot_core) begin
    if (!rst_n) begin
      cfg_mask <= 4'b0001;
    end else begin
      cfg_mask <= reg_mask;
    end
  end

  always_ff @(posedge gclk_snapshot_core) begin
    cfg_frag_count    <= reg_frag_count;
    cfg_est_window    <= reg_est_window;
    cfg_est_threshold <= reg_est_threshold;
    cfg_out_shift     <= reg_out_shift;
  end

  always_ff @(posedge gclk_snapshot_report) begin
    cfg_noise_start  <= reg_noise_start;
    cfg_noise_log2   <= reg_noise_log2;
    cfg_search_start <= reg_search_start;
    cfg_search_end   <= reg_search_end;
    cfg_fp_factor    <= reg_fp_factor;
  end

  // HEADER
  logic gclk_header;

  rfc_clock_gate u_cg_header (
    .clk     (clk),
    .en      ((accept_first & keep_new) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_header)
  );

  always_ff @(posedge gclk_header) begin
    frag_k     <= beat_frag;
    frag_phase <= beat_phase;
    frag_drift <= beat_drift;
  end

  // TAP PIPELINE
  logic       tap_valid;
  logic       tap_odd;
  logic       tap_last;
  logic [7:0] tap_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_odd   <= 1'b0;
      tap_last  <= 1'b0;
      tap_word  <= '0;
    end else begin
      tap_valid <= (accept_first & keep_new) | (accept_tap & frag_keep);
      tap_odd   <= ~beat_first & tap_count[0];
      tap_last  <= ~beat_first & last_tap;
      tap_word  <= beat_first ? 8'd0 : tap_count[8:1];
    end
  end

  // ANTENNA SLICES
  // The first beat loads every slice, because the session mask only changes with it.
  logic [31:0] tap_in [4];
  logic [31:0] tap_even [4];

  for (genvar a = 0; a < 4; a++) begin : g_slice
    logic [31:0] slice_in;
    logic [31:0] slice_even;
    logic        gclk_in;
    logic        gclk_even;

    rfc_clock_gate u_cg_in (
      .clk     (clk),
      .en      ((accept & ((frag_keep & cfg_mask[a]) | beat_first)) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_in)
    );

    rfc_clock_gate u_cg_even (
      .clk     (clk),
      .en      ((tap_valid & ~tap_odd & cfg_mask[a]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_even)
    );

    always_ff @(posedge gclk_in) begin
      slice_in <= beat_data[32*a +: 32];
    end

    always_ff @(posedge gclk_even) begin
      slice_even <= slice_in;
    end

    assign tap_in[a]   = slice_in;
    assign tap_even[a] = slice_even;
  end

  // BANK WRITES
  assign write_req   = tap_valid & tap_odd;
  assign write_upper = cfg_mask[2] | cfg_mask[3];
  assign write_bank  = bank;
  assign write_addr  = tap_word;
  assign write_data  = {tap_in[3], tap_even[3], tap_in[2], tap_even[2],
                        tap_in[1], tap_even[1], tap_in[0], tap_even[0]};

  // FRAGMENT COMPLETE
  assign frag_done  = tap_valid & tap_last;
  assign frag_final = (next_k == cfg_frag_count);

endmodule
