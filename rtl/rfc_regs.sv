// Register file in clk_core, reached through the register port's request and acknowledge levels.
module rfc_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // REGISTER PORT
  input  logic        req_level,
  input  logic        p_write,
  input  logic [5:0]  p_addr,
  input  logic [31:0] p_wdata,
  output logic        ack_level,
  output logic [31:0] rdata_hold,

  // CONFIGURATION
  output logic [3:0]  mask,
  output logic [7:0]  frag_count,
  output logic [8:0]  est_window,
  output logic [31:0] est_threshold,
  output logic [4:0]  out_shift,
  output logic [8:0]  noise_start,
  output logic [3:0]  noise_log2,
  output logic [8:0]  search_start,
  output logic [8:0]  search_end,
  output logic [11:0] fp_factor,

  // STATUS
  input  logic        busy,
  input  logic        set_fit_limit,
  input  logic        set_order,
  input  logic        set_frame,

  // DEBUG
  input  logic        last_est_we,
  input  logic [15:0] last_residual,
  input  logic [9:0]  last_delta,
  input  logic [31:0] last_magnitude,
  input  logic        last_fp_we,
  input  logic        last_fp_found,
  input  logic [8:0]  last_fp_index,
  input  logic [7:0]  last_fp_frac
);

  localparam logic [5:0] ADDR_ID             = 6'h00;
  localparam logic [5:0] ADDR_LANE_MASK      = 6'h01;
  localparam logic [5:0] ADDR_FRAG_COUNT     = 6'h02;
  localparam logic [5:0] ADDR_EST_WINDOW     = 6'h03;
  localparam logic [5:0] ADDR_EST_THRESHOLD  = 6'h04;
  localparam logic [5:0] ADDR_OUT_SHIFT      = 6'h05;
  localparam logic [5:0] ADDR_NOISE_WINDOW   = 6'h06;
  localparam logic [5:0] ADDR_SEARCH_WINDOW  = 6'h07;
  localparam logic [5:0] ADDR_FP_FACTOR      = 6'h08;
  localparam logic [5:0] ADDR_STATUS         = 6'h09;
  localparam logic [5:0] ADDR_LAST_RESIDUAL  = 6'h0a;
  localparam logic [5:0] ADDR_LAST_MAGNITUDE = 6'h0b;
  localparam logic [5:0] ADDR_LAST_FP        = 6'h0c;

  localparam logic [31:0] ID_VALUE = {16'h5246, 8'h01, 8'(LANES)};

  // REQUEST
  logic req_sync;
  logic take;
  logic access;

  rfc_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign take = req_sync & ~ack_level & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access    <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= take;
      if (access) begin
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // PAYLOAD SAMPLE
  // Loaded only on the new request, never in reset, so the crossing payload is always qualified.
  logic        sample_write;
  logic [5:0]  sample_addr;
  logic [31:0] sample_wdata;
  logic        gclk_sample;

  rfc_clock_gate u_cg_sample (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (gclk_sample)
  );

  always_ff @(posedge gclk_sample) begin
    sample_write <= p_write;
    sample_addr  <= p_addr;
    sample_wdata <= p_wdata;
  end

  // WRITE STROBES
  logic write;
  logic write_mask;
  logic write_count;
  logic write_window;
  logic write_threshold;
  logic write_shift;
  logic write_noise;
  logic write_search;
  logic write_factor;
  logic write_status;

  assign write           = access & sample_write;
  assign write_mask      = write & (sample_addr == ADDR_LANE_MASK);
  assign write_count     = write & (sample_addr == ADDR_FRAG_COUNT) & (sample_wdata[7:0] != 8'd0);
  assign write_window    = write & (sample_addr == ADDR_EST_WINDOW);
  assign write_threshold = write & (sample_addr == ADDR_EST_THRESHOLD);
  assign write_shift     = write & (sample_addr == ADDR_OUT_SHIFT);
  assign write_noise     = write & (sample_addr == ADDR_NOISE_WINDOW);
  assign write_search    = write & (sample_addr == ADDR_SEARCH_WINDOW);
  assign write_factor    = write & (sample_addr == ADDR_FP_FACTOR);
  assign write_status    = write & (sample_addr == ADDR_STATUS);

  // CONFIGURATION REGISTERS
  logic [3:1] mask_q;
  logic       gclk_mask;
  logic       gclk_count;
  logic       gclk_window;
  logic       gclk_threshold;
  logic       gclk_shift;
  logic       gclk_noise;
  logic       gclk_search;
  logic       gclk_factor;

  rfc_clock_gate u_cg_mask (
    .clk     (clk),
    .en      (write_mask | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_mask)
  );

  always_ff @(posedge gclk_mask) begin
    if (!rst_n) begin
      mask_q <= 3'b111;
    end else begin
      mask_q <= sample_wdata[3:1];
    end
  end

  // Antenna 0 carries the estimate, so it is always combined.
  assign mask = {mask_q, 1'b1};

  rfc_clock_gate u_cg_count (
    .clk     (clk),
    .en      (write_count | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count) begin
    if (!rst_n) begin
      frag_count <= 8'd1;
    end else begin
      frag_count <= sample_wdata[7:0];
    end
  end

  rfc_clock_gate u_cg_window (
    .clk     (clk),
    .en      (write_window | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window) begin
    if (!rst_n) begin
      est_window <= 9'd0;
    end else if (sample_wdata[8:0] > 9'd447) begin
      est_window <= 9'd447;
    end else begin
      est_window <= sample_wdata[8:0];
    end
  end

  rfc_clock_gate u_cg_threshold (
    .clk     (clk),
    .en      (write_threshold | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_threshold)
  );

  always_ff @(posedge gclk_threshold) begin
    if (!rst_n) begin
      est_threshold <= 32'd0;
    end else begin
      est_threshold <= sample_wdata;
    end
  end

  rfc_clock_gate u_cg_shift (
    .clk     (clk),
    .en      (write_shift | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_shift)
  );

  always_ff @(posedge gclk_shift) begin
    if (!rst_n) begin
      out_shift <= 5'd0;
    end else if (sample_wdata[4:0] > 5'd16) begin
      out_shift <= 5'd16;
    end else begin
      out_shift <= sample_wdata[4:0];
    end
  end

  rfc_clock_gate u_cg_noise (
    .clk     (clk),
    .en      (write_noise | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_noise)
  );

  always_ff @(posedge gclk_noise) begin
    if (!rst_n) begin
      noise_start <= 9'd0;
      noise_log2  <= 4'd5;
    end else begin
      noise_start <= sample_wdata[8:0];
      noise_log2  <= (sample_wdata[19:16] > 4'd8) ? 4'd8 : sample_wdata[19:16];
    end
  end

  rfc_clock_gate u_cg_search (
    .clk     (clk),
    .en      (write_search | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_search)
  );

  always_ff @(posedge gclk_search) begin
    if (!rst_n) begin
      search_start <= 9'd0;
      search_end   <= 9'd511;
    end else begin
      search_start <= sample_wdata[8:0];
      search_end   <= sample_wdata[24:16];
    end
  end

  rfc_clock_gate u_cg_factor (
    .clk     (clk),
    .en      (write_factor | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_factor)
  );

  always_ff @(posedge gclk_factor) begin
    if (!rst_n) begin
      fp_factor <= 12'h040;
    end else begin
      fp_factor <= sample_wdata[11:0];
    end
  end

  // STATUS
  // A set in the same cycle as a write of one leaves the bit set.
  logic fit_limit;
  logic order;
  logic frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_limit <= 1'b0;
      order     <= 1'b0;
      frame     <= 1'b0;
    end else begin
      fit_limit <= set_fit_limit | (fit_limit & ~(write_status & sample_wdata[8]));
      order     <= set_order | (order & ~(write_status & sample_wdata[9]));
      frame     <= set_frame | (frame & ~(write_status & sample_wdata[10]));
    end
  end

  // DEBUG REGISTERS
  logic [15:0] residual_q;
  logic [9:0]  delta_q;
  logic [31:0] magnitude_q;
  logic        fp_found_q;
  logic [8:0]  fp_index_q;
  logic [7:0]  fp_frac_q;
  logic        gclk_estimate;
  logic        gclk_report;

  rfc_clock_gate u_cg_estimate (
    .clk     (clk),
    .en      (last_est_we | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_estimate)
  );

  always_ff @(posedge gclk_estimate) begin
    if (!rst_n) begin
      residual_q  <= 16'd0;
      delta_q     <= 10'd0;
      magnitude_q <= 32'd0;
    end else begin
      residual_q  <= last_residual;
      delta_q     <= last_delta;
      magnitude_q <= last_magnitude;
    end
  end

  rfc_clock_gate u_cg_report (
    .clk     (clk),
    .en      (last_fp_we | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_report)
  );

  always_ff @(posedge gclk_report) begin
    if (!rst_n) begin
      fp_found_q <= 1'b0;
      fp_index_q <= 9'd0;
      fp_frac_q  <= 8'd0;
    end else begin
      fp_found_q <= last_fp_found;
      fp_index_q <= last_fp_index;
      fp_frac_q  <= last_fp_frac;
    end
  end

  // READ
  // Held for the port while the acknowledge is up. Reset stays out of this enable, because the
  // port may still be taking the word when a core reset arrives.
  logic [31:0] read_value;
  logic        gclk_rdata;

  always_comb begin
    case (sample_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_LANE_MASK:      read_value = {28'd0, mask};
      ADDR_FRAG_COUNT:     read_value = {24'd0, frag_count};
      ADDR_EST_WINDOW:     read_value = {23'd0, est_window};
      ADDR_EST_THRESHOLD:  read_value = est_threshold;
      ADDR_OUT_SHIFT:      read_value = {27'd0, out_shift};
      ADDR_NOISE_WINDOW:   read_value = {12'd0, noise_log2, 7'd0, noise_start};
      ADDR_SEARCH_WINDOW:  read_value = {7'd0, search_end, 7'd0, search_start};
      ADDR_FP_FACTOR:      read_value = {20'd0, fp_factor};
      ADDR_STATUS:         read_value = {21'd0, frame, order, fit_limit, 7'd0, busy};
      ADDR_LAST_RESIDUAL:  read_value = {6'd0, delta_q, residual_q};
      ADDR_LAST_MAGNITUDE: read_value = magnitude_q;
      ADDR_LAST_FP:        read_value = {fp_found_q, 7'd0, fp_frac_q, 7'd0, fp_index_q};
      default:             read_value = 32'd0;
    endcase
  end

  rfc_clock_gate u_cg_rdata (
    .clk     (clk),
    .en      (access & ~sample_write),
    .test_en (test_en),
    .gclk    (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    rdata_hold <= read_value;
  end

endmodule
