// Read schedule for a run of consecutive taps from an SRAM that holds two taps a word.
module rfc_tap_stream (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [10:0] first_tap,
  input  logic [9:0]         count,
  output logic               read_req,
  output logic [7:0]         read_addr,
  output logic               select_valid,
  output logic               select_first,
  output logic               select_high,
  output logic               select_zero
);

  // POSITION COUNTER
  logic               running;
  logic               head;
  logic signed [10:0] position;
  logic [9:0]         remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      head      <= 1'b0;
      position  <= '0;
      remaining <= '0;
    end else if (start) begin
      running   <= 1'b1;
      head      <= 1'b1;
      position  <= first_tap;
      remaining <= count;
    end else if (running) begin
      running   <= (remaining != 10'd1);
      head      <= 1'b0;
      position  <= position + 11'sd1;
      remaining <= remaining - 10'd1;
    end
  end

  // READS
  // A word is read at its even tap, or at the first tap when the run starts on an odd one.
  logic in_fragment;

  assign in_fragment    = (position[10:9] == 2'b00);
  assign read_req  = running & in_fragment & (~position[0] | head);
  assign read_addr = position[8:1];

  // SELECT ALIGNMENT
  // The read data is registered three cycles after the request, so the select runs three behind.
  logic [2:0] delay_valid;
  logic [2:0] delay_first;
  logic [2:0] delay_high;
  logic [2:0] delay_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_high  <= '0;
      delay_zero  <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], running};
      delay_first <= {delay_first[1:0], running & head};
      delay_high  <= {delay_high[1:0], position[0]};
      delay_zero  <= {delay_zero[1:0], ~in_fragment};
    end
  end

  assign select_valid = delay_valid[2];
  assign select_first = delay_first[2];
  assign select_high  = delay_high[2];
  assign select_zero  = delay_zero[2];

endmodule
