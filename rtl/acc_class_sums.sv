// ----------------------------------------------------------------------
// acc_class_sums.sv
// Per-class pixel count and magnitude sum
// ----------------------------------------------------------------------

module acc_class_sums (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         st_ls,
  input  logic         st_take,
  input  logic [7:0]   st_valid,
  input  logic [23:0]  st_class,
  input  logic [95:0]  st_mag,

  output logic         snapshot_taken,
  output logic [95:0]  snapshot_count,
  output logic [183:0] snapshot_sum
);

  // 3:2 compressor on 15-bit operands, carry in the upper half already
  // shifted. Every value here is at most 8 x 4095, so no bit is lost.
  function automatic logic [29:0] compress(input logic [14:0] a, input logic [14:0] b,
                                           input logic [14:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic [7:0]  valid_q;
  logic        ls_q;
  logic        take_q;
  logic [7:0]  class_hot [8];
  logic [11:0] mag_q [8];
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_q <= '0;
      ls_q    <= 1'b0;
      take_q  <= 1'b0;
    end else begin
      valid_q <= st_valid;
      ls_q    <= st_ls;
      take_q  <= st_take;
    end
  end

  acc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (|st_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // the class is decoded ahead of the register to shorten the tree path
  for (genvar t = 0; t < 8; t++) begin : g_input
    always_ff @(posedge input_clk) begin
      class_hot[t] <= 8'd1 << st_class[3*t+2:3*t];
      mag_q[t]     <= st_mag[12*t+11:12*t];
    end
  end

  // ------------------------------------------------------------------
  // Lane sums per class, carry-save
  // ------------------------------------------------------------------

  // Each class reduces its eight masked lanes to a sum and a carry
  // vector in four compressor levels, with no carry chain. The two are
  // added into the accumulator in the next stage.
  logic        any_p;
  logic        ls_p;
  logic        take_p;
  logic [14:0] part_sum [8];
  logic [14:0] part_carry [8];
  logic [3:0]  part_count [8];
  logic        part_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      any_p  <= 1'b0;
      ls_p   <= 1'b0;
      take_p <= 1'b0;
    end else begin
      any_p  <= |valid_q;
      ls_p   <= ls_q;
      take_p <= take_q;
    end
  end

  // The partial registers are clocked once more after the last valid
  // cycle, and during a core reset, so that they hold zero whenever no
  // lane is valid. With valid_q clear the trees give zero, which makes
  // a reset branch unnecessary.
  acc_clock_gate u_part_gate (
    .clk       (clk),
    .enable    ((|valid_q) || any_p || core_rst),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_part
    logic [7:0]  hit;
    logic [14:0] term [8];
    logic [29:0] level1a;
    logic [29:0] level1b;
    logic [29:0] level2a;
    logic [29:0] level2b;
    logic [29:0] level3;
    logic [29:0] level4;
    logic [3:0]  count;

    for (genvar t = 0; t < 8; t++) begin : g_term
      assign hit[t]  = valid_q[t] && class_hot[t][k];
      assign term[t] = hit[t] ? 15'(mag_q[t]) : 15'd0;
    end

    // 8 to 6 to 4 to 3 to 2
    assign level1a = compress(term[0], term[1], term[2]);
    assign level1b = compress(term[3], term[4], term[5]);
    assign level2a = compress(level1a[14:0], level1a[29:15], level1b[14:0]);
    assign level2b = compress(level1b[29:15], term[6], term[7]);
    assign level3  = compress(level2a[14:0], level2a[29:15], level2b[14:0]);
    assign level4  = compress(level3[14:0], level3[29:15], level2b[29:15]);

    always_comb begin
      count = '0;
      for (int t = 0; t < 8; t++) begin
        count = count + 4'(hit[t]);
      end
    end

    always_ff @(posedge part_clk) begin
      part_sum[k]   <= level4[14:0];
      part_carry[k] <= level4[29:15];
      part_count[k] <= count;
    end
  end

  // ------------------------------------------------------------------
  // Line accumulators
  // ------------------------------------------------------------------

  // At most 2,048 pixels of 4,095 each fall in one line, so 12 and 23
  // bits hold any class without overflow. The sum is kept as a low part
  // of 12 bits and a high part of 11 bits, and the carry out of the low
  // part enters the high part one cycle later, so no add in the loop is
  // wider than 12 bits.
  logic [11:0] acc_low [8];
  logic [1:0]  acc_carry [8];
  logic [10:0] acc_high [8];
  logic [11:0] acc_count [8];
  logic        acc_clk;

  acc_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (any_p || ls_p || core_rst),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  // contributions in the line start cycle belong to the new line
  for (genvar k = 0; k < 8; k++) begin : g_acc
    logic [13:0] low_sum;

    assign low_sum = (ls_p ? 14'd0 : 14'(acc_low[k]))
                   + 14'(part_sum[k][11:0]) + 14'(part_carry[k][11:0]);

    always_ff @(posedge acc_clk) begin
      if (core_rst) begin
        acc_low[k]   <= '0;
        acc_carry[k] <= '0;
        acc_high[k]  <= '0;
        acc_count[k] <= '0;
      end else begin
        acc_low[k]   <= low_sum[11:0];
        acc_carry[k] <= low_sum[13:12];
        acc_high[k]  <= (ls_p ? 11'd0 : acc_high[k] + 11'(acc_carry[k]))
                      + 11'(part_sum[k][14:12]) + 11'(part_carry[k][14:12]);
        acc_count[k] <= (ls_p ? 12'd0 : acc_count[k]) + 12'(part_count[k]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Snapshot of the finished line
  // ------------------------------------------------------------------

  logic snap_clk;

  // Only a line start that begins a pass loads the snapshot, so the
  // snapshot stays fixed while the engine reads it.
  acc_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (take_p),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  // the carry still pending from the last cycle of the line is added here
  for (genvar k = 0; k < 8; k++) begin : g_snap
    always_ff @(posedge snap_clk) begin
      snapshot_sum[23*k+22:23*k]   <= {acc_high[k] + 11'(acc_carry[k]), acc_low[k]};
      snapshot_count[12*k+11:12*k] <= acc_count[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_taken <= 1'b0;
    end else begin
      snapshot_taken <= take_p;
    end
  end

endmodule
