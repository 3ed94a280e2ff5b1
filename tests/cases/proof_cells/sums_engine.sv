// ----------------------------------------------------------------------
// sums_engine.sv
// Class sums and statistics engine joined for proofs
// ----------------------------------------------------------------------

// The two are connected as in acc_region_stats, whose table memories and
// AXI side take no part in the statistics pass.
module sums_engine (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         st_ls,
  input  logic [7:0]   st_valid,
  input  logic [23:0]  st_class,
  input  logic [95:0]  st_mag,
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

  logic         st_take;
  logic         snapshot_taken;
  logic [95:0]  snapshot_count;
  logic [183:0] snapshot_sum;

  acc_class_sums u_sums (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .st_ls          (st_ls),
    .st_take        (st_take),
    .st_valid       (st_valid),
    .st_class       (st_class),
    .st_mag         (st_mag),
    .snapshot_taken (snapshot_taken),
    .snapshot_count (snapshot_count),
    .snapshot_sum   (snapshot_sum)
  );

  acc_stats_engine u_engine (
    .clk            (clk),
    .core_rst       (core_rst),
    .st_ls          (st_ls),
    .st_take        (st_take),
    .snapshot_taken (snapshot_taken),
    .snapshot_count (snapshot_count),
    .snapshot_sum   (snapshot_sum),
    .alpha          (alpha),
    .offset_current (offset_current),
    .gain_current   (gain_current),
    .offset_pending (offset_pending),
    .gain_pending   (gain_pending),
    .pending        (pending),
    .start_pass     (start_pass),
    .thresh_commit  (thresh_commit),
    .apply_taken    (apply_taken),
    .thr_ls         (thr_ls),
    .busy           (busy),
    .start_done     (start_done),
    .ready_apply    (ready_apply),
    .mean           (mean),
    .thresh         (thresh)
  );

endmodule
