// Rotation CORDIC with quadrant pre-rotation and fixed per-fragment directions, gain left in.
module rfc_cordic_rot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               enable,
  input  logic [1:0]         rot_quad,
  input  logic [15:0]        rot_dir,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q
);

  localparam int STAGES = 8;

  // VALID CHAIN
  logic [STAGES:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], in_valid} & {(STAGES+1){enable}};
    end
  end

  // QUADRANT PRE-ROTATION
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] turn_x;
  logic signed [16:0] turn_y;
  logic signed [16:0] start_x;  // 17 bits hold -(-32768)
  logic signed [16:0] start_y;
  logic               gclk_start;

  assign wide_i = 17'(in_i);
  assign wide_q = 17'(in_q);

  always_comb begin
    case (rot_quad)
      2'd0: begin
        turn_x = wide_i;
        turn_y = wide_q;
      end
      2'd1: begin
        turn_x = -wide_q;
        turn_y = wide_i;
      end
      2'd2: begin
        turn_x = -wide_i;
        turn_y = -wide_q;
      end
      default: begin
        turn_x = wide_q;
        turn_y = -wide_i;
      end
    endcase
  end

  rfc_clock_gate u_cg_start (
    .clk     (clk),
    .en      ((in_valid & enable) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_start)
  );

  always_ff @(posedge gclk_start) begin
    start_x <= turn_x;
    start_y <= turn_y;
  end

  // ITERATIONS
  // Two iterations per stage. A direction bit of one subtracts y from x and adds x to y.
  logic signed [17:0] stage_x [STAGES];
  logic signed [17:0] stage_y [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic               dir_first;
    logic               dir_second;
    logic signed [17:0] cur_x;
    logic signed [17:0] cur_y;
    logic signed [17:0] cur_x_shift;
    logic signed [17:0] cur_y_shift;
    logic signed [17:0] mid_x;
    logic signed [17:0] mid_y;
    logic signed [17:0] mid_x_shift;
    logic signed [17:0] mid_y_shift;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;
    logic signed [17:0] held_x;
    logic signed [17:0] held_y;
    logic               gclk_stage;

    if (stage == 0) begin : g_from_start
      assign cur_x = 18'(start_x);
      assign cur_y = 18'(start_y);
    end else begin : g_from_stage
      assign cur_x = stage_x[stage-1];
      assign cur_y = stage_y[stage-1];
    end

    assign dir_first  = rot_dir[FIRST];
    assign dir_second = rot_dir[SECOND];

    // first iteration
    assign cur_x_shift = cur_x >>> FIRST;
    assign cur_y_shift = cur_y >>> FIRST;
    assign mid_x       = cur_x + (cur_y_shift ^ {18{dir_first}}) + 18'(dir_first);
    assign mid_y       = cur_y + (cur_x_shift ^ {18{!dir_first}}) + 18'(!dir_first);

    // second iteration
    assign mid_x_shift = mid_x >>> SECOND;
    assign mid_y_shift = mid_y >>> SECOND;
    assign next_x      = mid_x + (mid_y_shift ^ {18{dir_second}}) + 18'(dir_second);
    assign next_y      = mid_y + (mid_x_shift ^ {18{!dir_second}}) + 18'(!dir_second);

    rfc_clock_gate u_cg_stage (
      .clk     (clk),
      .en      ((stage_valid[stage] & enable) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_stage)
    );

    always_ff @(posedge gclk_stage) begin
      held_x <= next_x;
      held_y <= next_y;
    end

    assign stage_x[stage] = held_x;
    assign stage_y[stage] = held_y;
  end

  assign out_valid = stage_valid[STAGES];
  assign out_i     = stage_x[STAGES-1];
  assign out_q     = stage_y[STAGES-1];

endmodule
