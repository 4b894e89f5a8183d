// Two-entry input buffer whose ready is formed from two flops, so no logic from the bus lies
// before its ready. It takes a beat only when the beat transfers: valid and ready both high.
module rfc_skid_buffer #(
  parameter int WIDTH = 169
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_open,     // the port may show ready
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [(WIDTH+63)/64-1:0] in_keep,   // 64-bit slices of in_data that the beat needs
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GATES = (WIDTH + 63) / 64;

  logic             head_valid;
  logic             skid_valid;
  logic             push;
  logic             pop;
  logic             load_head;
  logic             load_skid;

  assign in_ready  = ~skid_valid & in_open;
  assign out_valid = head_valid;
  assign push      = in_valid & in_ready;
  assign pop       = head_valid & out_ready;
  assign load_head = (push & (~head_valid | pop)) | (pop & skid_valid);
  assign load_skid = push & head_valid & ~pop;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | push | skid_valid;
      skid_valid <= (skid_valid & ~pop) | load_skid;
    end
  end

  // SLICES TO KEEP
  // A slice that the beat does not need is not loaded, and its stale value is never read.
  logic [GATES-1:0] skid_keep;
  logic [GATES-1:0] head_keep;

  assign head_keep = skid_valid ? skid_keep : in_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_keep <= '1;
    end else if (load_skid) begin
      skid_keep <= in_keep;
    end
  end

  // ENTRIES
  for (genvar g = 0; g < GATES; g++) begin : g_slice
    localparam int LOW  = 64 * g;
    localparam int HIGH = (64 * g + 63 < WIDTH) ? 64 * g + 63 : WIDTH - 1;

    logic               gclk_head;
    logic               gclk_skid;
    logic [HIGH:LOW]    head_slice;
    logic [HIGH:LOW]    skid_slice;

    rfc_clock_gate u_cg_head (
      .clk     (clk),
      .en      ((load_head & head_keep[g]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_head)
    );

    rfc_clock_gate u_cg_skid (
      .clk     (clk),
      .en      ((load_skid & in_keep[g]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_skid)
    );

    always_ff @(posedge gclk_head) begin
      head_slice <= skid_valid ? skid_slice : in_data[HIGH:LOW];
    end

    always_ff @(posedge gclk_skid) begin
      skid_slice <= in_data[HIGH:LOW];
    end

    assign out_data[HIGH:LOW] = head_slice;
  end

endmodule
