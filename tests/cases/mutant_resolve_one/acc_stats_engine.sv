// ----------------------------------------------------------------------
// acc_stats_engine.sv
// Statistics engine with the u_unit_low rounding enable at 1
// ----------------------------------------------------------------------

module acc_stats_engine (
  input  logic         clk,
  input  logic         core_rst,

  // class sums
  input  logic         st_ls,
  output logic         st_take,
  input  logic         snapshot_taken,
  input  logic [95:0]  snapshot_count,
  input  logic [183:0] snapshot_sum,

  // settings and control
  input  logic [3:0]   alpha,
  input  logic [95:0]  offset_current,
  input  logic [63:0]  gain_current,
  input  logic [95:0]  offset_pending,
  input  logic [63:0]  gain_pending,
  input  logic         pending,
  input  logic         start_pass,
  input  logic         thresh_commit,
  input  logic         apply_taken,
  input  logic         thr_ls,

  output logic         busy,
  output logic         start_done,
  output logic         ready_apply,
  output logic [159:0] mean,
  output logic [95:0]  thresh
);

  // A full pass gives each class a slot of 21 steps. Steps 0 to 20
  // divide the class in the slot, steps 0 to 5 update the mean of the
  // class before it, and its thresholds are computed from step 5 on.
  // Every add in the loop is kept to about 12 bits so that the unit
  // closes at ss even with ripple-carry adders.
  localparam logic [4:0] LAST_STEP   = 5'd20;
  localparam logic [4:0] UPDATE_STEP = 5'd5;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SNAPSHOT,
    DIVIDE,
    DRAIN,
    START
  } state_t;

  state_t      state;
  logic [3:0]  class_index;
  logic [4:0]  step;
  logic [1:0]  round;
  logic        launched;
  logic        pass_pending;
  logic        line_applied;
  logic        updating;

  logic [19:0] mean_q [8];
  logic [11:0] thr_current [8];
  logic [11:0] thr_pending [8];
  logic [11:0] thresh_q [8];

  logic [2:0]  current;
  logic [2:0]  previous;
  logic [2:0]  unit_class;

  assign current  = class_index[2:0];
  assign previous = class_index[2:0] - 3'd1;
  assign updating = (state == DIVIDE) && (class_index != 4'd0);

  // ------------------------------------------------------------------
  // Restoring divider, Q = 256 S / N to 20 bits
  // ------------------------------------------------------------------

  // S < 4096 N, so the top eleven bits of 256 S start below N and the
  // quotient fits 20 bits.
  logic [11:0] divisor;
  logic [10:0] remainder;
  logic [19:0] quotient;
  logic [11:0] trial;
  logic        count_zero;

  assign trial = {remainder, quotient[19]};

  always_ff @(posedge clk) begin
    if ((state == DIVIDE) && (class_index != 4'd8)) begin
      if (step == 5'd0) begin
        divisor    <= snapshot_count[12*current +: 12];
        remainder  <= snapshot_sum[23*current+12 +: 11];
        quotient   <= {snapshot_sum[23*current +: 12], 8'd0};
        count_zero <= (snapshot_count[12*current +: 12] == 12'd0);
      end else if (trial >= divisor) begin
        remainder <= 11'(trial - divisor);
        quotient  <= {quotient[18:0], 1'b1};
      end else begin
        remainder <= trial[10:0];
        quotient  <= {quotient[18:0], 1'b0};
      end
    end
  end

  // ------------------------------------------------------------------
  // Running mean, M + ((Q - M + h) >>> alpha)
  // ------------------------------------------------------------------

  logic [20:0] biased_mean;
  logic [19:0] mean_prev;
  logic        update_zero;
  logic [11:0] difference_low;
  logic [10:0] difference_high;
  logic [21:0] difference;
  logic [19:0] mean_step;
  logic [10:0] sum_low;
  logic [7:0]  half;
  logic [3:0]  pass_alpha;
  logic [19:0] mean_old;
  logic [19:0] mean_sum;
  logic [19:0] mean_new;

  // Every class update of a pass uses the ALPHA that the core holds
  // when the pass begins. An apply taken while the pass runs reloads the
  // core copy, which the next pass takes. Loaded before every pass, so
  // it needs no reset.
  always_ff @(posedge clk) begin
    if (st_take) begin
      pass_alpha <= alpha;
    end
  end

  assign half       = (pass_alpha == 4'd0) ? 8'd0 : (8'd1 << (pass_alpha - 4'd1));
  assign mean_old   = mean_q[unit_class];
  assign difference = {difference_high, difference_low[10:0]};

  always_ff @(posedge clk) begin
    if (updating) begin
      case (step)
        // Q + h and M
        5'd0: begin
          biased_mean <= 21'(quotient) + 21'(half);
          mean_prev   <= mean_old;
          update_zero <= count_zero;
        end
        // Q + h - M, low half with borrow
        5'd1: begin
          difference_low <= 12'(biased_mean[10:0]) - 12'(mean_prev[10:0]);
        end
        // Q + h - M, high half
        5'd2: begin
          difference_high <= 11'(biased_mean[20:11]) - 11'(mean_prev[19:11])
                           - 11'(difference_low[11]);
        end
        // arithmetic shift by alpha
        5'd3: begin
          mean_step <= 20'($signed(difference) >>> pass_alpha);
        end
        // M + step, low half with carry
        5'd4: begin
          sum_low <= 11'(mean_prev[9:0]) + 11'(mean_step[9:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // the new mean lies in 0 to 2^20 - 1, so a 20-bit sum is exact
  assign mean_sum = {mean_prev[19:10] + mean_step[19:10] + 10'(sum_low[10]), sum_low[9:0]};
  assign mean_new = update_zero ? mean_prev : mean_sum;

  for (genvar k = 0; k < 8; k++) begin : g_mean
    always_ff @(posedge clk) begin
      if (core_rst) begin
        mean_q[k] <= '0;
      end else if (updating && (step == UPDATE_STEP) && (previous == 3'(k))) begin
        mean_q[k] <= mean_new;
      end
    end

    assign mean[20*k+19:20*k] = mean_q[k];
  end

  // ------------------------------------------------------------------
  // Threshold units
  // ------------------------------------------------------------------

  // In a full pass the two units share a class, one with the core's
  // gains and one with the pending ones. At a start both use the new
  // core gains, for classes r and r + 4.
  logic        unit_start;
  logic        job_start;
  logic [2:0]  job_class;
  logic [19:0] low_mean;
  logic [19:0] high_mean;
  logic [7:0]  high_gain;
  logic [11:0] high_offset;
  logic [11:0] low_threshold;
  logic [11:0] high_threshold;

  assign unit_start = (updating && (step == UPDATE_STEP))
                   || ((state == START) && !launched);

  assign unit_class  = (state == START) ? {1'b0, round} : previous;
  assign low_mean    = (state == START) ? mean_old : mean_new;
  assign high_mean   = (state == START) ? mean_q[{1'b1, round}] : mean_new;
  assign high_gain   = (state == START) ? gain_current[8*{1'b1, round} +: 8]
                                        : gain_pending[8*unit_class +: 8];
  assign high_offset = (state == START) ? offset_current[12*{1'b1, round} +: 12]
                                        : offset_pending[12*unit_class +: 12];

  // one sequence counter serves both units: eight steps, two resolve
  // cycles and the limit
  logic       unit_active;
  logic [3:0] unit_count;
  logic       unit_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      unit_active <= 1'b0;
      unit_count  <= '0;
      unit_done   <= 1'b0;
    end else begin
      unit_done <= unit_active && (unit_count == 4'd10);
      if (unit_start) begin
        unit_active <= 1'b1;
        unit_count  <= '0;
      end else if (unit_active && (unit_count == 4'd10)) begin
        unit_active <= 1'b0;
      end else if (unit_active) begin
        unit_count <= unit_count + 4'd1;
      end
    end
  end

  acc_threshold_unit u_unit_low (
    .clk          (clk),
    .load         (unit_start),
    .step         (unit_active && (unit_count < 4'd8)),
    .resolve_low  (1'b1),
    .resolve_high (unit_active && (unit_count == 4'd9)),
    .finish       (unit_active && (unit_count == 4'd10)),
    .mean         (low_mean),
    .gain         (gain_current[8*unit_class +: 8]),
    .offset       (offset_current[12*unit_class +: 12]),
    .threshold    (low_threshold)
  );

  acc_threshold_unit u_unit_high (
    .clk          (clk),
    .load         (unit_start),
    .step         (unit_active && (unit_count < 4'd8)),
    .resolve_low  (unit_active && (unit_count == 4'd8)),
    .resolve_high (unit_active && (unit_count == 4'd9)),
    .finish       (unit_active && (unit_count == 4'd10)),
    .mean         (high_mean),
    .gain         (high_gain),
    .offset       (high_offset),
    .threshold    (high_threshold)
  );

  // ------------------------------------------------------------------
  // Pass sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state        <= IDLE;
      class_index  <= '0;
      step         <= '0;
      round        <= '0;
      launched     <= 1'b0;
      pass_pending <= 1'b0;
      ready_apply  <= 1'b0;
      start_done   <= 1'b0;
      job_start    <= 1'b0;
      job_class    <= '0;
    end else begin
      start_done <= 1'b0;

      if (unit_start) begin
        job_start <= (state == START);
        job_class <= unit_class;
      end

      case (state)
        WAIT_SNAPSHOT: begin
          if (snapshot_taken) begin
            class_index <= '0;
            step        <= '0;
            state       <= DIVIDE;
          end
        end

        DIVIDE: begin
          if ((class_index == 4'd8) && (step == UPDATE_STEP)) begin
            state <= DRAIN;
          end else if (step == LAST_STEP) begin
            step        <= '0;
            class_index <= class_index + 4'd1;
          end else begin
            step <= step + 5'd1;
          end
        end

        DRAIN: begin
          if (unit_done) begin
            ready_apply <= pass_pending;
            state       <= IDLE;
          end
        end

        START: begin
          if (!launched) begin
            launched <= 1'b1;
          end else if (unit_done) begin
            launched <= 1'b0;
            round    <= round + 2'd1;
            if (round == 2'd3) begin
              start_done <= 1'b1;
              state      <= IDLE;
            end
          end
        end

        default: begin
        end
      endcase

      // a line start begins a pass only when none is running, so a
      // pass always finishes on its own snapshot
      if (st_take) begin
        pass_pending <= pending;
        state        <= WAIT_SNAPSHOT;
      end

      if (start_pass) begin
        round       <= '0;
        launched    <= 1'b0;
        ready_apply <= 1'b0;
        state       <= START;
      end

      // an apply taken while a pass runs is not pending for that pass,
      // so the pass does not make the next apply ready when it ends
      if (apply_taken) begin
        ready_apply  <= 1'b0;
        pass_pending <= 1'b0;
      end
    end
  end

  assign busy    = (state != IDLE);
  assign st_take = st_ls && (state == IDLE);

  // ------------------------------------------------------------------
  // Threshold sets
  // ------------------------------------------------------------------

  // An apply taken while a pass runs makes the pending gains and offsets
  // current. The classes that the pass has done then take their pending
  // thresholds, and a class in the units at the apply takes the result of
  // the unit with the pending gains, so the next line is judged with the
  // applied settings in every class.
  logic job_applied;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      job_applied <= 1'b0;
    end else if (unit_start) begin
      job_applied <= apply_taken;
    end else if (apply_taken) begin
      job_applied <= 1'b1;
    end
  end

  // Both next-line sets are written by every pass before they are
  // used, so they need no reset.
  for (genvar k = 0; k < 8; k++) begin : g_thresh
    always_ff @(posedge clk) begin
      if (unit_done && (job_class == 3'(k))) begin
        thr_current[k] <= (!job_start && (job_applied || apply_taken)) ? high_threshold
                                                                       : low_threshold;
        if (!job_start) begin
          thr_pending[k] <= high_threshold;
        end
      end else if (unit_done && job_start && ({1'b1, job_class[1:0]} == 3'(k))) begin
        thr_current[k] <= high_threshold;
      end else if (apply_taken) begin
        thr_current[k] <= thr_pending[k];
      end
    end
  end

  // the line that took an apply is judged with the pending set
  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_applied <= 1'b0;
    end else if (thr_ls || start_pass) begin
      line_applied <= 1'b0;
    end else if (apply_taken) begin
      line_applied <= 1'b1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_active
    always_ff @(posedge clk) begin
      if (core_rst) begin
        thresh_q[k] <= '0;
      end else if (thresh_commit) begin
        thresh_q[k] <= thr_current[k];
      end else if (thr_ls) begin
        thresh_q[k] <= (line_applied || apply_taken) ? thr_pending[k] : thr_current[k];
      end
    end

    assign thresh[12*k+11:12*k] = thresh_q[k];
  end

endmodule
