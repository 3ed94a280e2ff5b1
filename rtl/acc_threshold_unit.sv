// ----------------------------------------------------------------------
// acc_threshold_unit.sv
// Class threshold from mean, gain and offset
// ----------------------------------------------------------------------

module acc_threshold_unit (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic        resolve_low,
  input  logic        resolve_high,
  input  logic        finish,
  input  logic [19:0] mean,
  input  logic [7:0]  gain,
  input  logic [11:0] offset,
  output logic [11:0] threshold
);

  logic [19:0] mean_q;
  logic [7:0]  gain_q;
  logic [11:0] offset_q;

  // ------------------------------------------------------------------
  // Shift-and-add multiply in carry-save form
  // ------------------------------------------------------------------

  // One gain bit per step. With X + 2Y = S + C + G from a carry-save
  // adder, floor((S + C + G) / 2) equals Y + (X >> 1) exactly, so the
  // pair (X >> 1, Y) holds GAIN x M >> 8 after eight steps without a
  // carry chain in the loop. The dropped product bits cannot change
  // (P + 2048) >> 12, which equals ((P >> 8) + 8) >> 4.
  logic [19:0] partial_sum;
  logic [19:0] partial_carry;
  logic [19:0] addend;
  logic [19:0] half_sum;
  logic [19:0] carry_next;

  assign addend     = gain_q[0] ? mean_q : 20'd0;
  assign half_sum   = partial_sum ^ partial_carry ^ addend;
  assign carry_next = (partial_sum & partial_carry) | (partial_sum & addend) | (partial_carry & addend);

  always_ff @(posedge clk) begin
    if (load) begin
      mean_q        <= mean;
      gain_q        <= gain;
      offset_q      <= offset;
      partial_sum   <= '0;
      partial_carry <= '0;
    end else if (step) begin
      partial_sum   <= half_sum >> 1;
      partial_carry <= carry_next;
      gain_q        <= gain_q >> 1;
    end
  end

  // ------------------------------------------------------------------
  // Rounding, offset and limit
  // ------------------------------------------------------------------

  // The final carry-propagate add is split over two cycles at bit 10.
  // Only the bits from 4 up are kept, the rest feed the carry.
  logic [7:0]  low_sum;
  logic [10:0] high_sum;
  logic [16:0] rounded;
  logic [12:0] total;

  always_ff @(posedge clk) begin
    if (resolve_low) begin
      low_sum <= 8'((12'(partial_sum[9:0]) + 12'(partial_carry[9:0]) + 12'd8) >> 4);
    end
    if (resolve_high) begin
      high_sum <= 11'(partial_sum[19:10]) + 11'(partial_carry[19:10]) + 11'(low_sum[7:6]);
    end
  end

  assign rounded = {high_sum, low_sum[5:0]};
  assign total   = 13'(offset_q) + 13'(rounded[11:0]);

  always_ff @(posedge clk) begin
    if (finish) begin
      threshold <= ((rounded[16:12] != 5'd0) || total[12]) ? 12'd4095 : total[11:0];
    end
  end

endmodule
