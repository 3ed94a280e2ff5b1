// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int   CHAINS    = 9;
  localparam int   DEPTH     = 1 << 15;
  localparam real  PERIOD_NS = 40.0;
  localparam int   MARKER    = 8;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic         shift_clock = 1'b0;
  logic         rst_n       = 1'b1;
  logic         aresetn     = 1'b1;
  logic         scan_en     = 1'b1;
  logic         scan_mode   = 1'b1;
  logic [8:0]   scan_in     = '0;
  logic [8:0]   scan_out;

  logic         flag_valid;
  logic         flag_line_start;
  logic [103:0] flag_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  always #(PERIOD_NS / 2) shift_clock = !shift_clock;

  // Both clocks run in phase at the shift rate, and both resets stay
  // released, because in test mode the reset ports drive their domains
  // directly.
  crowberry_acc dut (
    .clk             (shift_clock),
    .rst_n           (rst_n),
    .pix_valid       (1'b0),
    .pix_line_start  (1'b0),
    .pix_data        (96'd0),
    .flag_valid      (flag_valid),
    .flag_line_start (flag_line_start),
    .flag_data       (flag_data),
    .aclk            (shift_clock),
    .aresetn         (aresetn),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (13'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (13'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Stimulus and expected lengths
  // ====================================================================

  logic [8:0]  stimulus [DEPTH];
  int          length   [CHAINS];
  int          cycles;
  string       stimulus_file;

  // ====================================================================
  // Shift and compare
  // ====================================================================

  int          mismatches   [CHAINS];
  int          unknowns     [CHAINS];
  int          first_bad    [CHAINS];
  logic        first_seen   [CHAINS];
  logic        first_wanted [CHAINS];
  int          marker_at    [CHAINS];
  int          zero_run     [CHAINS];
  int          failed_chains = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +stimulus and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > DEPTH) begin
      $display("SCAN ERROR: %0d cycles is outside 1 to %0d", cycles, DEPTH);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value >= cycles) begin
        $display("SCAN ERROR: +length%0d missing or outside 1 to %0d", chain, cycles - 1);
        $finish;
      end
      length[chain]     = value;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
      marker_at[chain]  = -1;
      zero_run[chain]   = 0;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // scan_out is sampled, and scan_in changed, at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic wanted;
        seen = scan_out[chain];

        // first 1 after a run of zeros, as the marker leaves the chain
        if (seen === 1'b1 && zero_run[chain] >= MARKER && marker_at[chain] < 0)
          marker_at[chain] = cycle - MARKER;
        zero_run[chain] = (seen === 1'b0) ? zero_run[chain] + 1 : 0;

        if (cycle >= length[chain]) begin
          wanted = stimulus[cycle - length[chain]][chain];
          if (seen !== wanted) begin
            mismatches[chain]++;
            if (seen !== 1'b0 && seen !== 1'b1)
              unknowns[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain]    = cycle;
              first_seen[chain]   = seen;
              first_wanted[chain] = wanted;
            end
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    // ==================================================================
    // Verdict
    // ==================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN CHAIN %0d PASS length %0d, %0d bits compared", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        string marker;
        if (marker_at[chain] < 0)
          marker = "marker never out";
        else
          marker = $sformatf("marker out after %0d shifts", marker_at[chain]);
        failed_chains++;
        $display("SCAN CHAIN %0d FAIL length %0d, %0d of %0d bits wrong (%0d X or Z), first at shift %0d: %b for %b, %s",
                 chain, length[chain], mismatches[chain], cycles - length[chain], unknowns[chain],
                 first_bad[chain], first_seen[chain], first_wanted[chain], marker);
      end
    end
    $display("SCAN DONE %0d of %0d chains failed, %0d shifts", failed_chains, CHAINS, cycles);
    $finish;
  end

endmodule
