// ----------------------------------------------------------------------
// crowberry_acc_tb.sv
// Self-checking top-level testbench of crowberry_acc
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module crowberry_acc_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int TAPS    = 2;
  localparam int L0      = 10;
  localparam int DEPTH   = 1 << 19;
  localparam int MAX_OPS = 1 << 14;

  localparam logic [12:0] ADDR_ID          = 13'h0000;
  localparam logic [12:0] ADDR_CTRL        = 13'h0004;
  localparam logic [12:0] ADDR_APPLY       = 13'h0008;
  localparam logic [12:0] ADDR_STATUS      = 13'h000C;
  localparam logic [12:0] ADDR_PITCH       = 13'h0010;
  localparam logic [12:0] ADDR_ALPHA       = 13'h0014;
  localparam logic [12:0] ADDR_TABLE_SEL   = 13'h0018;
  localparam logic [12:0] ADDR_LINE_ERRORS = 13'h001C;
  localparam logic [12:0] ADDR_CLAMP       = 13'h0020;
  localparam logic [12:0] ADDR_CLASS       = 13'h0040;
  localparam logic [12:0] ADDR_MEAN        = 13'h0060;
  localparam logic [12:0] ADDR_THRESH      = 13'h0080;
  localparam logic [12:0] ADDR_LANE        = 13'h0100;
  localparam logic [12:0] ADDR_TABLE_A     = 13'h1000;
  localparam logic [12:0] ADDR_TABLE_B     = 13'h1400;

  localparam logic [31:0] ID_VALUE       = 32'hACC0_0100 + TAPS;
  localparam logic [31:0] STATUS_DEFAULT = 32'h4000_0002;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // reference line: flat lanes with one spike column
  localparam int REF_COLUMN    = 128;
  localparam int REF_THRESHOLD = 200;
  localparam int LINE_PERIOD   = 272;

  // ====================================================================
  // Ports and design
  // ====================================================================

  // Declaration initializers: a start value set in an initial block would
  // give a falling edge at time 0 when the simulator starts from random values.
  logic         clk  = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;

  logic         pix_valid;
  logic         pix_line_start;
  logic [95:0]  pix_data;
  logic         flag_valid;
  logic         flag_line_start;
  logic [103:0] flag_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [12:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [12:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  crowberry_acc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .flag_valid      (flag_valid),
    .flag_line_start (flag_line_start),
    .flag_data       (flag_data),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  // State starts from declaration initializers, not from assignments in the
  // main initial block: Verilator carries such an assignment past calls to
  // tasks that wait, and then reads a stale value after them.

  real          period_ns;
  string        test_name;
  int           edge_index;
  int           base_edge;
  int           junk_end;
  int           reset_end;
  int           watchdog_cycles  = 1_000_000;

  // stimulus, expected and observed words, indexed by cycle
  logic [99:0]  pix_mem [DEPTH];
  logic [107:0] exp_mem [DEPTH];
  logic [107:0] alt_mem [DEPTH];
  logic [105:0] out_mem [DEPTH];
  logic [119:0] op_mem  [MAX_OPS];
  bit           core_low [DEPTH];
  bit           axi_low  [DEPTH];

  int           pix_count        = 0;
  int           exp_count        = 0;
  int           op_count         = 0;
  bit           has_alt          = 1'b0;
  bit           checking         = 1'b1;
  bit           monitor_on       = 1'b1;
  bit           finishing        = 1'b0;
  int           last_cycle       = -1;

  // per-line judgement against two expected files
  int           segment_start    = 0;
  bit           segment_main_ok  = 1'b1;
  bit           segment_alt_ok   = 1'b1;
  int           segment_main_bad = -1;
  int           segment_alt_bad  = -1;
  int           lines_main       = 0;
  int           lines_alt        = 0;
  int           lines_both       = 0;

  // AXI master and monitor
  bit           write_pending    = 1'b0;
  int           write_response   = -1;
  int           read_response    = -1;
  int           write_handshake  = -1;
  int           read_handshake   = -1;
  bit           read_pending     = 1'b0;
  int           ready_delay      = 0;
  int           areset_low_edges = 0;

  // responses of APPLY requests in a case
  int           apply_responses [$];

  // D held by the core, as set by the starts of a case
  int           pitch_shadow     = 1024;
  int           d_from  [$];
  int           d_value [$];

  // LANE registers all zero, as after aresetn
  bit           lanes_clean      = 1'b1;

  // reference-line latency per lane
  int           ref_lines        = 0;
  int           ref_latency_min [8];
  int           ref_latency_max [8];

  int           errors           = 0;
  int           shown            = 0;
  string        first_error      = "";

  // ====================================================================
  // Reporting
  // ====================================================================

  function automatic int cyc();
    return edge_index - base_edge;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    if (errors <= 30)
      $display("cycle %0d: ERROR %s", cyc(), reason);
  endfunction

  task automatic finish_run();
    if (finishing)
      forever @(negedge clk);
    // end between clock edges so that no other process prints after the verdict
    finishing = 1'b1;
    @(negedge clk);
    #1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
    forever @(negedge clk);
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  // aclk toggles on every clk rising edge, so it rises on clk edges 0, 2, 4 ...
  initial begin
    edge_index = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    forever begin
      #(period_ns / 2.0);
      edge_index = edge_index + 1;
      clk        = 1'b1;
      aclk       = !aclk;
      #(period_ns / 2.0);
      clk        = 1'b0;
    end
  end

  initial begin
    int limit;
    @(posedge clk);
    limit = watchdog_cycles;
    while (edge_index < limit) begin
      @(posedge clk);
      limit = watchdog_cycles;
    end
    fail($sformatf("watchdog after %0d cycles", limit));
    finish_run();
  end

  // ====================================================================
  // Stream: pins driven and results checked once per clk cycle
  // ====================================================================

  // Inputs change and outputs are sampled on the falling clk edge, in the
  // middle of the cycle, so cycle k's word is sampled by the block at
  // rising edge k and the results read here are those just before it.
  always @(negedge clk) begin : stream
    int k;
    k = cyc();
    if (finishing) begin
    end else if (k < 0) begin
      if (edge_index < junk_end)
        drive_junk();
      else if (edge_index == junk_end)
        clear_inputs();
      rst_n   = !(edge_index >= junk_end && edge_index < reset_end);
      aresetn = rst_n;
    end else if (k < DEPTH) begin
      out_mem[k] = {flag_valid, flag_line_start, flag_data};
      if (checking)
        check_word(k);
      last_cycle     = k;
      pix_valid      = pix_mem[k][97];
      pix_line_start = pix_mem[k][96];
      pix_data       = pix_mem[k][95:0];
      rst_n          = !core_low[k];
      aresetn        = !axi_low[k];
    end else begin
      fail("stimulus memory exhausted");
    end
  end

  task automatic clear_inputs();
    pix_valid      = 1'b0;
    pix_line_start = 1'b0;
    pix_data       = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;
  endtask

  // Random pins before the first reset leave the block in an arbitrary state.
  task automatic drive_junk();
    pix_valid      = 1'($urandom);
    pix_line_start = 1'($urandom);
    pix_data       = {$urandom, $urandom, $urandom};
    s_axi_awvalid  = 1'($urandom);
    s_axi_awaddr   = 13'($urandom);
    s_axi_wvalid   = 1'($urandom);
    s_axi_wdata    = $urandom;
    s_axi_wstrb    = 4'($urandom);
    s_axi_bready   = 1'($urandom);
    s_axi_arvalid  = 1'($urandom);
    s_axi_araddr   = 13'($urandom);
    s_axi_rready   = 1'($urandom);
  endtask

  function automatic string lane_differences(logic [103:0] want, logic [103:0] got);
    string text;
    text = "";
    for (int t = 0; t < 8; t++)
      if (want[13*t +: 13] !== got[13*t +: 13])
        text = {text, $sformatf(" lane%0d %04h/%04h", t, want[13*t +: 13], got[13*t +: 13])};
    return text;
  endfunction

  function automatic void report_word(int k, logic [105:0] want, logic [105:0] got, string source);
    shown++;
    if (shown <= 20)
      $display("cycle %0d: %s valid %b/%b line_start %b/%b (expected/got)%s",
               k, source, want[105], got[105], want[104], got[104],
               lane_differences(want[103:0], got[103:0]));
  endfunction

  task automatic check_word(int k);
    logic [105:0] got;
    logic [107:0] want;
    logic [107:0] other;
    bit           main_ok;
    bit           alt_ok;
    got     = out_mem[k];
    want    = exp_mem[k];
    main_ok = !want[106] || (want[105:0] === got);
    if (!(has_alt && k < exp_count)) begin
      if (!main_ok) begin
        report_word(k, want[105:0], got, "exp");
        fail($sformatf("output differs from the expected word at cycle %0d", k));
      end
    end else begin
      other  = alt_mem[k];
      alt_ok = !other[106] || (other[105:0] === got);
      if (want[106] && want[105] && want[104])
        close_segment(k);
      if (!main_ok && segment_main_bad < 0) begin
        segment_main_bad = k;
        report_word(k, want[105:0], got, "exp");
      end
      if (!alt_ok && segment_alt_bad < 0) begin
        segment_alt_bad = k;
        report_word(k, other[105:0], got, "exp_alt");
      end
      segment_main_ok &= main_ok;
      segment_alt_ok  &= alt_ok;
      if (k == exp_count - 1)
        close_segment(k + 1);
    end
  endtask

  function automatic void close_segment(int next_start);
    if (segment_start == 0 && segment_main_ok && segment_alt_ok)
      ;
    else if (segment_main_ok && segment_alt_ok)
      lines_both++;
    else if (segment_main_ok)
      lines_main++;
    else if (segment_alt_ok)
      lines_alt++;
    else
      fail($sformatf("output line from cycle %0d hits neither exp.hex (cycle %0d) nor exp_alt.hex (cycle %0d)",
                     segment_start, segment_main_bad, segment_alt_bad));
    segment_start    = next_start;
    segment_main_ok  = 1'b1;
    segment_alt_ok   = 1'b1;
    segment_main_bad = -1;
    segment_alt_bad  = -1;
  endfunction

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  function automatic bit axi_in_reset();
    int k;
    k = cyc();
    return (k < 0) ? 1'b1 : axi_low[k];
  endfunction

  task automatic to_sample_point();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  // drive point: the falling clk edge after an aclk rising edge
  task automatic to_drive_point();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  // first drive point from which a request is sampled at the first aclk
  // edge at or after cycle start_at, with aresetn high
  task automatic to_request_point(int start_at);
    do @(negedge clk); while (aclk !== 1'b1 || cyc() < start_at - 1 || axi_in_reset());
  endtask

  task automatic abandon();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    write_pending = 1'b0;
    read_pending  = 1'b0;
  endtask

  task automatic hang(string what);
    fail({what, " got no handshake"});
    finish_run();
  endtask

  task automatic axi_write(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int start_at, output logic [1:0] resp, output bit aborted);
    bit address_done;
    bit data_done;
    bit response_done;
    bit response_seen;
    bit address_now;
    bit data_now;
    int waited;
    int held;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    response_seen = 1'b0;
    aborted       = 1'b0;
    resp          = 2'b11;
    waited        = 0;
    held          = 0;

    to_request_point(start_at);
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = (ready_delay == 0);
    write_pending = 1'b1;

    while (!response_done) begin
      to_sample_point();
      if (axi_in_reset()) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      if (s_axi_bvalid) begin
        if (!(address_done && data_done))
          fail($sformatf("write response to 0x%04h before its address and data", addr));
        if (!response_seen) begin
          resp           = s_axi_bresp;
          response_seen  = 1'b1;
          write_response = cyc();
        end else if (s_axi_bresp !== resp)
          fail($sformatf("write response to 0x%04h changed from %b to %b while bready was low",
                         addr, resp, s_axi_bresp));
        response_done = s_axi_bready;
      end
      address_now = s_axi_awvalid && s_axi_awready;
      data_now    = s_axi_wvalid && s_axi_wready;
      if (!address_done && !data_done && address_now != data_now)
        fail($sformatf("awready and wready not raised together for 0x%04h", addr));
      if (address_now)
        write_handshake = cyc();

      to_drive_point();
      if (axi_in_reset()) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end
      if (response_done) begin
        s_axi_bready  = 1'b0;
        write_pending = 1'b0;
      end else if (response_seen) begin
        held++;
        s_axi_bready = (held >= ready_delay);
      end
      if (++waited > 400)
        hang($sformatf("write to 0x%04h", addr));
    end
    if (resp != OKAY && resp != SLVERR)
      fail($sformatf("write to 0x%04h: response %b is neither OKAY nor SLVERR", addr, resp));
  endtask

  task automatic axi_read(input logic [12:0] addr, input int start_at,
                          output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    bit address_done;
    bit response_done;
    bit response_seen;
    bit address_now;
    int waited;
    int held;
    address_done  = 1'b0;
    response_done = 1'b0;
    response_seen = 1'b0;
    aborted       = 1'b0;
    resp          = 2'b11;
    data          = '0;
    waited        = 0;
    held          = 0;

    to_request_point(start_at);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = (ready_delay == 0);
    read_pending  = 1'b1;

    while (!response_done) begin
      to_sample_point();
      if (axi_in_reset()) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      if (s_axi_rvalid) begin
        if (!address_done)
          fail($sformatf("read data from 0x%04h before its address", addr));
        if (!response_seen) begin
          data          = s_axi_rdata;
          resp          = s_axi_rresp;
          response_seen = 1'b1;
          read_response = cyc();
        end
        response_done = s_axi_rready;
      end
      address_now = s_axi_arvalid && s_axi_arready;
      if (address_now)
        read_handshake = cyc();

      to_drive_point();
      if (axi_in_reset()) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      if (address_now) begin
        s_axi_arvalid = 1'b0;
        address_done  = 1'b1;
      end
      if (response_done) begin
        s_axi_rready = 1'b0;
        read_pending = 1'b0;
      end else if (response_seen) begin
        held++;
        s_axi_rready = (held >= ready_delay);
      end
      if (++waited > 400)
        hang($sformatf("read of 0x%04h", addr));
    end
    if (resp != OKAY && resp != SLVERR)
      fail($sformatf("read of 0x%04h: response %b is neither OKAY nor SLVERR", addr, resp));
    if (resp == SLVERR && data != 0)
      fail($sformatf("read of 0x%04h: SLVERR with data 0x%08h", addr, data));
  endtask

  // Write and read presented in the same cycle: the write must be taken
  // first, so the read returns the value just written.
  task automatic axi_write_read(input logic [12:0] write_addr, input logic [31:0] write_data,
                                input logic [12:0] read_addr, output logic [31:0] read_data,
                                output logic [1:0] write_resp, output logic [1:0] read_resp);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_now;
    bit w_now;
    bit ar_now;
    int aw_edge;
    int ar_edge;
    int waited;
    aw_done = 0; w_done = 0; b_done = 0; ar_done = 0; r_done = 0;
    aw_edge = -1; ar_edge = -1; waited = 0;
    write_resp = 2'b11; read_resp = 2'b11; read_data = '0;

    to_request_point(0);
    s_axi_awaddr  = write_addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = write_data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = read_addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    write_pending = 1'b1;
    read_pending  = 1'b1;

    while (!(b_done && r_done)) begin
      to_sample_point();
      if (s_axi_bvalid && !b_done) begin
        if (!(aw_done && w_done))
          fail("write response before its address and data");
        write_resp = s_axi_bresp;
        b_done     = 1'b1;
      end
      if (s_axi_rvalid && !r_done) begin
        if (!ar_done)
          fail("read data before its address");
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
        r_done    = 1'b1;
      end
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now  = s_axi_wvalid && s_axi_wready;
      ar_now = s_axi_arvalid && s_axi_arready;
      if (aw_now)
        aw_edge = cyc();
      if (ar_now)
        ar_edge = cyc();

      to_drive_point();
      if (aw_now) begin s_axi_awvalid = 1'b0; aw_done = 1'b1; end
      if (w_now)  begin s_axi_wvalid  = 1'b0; w_done  = 1'b1; end
      if (ar_now) begin s_axi_arvalid = 1'b0; ar_done = 1'b1; end
      if (b_done) begin s_axi_bready  = 1'b0; write_pending = 1'b0; end
      if (r_done) begin s_axi_rready  = 1'b0; read_pending  = 1'b0; end
      if (++waited > 400)
        hang("write and read presented together");
    end
    if (ar_edge <= aw_edge)
      fail($sformatf("read address taken at cycle %0d, not after the write address at cycle %0d",
                     ar_edge, aw_edge));
  endtask

  // Protocol monitor, on the falling clk edge just before each aclk edge.
  always @(negedge clk) begin : axi_monitor
    int k;
    k = cyc();
    if (monitor_on && !finishing && aclk === 1'b0 && k >= 0 && k < DEPTH) begin
      areset_low_edges = axi_low[k] ? areset_low_edges + 1 : 0;
      if (areset_low_edges >= 4) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI handshake outputs not low during aresetn (aw %b w %b ar %b b %b r %b)",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end else if (areset_low_edges == 0) begin
        if (s_axi_bvalid && !write_pending)
          fail("write response with no write outstanding");
        if (s_axi_rvalid && !read_pending)
          fail("read data with no read outstanding");
      end
    end
  end

  // ====================================================================
  // Register access helpers
  // ====================================================================

  function automatic string resp_name(logic [1:0] resp);
    return (resp == OKAY) ? "OKAY" : (resp == SLVERR) ? "SLVERR" : $sformatf("%b", resp);
  endfunction

  task automatic write_expect(input logic [12:0] addr, input logic [31:0] data,
                              input logic [1:0] want, input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    bit         aborted;
    axi_write(addr, data, strb, 0, resp, aborted);
    if (aborted)
      fail($sformatf("write to 0x%04h cut by aresetn", addr));
    else if (resp != want)
      fail($sformatf("write 0x%08h (strobes %b) to 0x%04h: %s, expected %s",
                     data, strb, addr, resp_name(resp), resp_name(want)));
  endtask

  task automatic read_expect(input logic [12:0] addr, input logic [31:0] want,
                             input logic [1:0] want_resp = OKAY, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    axi_read(addr, 0, data, resp, aborted);
    if (aborted)
      fail($sformatf("read of 0x%04h cut by aresetn", addr));
    else if (resp != want_resp)
      fail($sformatf("read of 0x%04h: %s, expected %s", addr, resp_name(resp), resp_name(want_resp)));
    else if ((data & mask) != (want & mask))
      fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, want, mask));
  endtask

  task automatic read_value(input logic [12:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         aborted;
    axi_read(addr, 0, data, resp, aborted);
    if (aborted || resp != OKAY)
      fail($sformatf("read of 0x%04h: %s", addr, aborted ? "cut by aresetn" : resp_name(resp)));
  endtask

  task automatic poll(input logic [12:0] addr, input logic [31:0] want, input logic [31:0] mask,
                      input int start_at = 0);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    for (int n = 0; n < 2000; n++) begin
      axi_read(addr, (n == 0) ? start_at : 0, data, resp, aborted);
      if (aborted)
        return;
      if (resp == OKAY && (data & mask) == (want & mask))
        return;
    end
    fail($sformatf("poll of 0x%04h for 0x%08h (mask 0x%08h) ended at 0x%08h", addr, want, mask, data));
    finish_run();
  endtask

  // ====================================================================
  // Cycle helpers and reset scheduling
  // ====================================================================

  task automatic wait_cycle(int k);
    while (cyc() < k)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // reset pins low from cycle `at` for `aclk_cycles` aclk cycles
  function automatic void schedule_core_reset(int at, int aclk_cycles);
    for (int k = at; k < at + 2 * aclk_cycles; k++)
      core_low[k] = 1'b1;
  endfunction

  function automatic void schedule_axi_reset(int at, int aclk_cycles);
    for (int k = at; k < at + 2 * aclk_cycles; k++)
      axi_low[k] = 1'b1;
  endfunction

  function automatic int next_even(int k);
    return k + (k & 1);
  endfunction

  function automatic int next_odd(int k);
    return k + 1 - (k & 1);
  endfunction

  function automatic void dont_care(int from, int to);
    for (int k = from; k < to; k++)
      exp_mem[k][106] = 1'b0;
  endfunction

  // Outputs of a line cut by a core reset stop once the reset acts and
  // stay low, because the datapath restarts only on a new ENABLE. rst_n is
  // first sampled low at clk edge K1 = reset_at. flag_valid and
  // flag_line_start are cleared at K3, and flag_data at K4, so the word
  // seen after K3 still carries the data that was due.
  function automatic void drop_outputs(int reset_at, int to);
    logic [107:0] due;
    due = exp_mem[reset_at + 3];
    for (int k = reset_at + 3; k < to; k++)
      exp_mem[k] = {1'b0, 1'b1, 106'b0};
    exp_mem[reset_at + 3][106]   = due[106];
    exp_mem[reset_at + 3][103:0] = due[103:0];
  endfunction

  // ====================================================================
  // Reference lines
  // ====================================================================

  // Each lane is flat at its base value, with a spike at REF_COLUMN and a
  // partner pixel D columns to its right, which only the spike's right
  // neighbour sees. The partner column itself is never compared for D >= 64.
  function automatic logic [11:0] ref_base(int lane);
    case (lane)
      0:       return 12'd1000;
      1:       return 12'd2000;
      2:       return 12'd0;
      3:       return 12'd4095;
      4:       return 12'd500;
      5:       return 12'd500;
      6:       return 12'd3000;
      default: return 12'd123;
    endcase
  endfunction

  function automatic logic [11:0] ref_spike(int lane);
    case (lane)
      0:       return 12'd1300;
      1:       return 12'd2150;
      2:       return 12'd4095;
      3:       return 12'd0;
      4:       return 12'd700;
      5:       return 12'd299;
      6:       return 12'd2700;
      default: return 12'd2171;
    endcase
  endfunction

  // lane 1: equal magnitudes of opposite sign, lanes 4 and 6: one side
  // exactly at the threshold
  function automatic logic [11:0] ref_partner(int lane);
    case (lane)
      1:       return 12'd2300;
      4:       return 12'd450;
      6:       return 12'd2900;
      default: return ref_base(lane);
    endcase
  endfunction

  function automatic logic [11:0] saturate(int difference);
    if (difference > 2047)
      return 12'h7ff;
    if (difference < -2048)
      return 12'h800;
    return 12'(difference);
  endfunction

  function automatic logic [12:0] ref_result(int lane, int threshold);
    int left;
    int right;
    int left_mag;
    int right_mag;
    left      = int'(ref_spike(lane)) - int'(ref_base(lane));
    right     = int'(ref_spike(lane)) - int'(ref_partner(lane));
    left_mag  = (left < 0) ? -left : left;
    right_mag = (right < 0) ? -right : right;
    return {left_mag > threshold && right_mag > threshold,
            saturate((left_mag <= right_mag) ? left : right)};
  endfunction

  task automatic put_reference_line(int start, int d, int threshold, bit accepted);
    logic [95:0]  word;
    logic [103:0] result;
    if (d < 64 || d > 127)
      fail($sformatf("reference line needs 64 <= D <= 127, not %0d", d));
    for (int c = 0; c < 256; c++) begin
      for (int t = 0; t < 8; t++)
        word[12*t +: 12] = (c == REF_COLUMN) ? ref_spike(t) :
                           (c == REF_COLUMN + d) ? ref_partner(t) : ref_base(t);
      pix_mem[start + c] = {2'b00, 1'b1, c == 0, word};
      if (accepted) begin
        result = '0;
        if (c == REF_COLUMN)
          for (int t = 0; t < 8; t++)
            result[13*t +: 13] = ref_result(t, threshold);
        exp_mem[start + c + d + L0] = {1'b0, 1'b1, 1'b1, c == 0, result};
      end
    end
  endtask

  task automatic put_flat_line(int start, int d, logic [11:0] value, bit accepted);
    for (int c = 0; c < 256; c++) begin
      pix_mem[start + c] = {2'b00, 1'b1, c == 0, {8{value}}};
      if (accepted)
        exp_mem[start + c + d + L0] = {1'b0, 1'b1, 1'b1, c == 0, 104'b0};
    end
  endtask

  // Per-lane latency, from the spike on the west pins to the first nonzero
  // result of its lane on the east pins.
  task automatic measure_reference(int start, int d);
    int spike_at;
    int found;
    spike_at = start + REF_COLUMN;
    wait_cycle(spike_at + d + L0 + 40);
    for (int t = 0; t < 8; t++) begin
      found = -1;
      for (int k = spike_at; k < spike_at + d + L0 + 40 && found < 0; k++)
        if (out_mem[k][13*t +: 13] != 0)
          found = k - spike_at;
      if (found != d + L0)
        fail($sformatf("lane %0d: reference spike result after %0d cycles, expected D + %0d = %0d",
                       t, found, L0, d + L0));
      if (ref_lines == 0 || found - d < ref_latency_min[t])
        ref_latency_min[t] = found - d;
      if (ref_lines == 0 || found - d > ref_latency_max[t])
        ref_latency_max[t] = found - d;
    end
    ref_lines++;
  endtask

  task automatic zero_lanes();
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 5; r++)
        write_expect(ADDR_LANE + 13'(32 * t + 4 * r), 32'h0, OKAY);
    lanes_clean = 1'b1;
  endtask

  // Stop, load pitch, threshold and a clean spike column, and start.
  task automatic start_reference(input int pitch, input int threshold, output int d);
    logic [31:0] status;
    logic [12:0] shadow_base;
    bit          shadow;
    write_expect(ADDR_CTRL, 32'h0, OKAY);
    poll(ADDR_STATUS, 32'h2, 32'h3);
    write_expect(ADDR_PITCH, pitch, OKAY);
    write_expect(ADDR_CLASS, threshold, OKAY);
    if (!lanes_clean)
      zero_lanes();
    read_value(ADDR_STATUS, status);
    shadow      = !status[4];
    shadow_base = shadow ? ADDR_TABLE_B : ADDR_TABLE_A;
    write_expect(shadow_base + 13'(4 * REF_COLUMN), 32'h0, OKAY);
    write_expect(ADDR_TABLE_SEL, 32'(shadow), OKAY);
    write_expect(ADDR_CTRL, 32'h1, OKAY);
    poll(ADDR_STATUS, 32'h1, 32'h1);
    d = (pitch + 8) >> 4;
    read_expect(ADDR_STATUS, {1'b0, 7'(d), 19'b0, shadow, 4'b0001}, OKAY, 32'h7f00_0013);
  endtask

  // A started block with a reference line run through and checked.
  task automatic reference_check(input int pitch, input int threshold);
    int d;
    int start;
    start_reference(pitch, threshold, d);
    start = cyc() + 8;
    put_reference_line(start, d, threshold, 1'b1);
    measure_reference(start, d);
    wait_cycle(start + 256 + d + L0 + 4);
  endtask

  // ====================================================================
  // Case files
  // ====================================================================

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit loaded);
    string dir;
    string settings;
    dir    = {"tests/cases/", name, "/"};
    loaded = 1'b0;
    if (!file_exists({dir, "pix.hex"}) || !file_exists({dir, "exp.hex"}) || !file_exists({dir, "axi.hex"})) begin
      fail({"case files missing in ", dir});
      return;
    end
    has_alt  = file_exists({dir, "exp_alt.hex"});
    settings = has_alt ? ", two settings" : "";

    for (int k = 0; k < DEPTH; k++) begin
      pix_mem[k] = {2'b11, 98'b0};
      exp_mem[k] = {1'b1, 107'b0};
      alt_mem[k] = {1'b1, 107'b0};
    end
    for (int i = 0; i < MAX_OPS; i++)
      op_mem[i] = {32'b0, 4'hf, 84'b0};
    $readmemh({dir, "pix.hex"}, pix_mem);
    $readmemh({dir, "exp.hex"}, exp_mem);
    $readmemh({dir, "axi.hex"}, op_mem);
    if (has_alt)
      $readmemh({dir, "exp_alt.hex"}, alt_mem);

    pix_count = 0;
    while (pix_count < DEPTH && pix_mem[pix_count][99:98] == 2'b00)
      pix_count++;
    exp_count = 0;
    while (exp_count < DEPTH && exp_mem[exp_count][107] == 1'b0)
      exp_count++;
    op_count = 0;
    while (op_count < MAX_OPS && op_mem[op_count][87:84] != 4'hf)
      op_count++;
    if (has_alt)
      for (int k = 0; k < exp_count; k++)
        if (alt_mem[k][107])
          fail("exp_alt.hex is shorter than exp.hex");
    if (exp_count < pix_count + L0)
      fail($sformatf("exp.hex has %0d words for %0d stimulus words", exp_count, pix_count));

    for (int k = pix_count; k < DEPTH; k++)
      pix_mem[k] = '0;
    for (int k = exp_count; k < DEPTH; k++)
      exp_mem[k] = {1'b0, 1'b1, 106'b0};

    // resets are pin events on the cycle grid and never wait for the AXI master
    for (int i = 0; i < op_count; i++) begin
      if (op_mem[i][87:84] == 4'h4)
        schedule_axi_reset(int'(op_mem[i][119:88]), int'(op_mem[i][67:36]));
      if (op_mem[i][87:84] == 4'h5)
        schedule_core_reset(int'(op_mem[i][119:88]), int'(op_mem[i][67:36]));
    end
    $display("case %s: %0d stimulus words, %0d expected words, %0d AXI operations%s",
             name, pix_count, exp_count, op_count, settings);
    loaded = 1'b1;
  endtask

  task automatic note_write(logic [12:0] addr, logic [31:0] data, logic [3:0] strb, int at);
    logic [31:0] pitch;
    pitch = 32'(pitch_shadow);
    if (addr[12:2] == ADDR_PITCH[12:2]) begin
      if (strb[0]) pitch[7:0]  = data[7:0];
      if (strb[1]) pitch[10:8] = data[10:8];
      pitch_shadow = int'(pitch[10:0]);
    end
    if (addr[12:2] == ADDR_CTRL[12:2] && strb[0] && data[0]) begin
      d_from.push_back(at);
      d_value.push_back((pitch_shadow + 8) >> 4);
    end
  endtask

  function automatic int d_at(int k);
    int d;
    d = 64;
    foreach (d_from[i])
      if (d_from[i] <= k)
        d = d_value[i];
    return d;
  endfunction

  task automatic run_case_ops();
    logic [119:0] op;
    logic [3:0]   kind;
    logic [12:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [1:0]   want;
    logic [31:0]  got;
    logic [1:0]   resp;
    bit           aborted;
    bit           matched;
    bit           trace;
    int           at;
    trace = $test$plusargs("trace_axi");
    for (int i = 0; i < op_count; i++) begin
      op   = op_mem[i];
      at   = int'(op[119:88]);
      kind = op[87:84];
      addr = op[80:68];
      data = op[67:36];
      mask = op[35:4];
      want = op[1:0];
      case (kind)
        4'h1: begin
          axi_write(addr, data, mask[3:0], at, resp, aborted);
          if (!aborted && resp != want)
            fail($sformatf("operation %0d: write 0x%08h to 0x%04h got %s, expected %s",
                           i, data, addr, resp_name(resp), resp_name(want)));
          if (!aborted && resp == OKAY)
            note_write(addr, data, mask[3:0], cyc());
          if (!aborted && resp == OKAY && addr[12:2] == ADDR_APPLY[12:2] && mask[0] && data[0])
            apply_responses.push_back(write_response);
        end
        4'h2: begin
          axi_read(addr, at, got, resp, aborted);
          if (!aborted && (resp != want || (got & mask) != (data & mask)))
            fail($sformatf("operation %0d: read of 0x%04h got 0x%08h %s, expected 0x%08h %s (mask 0x%08h)",
                           i, addr, got, resp_name(resp), data, resp_name(want), mask));
        end
        4'h3: begin
          matched = 1'b0;
          for (int n = 0; n < 2000 && !matched; n++) begin
            axi_read(addr, (n == 0) ? at : 0, got, resp, aborted);
            matched = aborted || (resp == OKAY && (got & mask) == (data & mask));
          end
          if (!matched) begin
            fail($sformatf("operation %0d: poll of 0x%04h for 0x%08h (mask 0x%08h) ended at 0x%08h",
                           i, addr, data, mask, got));
            finish_run();
          end
        end
        4'h4: pitch_shadow = 1024;
        4'h5: begin
          d_from.push_back(at);
          d_value.push_back(64);
        end
        default: fail($sformatf("operation %0d: unknown kind %h", i, kind));
      endcase
      if (trace)
        $display("operation %0d kind %0h at %0d addr 0x%04h done at cycle %0d", i, kind, at, addr, cyc());
    end
  endtask

  // Latency of every line from its line start on the west pins to its
  // flag_line_start on the east pins, and the offset of each lane's data
  // against those flags.
  task automatic analyse_case(input bit figures);
    int    west [$];
    int    lines;
    int    unpaired;
    int    latency;
    int    latency_min;
    int    latency_max;
    int    found;
    int    candidates;
    int    lane_shift [8];
    int    best;
    int    hits;
    int    total;
    int    words;
    int    span;
    int    first_valid;
    int    last_valid;
    int    d_status;
    int    worst;
    logic [31:0] status;
    logic [12:0] want;
    string text;

    for (int k = 0; k < pix_count; k++)
      if (pix_mem[k][97] && pix_mem[k][96])
        west.push_back(k);

    lines = 0; unpaired = 0; latency_min = 1 << 30; latency_max = -1;
    for (int m = 0; m <= last_cycle; m++) begin
      if (out_mem[m][105] && out_mem[m][104]) begin
        found = -1; candidates = 0;
        foreach (west[i])
          if (m - west[i] >= 1 && m - west[i] < LINE_PERIOD) begin
            found = west[i];
            candidates++;
          end
        if (candidates != 1) begin
          unpaired++;
        end else begin
          latency = m - found;
          lines++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != d_at(found) + L0)
            fail($sformatf("line from cycle %0d: latency %0d, expected D + %0d = %0d",
                           found, latency, L0, d_at(found) + L0));
        end
      end
    end

    text = "";
    for (int t = 0; t < 8; t++) begin
      lane_shift[t] = 99;
      best = -1; total = 0;
      for (int shift = -3; shift <= 3; shift++) begin
        hits = 0;
        for (int k = 3; k < exp_count - 3; k++) begin
          want = exp_mem[k][13*t +: 13];
          if (exp_mem[k][106] && exp_mem[k][105] && want != 0) begin
            if (shift == 0) total++;
            if (out_mem[k + shift][13*t +: 13] == want) hits++;
          end
        end
        if (hits > best || (hits == best && shift == 0)) begin
          best = hits;
          lane_shift[t] = shift;
        end
      end
      if (total == 0)
        lane_shift[t] = 0;
      if (lane_shift[t] != 0)
        fail($sformatf("lane %0d data lies %0d cycles from its line's flags", t, lane_shift[t]));
      text = {text, $sformatf(" %0d", lane_shift[t])};
    end
    $display("latency: %0d lines paired, %0d to %0d cycles pin to pin, %0d line starts unpaired, lane offsets%s",
             lines, latency_min, latency_max, unpaired, text);
    if (has_alt)
      $display("lines matching exp.hex only %0d, exp_alt.hex only %0d, both %0d",
               lines_main, lines_alt, lines_both);

    if (figures) begin
      read_value(ADDR_STATUS, status);
      d_status = int'(status[30:24]);
      if (lines == 0)
        fail("no output line to measure");
      worst = latency_max;
      for (int t = 0; t < 8; t++)
        if (latency_max + lane_shift[t] > worst)
          worst = latency_max + lane_shift[t];

      words = 0; span = 0; first_valid = -1; last_valid = -1;
      for (int m = 0; m <= last_cycle; m++) begin
        if (out_mem[m][105] && out_mem[m][104] && first_valid >= 0) begin
          span += last_valid - first_valid + 1;
          first_valid = -1;
        end
        if (out_mem[m][105]) begin
          words++;
          if (first_valid < 0) first_valid = m;
          last_valid = m;
        end
      end
      if (first_valid >= 0)
        span += last_valid - first_valid + 1;
      if (span == 0)
        fail("no output word to measure");
      else
        $display("FIGURE mpixels_per_s %0.2f", 8.0 * words / (span * period_ns * 1.0e-3));
      $display("FIGURE latency_over_pitch_cycles %0d", worst - d_status);
      if (worst - d_status != L0)
        fail($sformatf("latency over pitch is %0d cycles, expected %0d", worst - d_status, L0));
    end
  endtask

  // Every cycle of the band of the specification, Section 4.2, in which
  // an apply may be taken at either line must hold an APPLY response.
  task automatic check_apply_band(int low, int high);
    int west [$];
    int hits [];
    int offset;
    int missing;
    for (int k = 0; k < pix_count; k++)
      if (pix_mem[k][97] && pix_mem[k][96])
        west.push_back(k);
    hits = new[high - low + 1];
    foreach (apply_responses[i])
      foreach (west[j]) begin
        offset = apply_responses[i] - west[j] - d_at(west[j]);
        if (offset >= low && offset <= high)
          hits[offset - low]++;
      end
    missing = 0;
    foreach (hits[i])
      if (hits[i] == 0) begin
        missing++;
        fail($sformatf("no APPLY response %0d cycles after s + D", i + low));
      end
    $display("APPLY responses: %0d, in %0d of the %0d cycles from s + D - %0d to s + D + %0d",
             apply_responses.size(), hits.size() - missing, hits.size(), -low, high);
  endtask

  task automatic run_case(string name, bit figures);
    bit loaded;
    int end_cycle;
    lanes_clean = 1'b0;
    load_case(name, loaded);
    if (!loaded)
      return;
    watchdog_cycles = base_edge + exp_count + 200_000;
    wait_cycle(0);
    run_case_ops();
    end_cycle = (pix_count > exp_count) ? pix_count : exp_count;
    wait_cycle(end_cycle + 4);
    analyse_case(figures);
    if (name == "apply_race")
      check_apply_band(-27, 35);
    has_alt = 1'b0;
  endtask

  // ====================================================================
  // Directed: registers
  // ====================================================================

  function automatic logic [31:0] sign_extend(logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (32'h1 << width) - 1;
    return value[width - 1] ? (value | ~mask) : (value & mask);
  endfunction

  function automatic int lane_width(int r);
    case (r)
      0, 1:    return 20;
      2, 3:    return 24;
      default: return 16;
    endcase
  endfunction

  function automatic logic [12:0] lane_addr(int t, int r);
    return ADDR_LANE + 13'(32 * t + 4 * r);
  endfunction

  task automatic check_defaults();
    read_expect(ADDR_ID,          ID_VALUE);
    read_expect(ADDR_CTRL,        32'h0);
    read_expect(ADDR_APPLY,       32'h0);
    read_expect(ADDR_STATUS,      STATUS_DEFAULT);
    read_expect(ADDR_PITCH,       32'd1024);
    read_expect(ADDR_ALPHA,       32'd4);
    read_expect(ADDR_TABLE_SEL,   32'h0);
    read_expect(ADDR_LINE_ERRORS, 32'h0);
    read_expect(ADDR_CLAMP,       32'h0);
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDR_CLASS  + 13'(4 * k), 32'h0000_0fff);
      read_expect(ADDR_MEAN   + 13'(4 * k), 32'h0);
      read_expect(ADDR_THRESH + 13'(4 * k), 32'h0);
    end
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 5; r++)
        read_expect(lane_addr(t, r), 32'h0);
  endtask

  // every shadowed register gets its own value, so a decode alias shows
  task automatic check_shadowed_read_write();
    logic [31:0] value;
    lanes_clean = 1'b0;
    for (int k = 0; k < 8; k++) begin
      write_expect(ADDR_CLASS + 13'(4 * k), 32'hf000_f000 | (32'(16 * k + 3) << 16) | 32'(100 * k + 7), OKAY);
    end
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 5; r++) begin
        value = (32'h1 << (lane_width(r) - 1)) | 32'(t * 8 + r + 1);
        write_expect(lane_addr(t, r), value | 32'ha5a0_0000 & ~((32'h1 << lane_width(r)) - 1), OKAY);
      end
    for (int k = 0; k < 8; k++)
      read_expect(ADDR_CLASS + 13'(4 * k), (32'(16 * k + 3) << 16) | 32'(100 * k + 7));
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 5; r++)
        read_expect(lane_addr(t, r),
                    sign_extend((32'h1 << (lane_width(r) - 1)) | 32'(t * 8 + r + 1), lane_width(r)));

    // positive full-scale values with junk above the field
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 5; r++) begin
        value = (32'h1 << (lane_width(r) - 1)) - 1 - 32'(t);
        write_expect(lane_addr(t, r), value | (32'h5a5a_5a5a & ~((32'h1 << lane_width(r)) - 1)), OKAY);
        read_expect(lane_addr(t, r), value);
      end
  endtask

  task automatic check_value_rules();
    // PITCH range and ignored upper bits
    write_expect(ADDR_PITCH, 32'd128, OKAY);
    read_expect(ADDR_PITCH, 32'd128);
    write_expect(ADDR_PITCH, 32'd127, SLVERR);
    read_expect(ADDR_PITCH, 32'd128);
    write_expect(ADDR_PITCH, 32'd1936, OKAY);
    read_expect(ADDR_PITCH, 32'd1936);
    write_expect(ADDR_PITCH, 32'd1937, SLVERR);
    write_expect(ADDR_PITCH, 32'd2047, SLVERR);
    write_expect(ADDR_PITCH, 32'd0, SLVERR);
    read_expect(ADDR_PITCH, 32'd1936);
    write_expect(ADDR_PITCH, 32'hffff_f890, OKAY);
    read_expect(ADDR_PITCH, 32'h0000_0090);

    // PITCH strobes: the range check sees the register after the write
    write_expect(ADDR_PITCH, 32'h0000_0400, OKAY);
    write_expect(ADDR_PITCH, 32'h0000_0007, OKAY, 4'b0001);
    read_expect(ADDR_PITCH, 32'h0000_0407);
    write_expect(ADDR_PITCH, 32'h0000_0000, SLVERR, 4'b0010);
    read_expect(ADDR_PITCH, 32'h0000_0407);
    write_expect(ADDR_PITCH, 32'h0000_ff00, OKAY, 4'b0010);
    read_expect(ADDR_PITCH, 32'h0000_0707);
    write_expect(ADDR_PITCH, 32'h0000_00ff, SLVERR, 4'b0001);
    read_expect(ADDR_PITCH, 32'h0000_0707);
    write_expect(ADDR_PITCH, 32'hffff_ffff, OKAY, 4'b1100);
    read_expect(ADDR_PITCH, 32'h0000_0707);
    write_expect(ADDR_PITCH, 32'd1024, OKAY);

    // ALPHA range
    write_expect(ADDR_ALPHA, 32'd8, OKAY);
    read_expect(ADDR_ALPHA, 32'd8);
    write_expect(ADDR_ALPHA, 32'd9, SLVERR);
    write_expect(ADDR_ALPHA, 32'd15, SLVERR);
    read_expect(ADDR_ALPHA, 32'd8);
    write_expect(ADDR_ALPHA, 32'd0, OKAY);
    read_expect(ADDR_ALPHA, 32'd0);
    write_expect(ADDR_ALPHA, 32'hffff_fff3, OKAY);
    read_expect(ADDR_ALPHA, 32'd3);
    write_expect(ADDR_ALPHA, 32'd4, OKAY);

    // TABLE_SEL
    write_expect(ADDR_TABLE_SEL, 32'hffff_ffff, OKAY);
    read_expect(ADDR_TABLE_SEL, 32'h1);
    write_expect(ADDR_TABLE_SEL, 32'hffff_fffe, OKAY);
    read_expect(ADDR_TABLE_SEL, 32'h0);

    // byte strobes and sign extension on STEP_R0 of lane 2
    write_expect(lane_addr(2, 2), 32'h0012_3456, OKAY);
    write_expect(lane_addr(2, 2), 32'haabb_ccdd, OKAY, 4'b0100);
    read_expect(lane_addr(2, 2), 32'hffbb_3456);
    write_expect(lane_addr(2, 2), 32'haabb_ccdd, OKAY, 4'b0001);
    read_expect(lane_addr(2, 2), 32'hffbb_34dd);
    write_expect(lane_addr(2, 2), 32'h0000_0000, OKAY, 4'b1000);
    read_expect(lane_addr(2, 2), 32'hffbb_34dd);
    write_expect(lane_addr(2, 2), 32'h0000_0000, OKAY, 4'b0000);
    read_expect(lane_addr(2, 2), 32'hffbb_34dd);

    // CLASS gain byte alone
    write_expect(ADDR_CLASS + 13'd20, 32'h0000_0123, OKAY);
    write_expect(ADDR_CLASS + 13'd20, 32'h0099_0fff, OKAY, 4'b0100);
    read_expect(ADDR_CLASS + 13'd20, 32'h0099_0123);

    // ignored address bits 1:0
    read_expect(ADDR_ID + 13'd1, ID_VALUE);
    read_expect(ADDR_ID + 13'd3, ID_VALUE);
    write_expect(ADDR_PITCH + 13'd2, 32'd1000, OKAY);
    read_expect(ADDR_PITCH + 13'd1, 32'd1000);
    write_expect(ADDR_PITCH, 32'd1024, OKAY);
  endtask

  task automatic check_refused_writes();
    logic [12:0] unlisted [16];
    unlisted = '{13'h0024, 13'h0028, 13'h0030, 13'h003c, 13'h00a0, 13'h00c4, 13'h00fc,
                 13'h0114, 13'h0118, 13'h011c, 13'h01fc, 13'h0200, 13'h0800, 13'h0ffc,
                 13'h1800, 13'h1ffc};

    // read-only registers
    write_expect(ADDR_ID, 32'h0, SLVERR);
    write_expect(ADDR_STATUS, 32'hffff_ffff, SLVERR);
    write_expect(ADDR_LINE_ERRORS, 32'h0000_ffff, SLVERR);
    for (int k = 0; k < 8; k++) begin
      write_expect(ADDR_MEAN + 13'(4 * k), 32'h0001_0000, SLVERR);
      write_expect(ADDR_THRESH + 13'(4 * k), 32'h0000_0100, SLVERR);
    end
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, STATUS_DEFAULT);
    read_expect(ADDR_LINE_ERRORS, 32'h0);
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDR_MEAN + 13'(4 * k), 32'h0);
      read_expect(ADDR_THRESH + 13'(4 * k), 32'h0);
    end

    // write one to clear, on a clear register
    write_expect(ADDR_CLAMP, 32'h0000_00ff, OKAY);
    read_expect(ADDR_CLAMP, 32'h0);

    // unlisted addresses
    foreach (unlisted[i]) begin
      read_expect(unlisted[i], 32'h0, SLVERR);
      write_expect(unlisted[i], 32'hffff_ffff, SLVERR);
    end

    // a stopped datapath ignores APPLY.REQUEST
    write_expect(ADDR_APPLY, 32'h1, OKAY);
    read_expect(ADDR_APPLY, 32'h0);
  endtask

  // Responses held with the ready low for three cycles, and the write
  // response must not change meanwhile. The read before each write leaves
  // the read decode with the other outcome, so a write response that
  // follows the decode after the accept cycle is seen.
  task automatic check_late_ready();
    ready_delay = 3;
    read_expect(ADDR_ID, ID_VALUE);
    write_expect(ADDR_ID, 32'h0, SLVERR);
    read_expect(13'h0024, 32'h0, SLVERR);
    write_expect(ADDR_CLAMP, 32'h0000_00ff, OKAY);
    read_expect(ADDR_ID, ID_VALUE);
    write_expect(13'h0800, 32'hffff_ffff, SLVERR);
    ready_delay = 0;
  endtask

  task automatic check_tables();
    logic [31:0] active_word;

    // after reset A is active and B the shadow
    write_expect(ADDR_TABLE_B, 32'h1122_3344, OKAY);
    write_expect(ADDR_TABLE_B + 13'd4, 32'h5566_7788, OKAY);
    write_expect(ADDR_TABLE_B + 13'h1fc, 32'h99aa_bbcc, OKAY);
    write_expect(ADDR_TABLE_B + 13'h3fc, 32'hddee_ff00, OKAY);
    write_expect(ADDR_TABLE_B, 32'haabb_ccdd, OKAY, 4'b1010);
    read_expect(ADDR_TABLE_B, 32'haa22_cc44);
    read_expect(ADDR_TABLE_B + 13'd4, 32'h5566_7788);
    read_expect(ADDR_TABLE_B + 13'h1fc, 32'h99aa_bbcc);
    read_expect(ADDR_TABLE_B + 13'h3fc, 32'hddee_ff00);
    read_value(ADDR_TABLE_A + 13'd8, active_word);
    write_expect(ADDR_TABLE_A + 13'd8, ~active_word, SLVERR);
    read_expect(ADDR_TABLE_A + 13'd8, active_word);
  endtask

  // running: B active, PITCH refused, apply pending refuses the shadowed set
  task automatic check_running_rules();
    int          d;
    int          start;
    logic [31:0] active_word;
    zero_lanes();
    write_expect(ADDR_TABLE_SEL, 32'h1, OKAY);
    write_expect(ADDR_CTRL, 32'h1, OKAY);
    poll(ADDR_STATUS, 32'h1, 32'h1);
    read_expect(ADDR_STATUS, 32'h4000_0011);
    read_expect(ADDR_CTRL, 32'h1);
    read_expect(ADDR_APPLY, 32'h0);
    write_expect(ADDR_PITCH, 32'd1024, SLVERR);
    read_value(ADDR_TABLE_B + 13'd4, active_word);
    write_expect(ADDR_TABLE_B + 13'd4, 32'h0, SLVERR);
    read_expect(ADDR_TABLE_B + 13'd4, active_word);
    write_expect(ADDR_TABLE_A + 13'd12, 32'h0bad_cafe, OKAY);
    read_expect(ADDR_TABLE_A + 13'd12, 32'h0bad_cafe);

    write_expect(ADDR_APPLY, 32'h1, OKAY);
    read_expect(ADDR_APPLY, 32'h1);
    write_expect(ADDR_APPLY, 32'h1, OKAY);
    write_expect(ADDR_ALPHA, 32'd2, SLVERR);
    write_expect(ADDR_TABLE_SEL, 32'h0, SLVERR);
    write_expect(ADDR_CLASS + 13'd12, 32'h0000_0001, SLVERR);
    write_expect(lane_addr(5, 4), 32'h0000_0001, SLVERR);
    write_expect(lane_addr(0, 0), 32'h0000_0001, SLVERR);
    write_expect(ADDR_TABLE_A + 13'd12, 32'h0, SLVERR);
    write_expect(ADDR_TABLE_B + 13'd16, 32'h0, SLVERR);
    write_expect(ADDR_PITCH, 32'd512, SLVERR);
    read_expect(ADDR_ALPHA, 32'd4);
    read_expect(ADDR_TABLE_SEL, 32'h1);
    read_expect(ADDR_CLASS + 13'd12, 32'h0033_0133);
    read_expect(ADDR_TABLE_A + 13'd12, 32'h0bad_cafe);

    // three flat lines: the apply is taken at the second
    d     = 64;
    start = cyc() + 16;
    for (int n = 0; n < 3; n++)
      put_flat_line(start + n * LINE_PERIOD, d, 12'd1500 + 12'(n), 1'b1);
    wait_cycle(start + 2 * LINE_PERIOD + 4);
    read_expect(ADDR_APPLY, 32'h0);
    write_expect(ADDR_ALPHA, 32'd2, OKAY);
    read_expect(ADDR_LINE_ERRORS, 32'h0);
    read_expect(ADDR_CLAMP, 32'h0);
    wait_cycle(start + 3 * LINE_PERIOD + d + L0);

    write_expect(ADDR_CTRL, 32'h0, OKAY);
    poll(ADDR_STATUS, 32'h2, 32'h3);
    read_expect(ADDR_STATUS, 32'h4000_0012);
    write_expect(ADDR_ALPHA, 32'd4, OKAY);
  endtask

  task automatic check_write_read_together();
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    axi_write_read(lane_addr(3, 0), 32'h0001_2345, lane_addr(3, 0), data, write_resp, read_resp);
    if (write_resp != OKAY || read_resp != OKAY || data != 32'h0001_2345)
      fail($sformatf("write and read together: %s/%s, read 0x%08h, expected 0x00012345",
                     resp_name(write_resp), resp_name(read_resp), data));
    axi_write_read(ADDR_TABLE_B + 13'd40, 32'h7654_3210, ADDR_TABLE_B + 13'd40, data, write_resp, read_resp);
    if (write_resp != OKAY || read_resp != OKAY || data != 32'h7654_3210)
      fail($sformatf("table write and read together: %s/%s, read 0x%08h, expected 0x76543210",
                     resp_name(write_resp), resp_name(read_resp), data));
    axi_write_read(ADDR_STATUS, 32'h0, ADDR_ID, data, write_resp, read_resp);
    if (write_resp != SLVERR || read_resp != OKAY || data != ID_VALUE)
      fail("refused write and read together");
  endtask

  // a long core reset: core resources refuse, AXI registers stay
  task automatic check_core_reset_access(int aclk_cycles);
    logic [31:0] status;
    logic [12:0] word_addr;
    int          at;
    read_value(ADDR_STATUS, status);
    word_addr = (status[4] ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'd40;
    write_expect(word_addr, 32'h7654_3210, OKAY);
    write_expect(ADDR_PITCH, 32'd1500, OKAY);
    write_expect(ADDR_CLASS + 13'd28, 32'h0011_0222, OKAY);
    at = next_even(cyc() + 8);
    schedule_core_reset(at, aclk_cycles);
    wait_cycle(at + 12);
    read_expect(ADDR_CTRL, 32'h100);
    read_expect(ADDR_STATUS, 32'h0, SLVERR);
    read_expect(ADDR_LINE_ERRORS, 32'h0, SLVERR);
    read_expect(ADDR_CLAMP, 32'h0, SLVERR);
    read_expect(ADDR_MEAN + 13'd8, 32'h0, SLVERR);
    read_expect(ADDR_THRESH + 13'd20, 32'h0, SLVERR);
    read_expect(ADDR_TABLE_A + 13'd40, 32'h0, SLVERR);
    read_expect(ADDR_TABLE_B + 13'd40, 32'h0, SLVERR);
    write_expect(ADDR_CLAMP, 32'hff, SLVERR);
    write_expect(ADDR_TABLE_B + 13'd40, 32'h0, SLVERR);
    write_expect(ADDR_TABLE_A + 13'd40, 32'h0, SLVERR);
    write_expect(ADDR_CTRL, 32'h1, OKAY);
    read_expect(ADDR_CTRL, 32'h100);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_PITCH, 32'd1500);
    read_expect(ADDR_CLASS + 13'd28, 32'h0011_0222);
    if (cyc() >= at + 2 * aclk_cycles)
      fail("core reset too short for its access checks");
    wait_cycle(at + 2 * aclk_cycles + 8);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, STATUS_DEFAULT);
    read_expect(ADDR_PITCH, 32'd1500);
    read_expect(word_addr, 32'h7654_3210);
    write_expect(ADDR_PITCH, 32'd1024, OKAY);
  endtask

  // Section 4.2 bounds, judged on the flags of the lines: a response at
  // w <= s + D - 28 is taken at the next line, one at w >= s + D + 36 at
  // the line after. Lanes flag at threshold 200 and not at 1000. The first
  // apply also swaps the tables, whose reference words are both clean.
  task automatic expect_lines(int start, int d, int first, int count, int threshold);
    for (int n = first; n < first + count; n++)
      put_reference_line(start + n * LINE_PERIOD, d, threshold, 1'b1);
  endtask

  task automatic read_around(logic [12:0] addr, int start_at, logic [31:0] want, logic [31:0] mask,
                             int deadline);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    axi_read(addr, start_at, data, resp, aborted);
    if (deadline >= 0 && read_response >= deadline)
      fail($sformatf("read of 0x%04h ended at %0d, not before the apply point %0d", addr, read_response, deadline));
    else if (resp != OKAY || (data & mask) != (want & mask))
      fail($sformatf("read of 0x%04h %s the apply point: 0x%08h, expected 0x%08h (mask 0x%08h)",
                     addr, (deadline >= 0) ? "before" : "after", data, want, mask));
  endtask

  task automatic check_apply_bounds();
    int          d;
    int          start;
    int          w;
    int          point;
    bit          active_b;
    logic [31:0] status;
    start_reference(1024, REF_THRESHOLD, d);
    read_value(ADDR_STATUS, status);
    active_b = status[4];
    write_expect((active_b ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'(4 * REF_COLUMN), 32'h0, OKAY);
    write_expect(ADDR_TABLE_SEL, 32'(!active_b), OKAY);
    start = cyc() + 120;
    expect_lines(start, d, 0, 6, REF_THRESHOLD);

    // early response, taken at line 1
    write_expect(ADDR_CLASS, 32'd1000, OKAY);
    wait_cycle(start + d - 28 - 24);
    write_expect(ADDR_APPLY, 32'h1, OKAY);
    w = write_response;
    if (w > start + d - 28)
      fail($sformatf("apply response at %0d, later than the early bound %0d", w, start + d - 28));
    expect_lines(start, d, 1, 3, 1000);

    point = start + LINE_PERIOD + d + 4;
    read_around(ADDR_APPLY, point - 30, 32'h1, 32'h1, point);
    read_around(ADDR_STATUS, point - 18, 32'(active_b) << 4, 32'h10, point);
    read_around(ADDR_APPLY, point + 12, 32'h0, 32'h1, -1);
    read_around(ADDR_STATUS, point + 12, 32'(!active_b) << 4, 32'h10, -1);

    // late response, taken two lines on
    write_expect(ADDR_CLASS, REF_THRESHOLD, OKAY);
    wait_cycle(start + 2 * LINE_PERIOD + d + 36 + 8);
    write_expect(ADDR_APPLY, 32'h1, OKAY);
    w = write_response;
    if (w < start + 2 * LINE_PERIOD + d + 36)
      fail($sformatf("apply response at %0d, earlier than the late bound", w));
    expect_lines(start, d, 4, 2, REF_THRESHOLD);
    point = start + 4 * LINE_PERIOD + d + 4;
    read_around(ADDR_APPLY, point - 30, 32'h1, 32'h1, point);
    read_around(ADDR_APPLY, point + 12, 32'h0, 32'h1, -1);
    wait_cycle(start + 6 * LINE_PERIOD + d + L0);
    read_expect(ADDR_STATUS, 32'(!active_b) << 4, OKAY, 32'h10);
  endtask

  task automatic test_registers();
    check_defaults();
    check_shadowed_read_write();
    check_value_rules();
    check_refused_writes();
    check_late_ready();
    check_tables();
    check_write_read_together();
    check_running_rules();
    check_core_reset_access(120);
    check_apply_bounds();
    reference_check(1024, REF_THRESHOLD);
  endtask

  // ====================================================================
  // Directed: resets
  // ====================================================================

  // rst_n low from cycle reset_at for four aclk cycles, first sampled at
  // aclk edge R1. A core resource refuses an access taken from R3 up to
  // C3, the third aclk edge after R1 + 8 that samples rst_n high.
  task automatic check_core_reset_response(string what, int handshake, int reset_at, logic [1:0] resp);
    int          low;
    logic [1:0]  want;
    low  = next_even(reset_at);
    want = (handshake >= low + 4 && handshake < low + 12) ? SLVERR : OKAY;
    if (resp != want)
      fail($sformatf("%s taken %0d cycles after R1 of a core reset: %s, expected %s",
                     what, handshake - low, resp_name(resp), resp_name(want)));
  endtask

  // Core reset in each cycle around a table write and a table read. A
  // write that got OKAY is stored and one that got SLVERR changed nothing.
  task automatic sweep_core_reset_table(int first, int last);
    logic [31:0] status;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] stored;
    logic [31:0] data;
    logic [12:0] word_addr;
    logic [1:0]  resp;
    bit          aborted;
    int          start;
    int          refused;
    refused = 0;
    for (int offset = first; offset <= last; offset++) begin
      read_value(ADDR_STATUS, status);
      word_addr = (status[4] ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'(4 * (offset & 63));
      old_word  = 32'h0123_0000 | 32'(offset & 16'hffff);
      new_word  = 32'hfe00_0000 | 32'(offset & 16'hffff);
      write_expect(word_addr, old_word, OKAY);

      start = next_odd(cyc() + 12);
      schedule_core_reset(start + 1 + offset, 4);
      axi_write(word_addr, new_word, 4'hf, start, resp, aborted);
      check_core_reset_response("table write", write_handshake, start + 1 + offset, resp);
      stored = (resp == OKAY) ? new_word : old_word;
      if (resp != OKAY)
        refused++;
      wait_cycle(start + 1 + offset + 8 + 12);
      read_expect(word_addr, stored);

      start = next_odd(cyc() + 12);
      schedule_core_reset(start + 1 + offset, 4);
      axi_read(word_addr, start, data, resp, aborted);
      check_core_reset_response("table read", read_handshake, start + 1 + offset, resp);
      if (resp == OKAY && data != stored)
        fail($sformatf("read of 0x%04h across a core reset: 0x%08h, stored 0x%08h", word_addr, data, stored));
      wait_cycle(start + 1 + offset + 8 + 12);
    end
    $display("core reset across a table write: %0d of %0d writes refused", refused, last - first + 1);
    if (refused == 0 || refused == last - first + 1)
      fail("core reset sweep did not reach both outcomes of a table write");
  endtask

  // Accesses with their valid first sampled in each aclk cycle of a core
  // reset of four aclk cycles, R1 to C1 = R1 + 8. A core resource refuses
  // an access taken from R3 up to C3, and CTRL.CORE_RESET reads 1 in the
  // same accesses. The slave takes a valid two aclk edges after it first
  // samples it, so an access presented in the first cycle after the
  // release is served.
  task automatic sweep_first_access_after_core_reset(int first, int last);
    logic [31:0] status;
    logic [31:0] data;
    logic [12:0] word_addr;
    logic [1:0]  resp;
    logic [1:0]  want;
    bit          aborted;
    int          at;
    int          release_edge;
    for (int gap = first; gap <= last; gap++) begin
      read_value(ADDR_STATUS, status);
      word_addr = (status[4] ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'(4 * (100 + gap + 8));
      write_expect(word_addr, 32'h0, OKAY);
      at           = next_even(cyc() + 12);
      release_edge = at + 8;
      schedule_core_reset(at, 4);
      axi_write(word_addr, 32'h00c0_ffee + gap, 4'hf, release_edge + 2 * gap, resp, aborted);
      want = (write_handshake >= at + 4 && write_handshake < release_edge + 4) ? SLVERR : OKAY;
      if (write_handshake != release_edge + 2 * gap + 4)
        fail($sformatf("table write sampled %0d cycles after C1 taken %0d cycles after it", 2 * gap, write_handshake - release_edge));
      if (resp != want)
        fail($sformatf("table write taken %0d cycles after C1 of a core reset: %s, expected %s",
                       write_handshake - release_edge, resp_name(resp), resp_name(want)));
      read_expect(word_addr, (resp == OKAY) ? 32'h00c0_ffee + gap : 32'h0);

      at           = next_even(cyc() + 12);
      release_edge = at + 8;
      schedule_core_reset(at, 4);
      axi_read(ADDR_STATUS, release_edge + 2 * gap, data, resp, aborted);
      want = (read_handshake >= at + 4 && read_handshake < release_edge + 4) ? SLVERR : OKAY;
      if (read_handshake != release_edge + 2 * gap + 4)
        fail($sformatf("STATUS read sampled %0d cycles after C1 taken %0d cycles after it", 2 * gap, read_handshake - release_edge));
      if (resp != want)
        fail($sformatf("STATUS read taken %0d cycles after C1 of a core reset: %s, expected %s",
                       read_handshake - release_edge, resp_name(resp), resp_name(want)));
      if (resp == OKAY && data != STATUS_DEFAULT)
        fail($sformatf("STATUS read after a core reset: 0x%08h", data));
      axi_read(ADDR_ID, 0, data, resp, aborted);
      if (resp != OKAY || data != ID_VALUE)
        fail("ID read right after a core reset");

      at           = next_even(cyc() + 12);
      release_edge = at + 8;
      schedule_core_reset(at, 4);
      axi_read(ADDR_CTRL, release_edge + 2 * gap, data, resp, aborted);
      if (resp != OKAY || data[8] != (read_handshake >= at + 4 && read_handshake < release_edge + 4))
        fail($sformatf("CTRL read taken %0d cycles after C1 of a core reset: %s 0x%08h",
                       read_handshake - release_edge, resp_name(resp), data));
    end
  endtask

  // Core reset with scan_mode high. The reset port then bypasses both
  // synchronizers (specification, Section 5.3), so a core resource refuses
  // exactly the accesses taken while the pin is low, where functional mode
  // refuses from R3 up to C3. scan_en stays low to keep the register bytes
  // gated as in functional mode.
  task automatic sweep_scan_mode_core_reset(int first, int last);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          d;
    int          at;

    start_reference(1024, REF_THRESHOLD, d);
    to_drive_point();
    scan_mode = 1'b1;
    read_expect(ADDR_CTRL, 32'h1);
    read_expect(ADDR_STATUS, 32'h1, OKAY, 32'h1);

    for (int offset = first; offset <= last; offset++) begin
      at = next_even(cyc() + 12);
      schedule_core_reset(at, 4);
      axi_read(ADDR_STATUS, at + 2 * offset - 4, data, resp, aborted);
      if (read_handshake != at + 2 * offset)
        fail($sformatf("STATUS read in scan mode taken %0d cycles after the reset pin fell, not %0d",
                       read_handshake - at, 2 * offset));
      else if (resp != (core_low[read_handshake] ? SLVERR : OKAY))
        fail($sformatf("STATUS read in scan mode taken %0d cycles after the reset pin fell: %s",
                       read_handshake - at, resp_name(resp)));
      wait_cycle(at + 12);

      at = next_even(cyc() + 12);
      schedule_core_reset(at, 4);
      axi_read(ADDR_CTRL, at + 2 * offset - 4, data, resp, aborted);
      if (read_handshake != at + 2 * offset)
        fail($sformatf("CTRL read in scan mode taken %0d cycles after the reset pin fell, not %0d",
                       read_handshake - at, 2 * offset));
      else if (resp != OKAY || data[8] != core_low[read_handshake])
        fail($sformatf("CTRL read in scan mode taken %0d cycles after the reset pin fell: %s 0x%08h",
                       read_handshake - at, resp_name(resp), data));
      wait_cycle(at + 12);
    end

    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_APPLY, 32'h0);
    read_expect(ADDR_STATUS, STATUS_DEFAULT);
    to_drive_point();
    scan_mode = 1'b0;
  endtask

  // Table reads with the handshake in each aclk cycle from `first` to
  // `last` aclk cycles after R1 of a core reset of four aclk cycles, on
  // both tables. Each read follows a read of another word of the same
  // table, so a response that still carries the previous word shows. A
  // write at the same point is stored with OKAY on the shadow table B,
  // and refused on table A, which is active before and after each reset.
  function automatic logic [31:0] sweep_word(bit table_b, int index);
    return 32'h3744_3525 ^ (32'(table_b) << 28) ^ 32'(index & 255);
  endfunction

  function automatic logic [31:0] previous_word(bit table_b);
    return 32'h0503_4470 ^ (32'(table_b) << 28);
  endfunction

  task automatic sweep_core_reset_table_read(int first, int last);
    logic [31:0] data;
    logic [31:0] stored;
    logic [31:0] want_data;
    logic [12:0] base;
    logic [12:0] word_addr;
    logic [1:0]  resp;
    logic [1:0]  want;
    bit          aborted;
    bit          refused;
    int          at;
    int          handshake;

    // table B words while A is active, then table A words while B is
    // active, then a core reset makes A active again
    write_expect(ADDR_CTRL, 32'h0, OKAY);
    poll(ADDR_STATUS, 32'h2, 32'h3);
    at = next_even(cyc() + 8);
    schedule_core_reset(at, 4);
    wait_cycle(at + 8 + 12);
    write_expect(ADDR_TABLE_B + 13'(4 * 20), previous_word(1'b1), OKAY);
    for (int j = first; j <= last; j++)
      write_expect(ADDR_TABLE_B + 13'(4 * (64 + j - first)), sweep_word(1'b1, j), OKAY);
    write_expect(ADDR_TABLE_SEL, 32'h1, OKAY);
    write_expect(ADDR_CTRL, 32'h1, OKAY);
    poll(ADDR_STATUS, 32'h11, 32'h11);
    write_expect(ADDR_TABLE_A + 13'(4 * 20), previous_word(1'b0), OKAY);
    for (int j = first; j <= last; j++)
      write_expect(ADDR_TABLE_A + 13'(4 * (64 + j - first)), sweep_word(1'b0, j), OKAY);
    write_expect(ADDR_CTRL, 32'h0, OKAY);
    poll(ADDR_STATUS, 32'h2, 32'h3);

    for (int table_b = 0; table_b <= 1; table_b++) begin
      base = table_b ? ADDR_TABLE_B : ADDR_TABLE_A;
      for (int j = first; j <= last; j++) begin
        word_addr = base + 13'(4 * (64 + j - first));
        stored    = sweep_word(table_b, j);

        // read
        read_expect(base + 13'(4 * 20), previous_word(table_b));
        at        = next_even(cyc() + 24);
        handshake = at + 2 * j;
        refused   = (handshake >= at + 4 && handshake < at + 12);
        want      = refused ? SLVERR : OKAY;
        want_data = refused ? 32'h0 : stored;
        schedule_core_reset(at, 4);
        axi_read(word_addr, handshake - 4, data, resp, aborted);
        if (read_handshake != handshake)
          fail($sformatf("table %s read planned %0d aclk cycles after R1 taken at %0d, not %0d",
                         table_b ? "B" : "A", j, read_handshake, handshake));
        else if (resp != want || data != want_data)
          fail($sformatf("table %s read taken %0d aclk cycles after R1 of a core reset: %s 0x%08h, expected %s 0x%08h (previous read 0x%08h)",
                         table_b ? "B" : "A", j, resp_name(resp), data, resp_name(want), want_data,
                         previous_word(table_b)));
        wait_cycle(at + 8 + 12);

        // write at the same point
        at        = next_even(cyc() + 24);
        handshake = at + 2 * j;
        want      = (refused || !table_b) ? SLVERR : OKAY;
        schedule_core_reset(at, 4);
        axi_write(word_addr, ~stored, 4'hf, handshake - 4, resp, aborted);
        if (write_handshake != handshake)
          fail($sformatf("table %s write planned %0d aclk cycles after R1 taken at %0d, not %0d",
                         table_b ? "B" : "A", j, write_handshake, handshake));
        else if (resp != want)
          fail($sformatf("table %s write taken %0d aclk cycles after R1 of a core reset: %s, expected %s",
                         table_b ? "B" : "A", j, resp_name(resp), resp_name(want)));
        wait_cycle(at + 8 + 12);
        read_expect(word_addr, (resp == OKAY) ? ~stored : stored);
      end
    end
  endtask

  task automatic test_core_reset();
    int d;
    int start;
    int at;

    // rst_n alone in the middle of a line
    start_reference(1024, REF_THRESHOLD, d);
    start = cyc() + 8;
    put_reference_line(start, d, REF_THRESHOLD, 1'b1);
    put_reference_line(start + LINE_PERIOD, d, REF_THRESHOLD, 1'b0);
    at = next_even(start + 120);
    drop_outputs(at, start + 2 * LINE_PERIOD + d + L0 + 8);
    schedule_core_reset(at, 4);
    wait_cycle(at + 8 + 6);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_APPLY, 32'h0);
    read_expect(ADDR_PITCH, 32'd1024);
    read_expect(ADDR_CLASS, REF_THRESHOLD);
    wait_cycle(start + 2 * LINE_PERIOD + d + L0 + 8);
    read_expect(ADDR_STATUS, STATUS_DEFAULT);

    // rst_n timed so that the line start is the last word shown before
    // K3, then the first word cleared at K3
    for (int lead = 2; lead <= 3; lead++) begin
      start_reference(1024, REF_THRESHOLD, d);
      start = cyc() + 8;
      put_reference_line(start, d, REF_THRESHOLD, 1'b1);
      at = start + d + L0 - lead;
      drop_outputs(at, start + 256 + d + L0 + 8);
      schedule_core_reset(at, 4);
      wait_cycle(at + 8 + 6);
      read_expect(ADDR_CTRL, 32'h0);
      wait_cycle(start + 256 + d + L0 + 8);
      read_expect(ADDR_STATUS, STATUS_DEFAULT);
    end

    check_core_reset_access(120);
    sweep_core_reset_table(-6, 24);
    sweep_first_access_after_core_reset(-5, 4);
    sweep_scan_mode_core_reset(-1, 5);
    sweep_core_reset_table_read(-4, 9);
    reference_check(1024, REF_THRESHOLD);
  endtask

  // A response held by a low ready across aresetn. The slave sees the
  // reset through its two-flop synchronizer, so the valid stays high after
  // the first two aclk edges that sample aresetn low and falls at the third.
  task automatic check_held_response_at_axi_reset(bit write);
    int at;
    int waited;
    bit response;
    bit want;
    to_request_point(0);
    if (write) begin
      s_axi_awaddr  = ADDR_ALPHA;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = 32'd5;
      s_axi_wstrb   = 4'hf;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b0;
      write_pending = 1'b1;
    end else begin
      s_axi_araddr  = ADDR_ID;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b0;
      read_pending  = 1'b1;
    end

    waited = 0;
    do begin
      to_sample_point();
      response = write ? s_axi_bvalid : s_axi_rvalid;
      if (s_axi_awvalid && s_axi_awready) begin
        to_drive_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end else if (s_axi_arvalid && s_axi_arready) begin
        to_drive_point();
        s_axi_arvalid = 1'b0;
      end
      if (++waited > 40)
        hang("held response");
    end while (!response);

    // A1 = at is the first aclk edge that samples aresetn low
    at = next_even(cyc() + 6);
    schedule_axi_reset(at, 4);
    for (int sample = at - 2; sample <= at + 16; sample += 2) begin
      wait_cycle(sample);
      response = write ? s_axi_bvalid : s_axi_rvalid;
      want     = (sample <= at + 4);
      if (response !== want)
        fail($sformatf("%s held across aresetn: %b before aclk edge A%0d, expected %b",
                       write ? "bvalid" : "rvalid", response, (sample - at) / 2 + 1, want));
    end
    write_pending = 1'b0;
    read_pending  = 1'b0;
    wait_cycle(at + 8 + 4);
  endtask

  // aresetn around the apply point of a line that takes a pending apply,
  // in each clk cycle from first to last relative to that point. The apply
  // raises the threshold of class 0 to 4000 and swaps the tables. PENDING
  // clears at A3, the third aclk edge that samples aresetn low, so the line
  // takes the apply only when its apply point is at or before A3.
  task automatic sweep_axi_reset_apply(int first, int last);
    int          d;
    int          start;
    int          point;
    int          at;
    bit          active_b;
    bit          taken;
    int          count;
    logic [31:0] status;
    count = 0;
    for (int offset = first; offset <= last; offset++) begin
      start_reference(1024, REF_THRESHOLD, d);
      read_value(ADDR_STATUS, status);
      active_b = status[4];
      write_expect((active_b ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'(4 * REF_COLUMN), 32'h0, OKAY);
      write_expect(ADDR_TABLE_SEL, 32'(!active_b), OKAY);
      write_expect(ADDR_CLASS, 32'd4000, OKAY);

      // The apply is written early in line 0 and taken at line 1, which
      // starts so that the reset begins on an aclk edge.
      start = cyc() + 8;
      start = start + ((start + LINE_PERIOD + d + 4 + offset) & 1);
      point = start + LINE_PERIOD + d + 4;
      at    = point + offset;
      taken = (at + 4 >= point);
      count += taken;
      put_reference_line(start, d, REF_THRESHOLD, 1'b1);
      put_reference_line(start + LINE_PERIOD, d, taken ? 4000 : REF_THRESHOLD, 1'b1);
      put_reference_line(start + 2 * LINE_PERIOD, d, REF_THRESHOLD, 1'b0);
      schedule_axi_reset(at, 4);
      write_expect(ADDR_APPLY, 32'h1, OKAY);
      if (write_response > start + d - 28)
        fail($sformatf("apply response at %0d, after the early bound %0d", write_response, start + d - 28));

      wait_cycle(at + 8 + 4);
      read_expect(ADDR_APPLY, 32'h0);
      read_expect(ADDR_CTRL, 32'h0);
      read_expect(ADDR_STATUS, {1'b0, 7'(d), 19'b0, taken ? !active_b : active_b, 4'b0000},
                  OKAY, 32'h7f00_0011);
      wait_cycle(start + 3 * LINE_PERIOD + d + L0);
      read_expect(ADDR_STATUS, {1'b0, 7'(d), 19'b0, taken ? !active_b : active_b, 4'b0010},
                  OKAY, 32'h7f00_0013);
    end
    $display("aresetn around the apply point: %0d of %0d applies taken", count, last - first + 1);
  endtask

  task automatic test_axi_reset();
    int          d;
    int          start;
    int          at;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;

    // aresetn alone at D = 120 with a line in flight and a read outstanding
    start_reference(1920, REF_THRESHOLD, d);
    start = cyc() + 8;
    put_reference_line(start, d, REF_THRESHOLD, 1'b1);
    put_reference_line(start + LINE_PERIOD, d, REF_THRESHOLD, 1'b0);
    at = next_even(start + 100);
    schedule_axi_reset(at, 4);
    axi_read(ADDR_CLASS, at - 3, data, resp, aborted);

    // Access presented in the first aclk cycle after the release. The
    // slave samples valids again from B3, the third aclk edge that samples
    // aresetn high, and takes them two edges later, at B5.
    axi_read(ADDR_STATUS, at + 8 + 1, data, resp, aborted);
    if (read_handshake != at + 8 + 8)
      fail($sformatf("first read after aresetn taken at %0d, expected B5 = %0d", read_handshake, at + 16));
    if (aborted || resp != OKAY || data[30:24] != 7'(d))
      fail($sformatf("STATUS after aresetn: %s 0x%08h, D should stay %0d", resp_name(resp), data, d));
    read_expect(ADDR_PITCH, 32'd1024);
    read_expect(ADDR_CLASS, 32'h0000_0fff);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_TABLE_SEL, 32'h0);
    read_expect(ADDR_APPLY, 32'h0);
    wait_cycle(start + 2 * LINE_PERIOD + d + L0 + 8);
    read_expect(ADDR_STATUS, {1'b0, 7'(d), 24'h2}, OKAY, 32'h7f00_0003);

    // a longer aresetn with a write outstanding, then a write in its first cycle after
    at = next_even(cyc() + 16);
    schedule_axi_reset(at, 20);
    axi_write(ADDR_ALPHA, 32'd7, 4'hf, at - 5, resp, aborted);
    axi_write(ADDR_ALPHA, 32'd6, 4'hf, at + 40 + 1, resp, aborted);
    if (write_handshake != at + 40 + 8)
      fail($sformatf("first write after aresetn taken at %0d, expected B5 = %0d", write_handshake, at + 48));
    if (aborted || resp != OKAY)
      fail("write in the first cycle after aresetn");
    read_expect(ADDR_ALPHA, 32'd6);
    read_expect(ADDR_STATUS, {1'b0, 7'(d), 24'h2}, OKAY, 32'h7f00_0003);

    check_held_response_at_axi_reset(1'b1);
    check_held_response_at_axi_reset(1'b0);
    sweep_axi_reset_apply(-12, 8);
    reference_check(1024, REF_THRESHOLD);
  endtask

  // Both resets at minimum length, together and overlapped, with a line
  // in flight; each is followed by a full restart and a reference line.
  task automatic sweep_reset_overlaps();
    int d;
    int start;
    int at;
    int core_shift [7];
    int core_len   [7];
    int axi_shift  [7];
    int axi_len    [7];
    core_shift = '{0, 0, 2, 0, 2, 0, 4};
    core_len   = '{4, 4, 4, 8, 4, 4, 4};
    axi_shift  = '{0, 2, 0, 2, 0, 4, 0};
    axi_len    = '{4, 4, 4, 4, 8, 4, 4};
    for (int n = 0; n < 7; n++) begin
      start_reference(1024, REF_THRESHOLD, d);
      start = cyc() + 8;
      put_reference_line(start, d, REF_THRESHOLD, 1'b1);
      at = next_even(start + 90 + 7 * n);
      drop_outputs(at + 2 * core_shift[n], start + LINE_PERIOD + d + L0);
      schedule_core_reset(at + 2 * core_shift[n], core_len[n]);
      schedule_axi_reset(at + 2 * axi_shift[n], axi_len[n]);
      wait_cycle(at + 40);
      check_quiet_after_resets();
      wait_cycle(start + LINE_PERIOD + d + L0);
      reference_check(1024, REF_THRESHOLD);
    end
  endtask

  task automatic check_quiet_after_resets();
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_APPLY, 32'h0);
    read_expect(ADDR_STATUS, STATUS_DEFAULT);
    read_expect(ADDR_PITCH, 32'd1024);
    read_expect(ADDR_CLASS, 32'h0000_0fff);
    read_expect(ADDR_MEAN, 32'h0);
    read_expect(ADDR_THRESH, 32'h0);
  endtask

  // A reset of each kind (1 core, 2 AXI, 3 both) in each cycle of a table
  // write, which crosses from aclk to clk and back. A write cut by aresetn
  // has no response, so either word may be stored.
  task automatic sweep_reset_table_write(int kind, int last);
    logic [31:0] status;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [12:0] word_addr;
    logic [12:0] check_addr;
    logic [1:0]  resp;
    bit          aborted;
    int          start;
    for (int offset = 0; offset <= last; offset++) begin
      read_value(ADDR_STATUS, status);
      word_addr = (status[4] ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'(4 * (200 + (offset & 31)));
      old_word  = 32'h3300_0000 | 32'(kind << 8) | 32'(offset);
      new_word  = 32'hcc00_0000 | 32'(kind << 8) | 32'(offset);
      write_expect(word_addr, old_word, OKAY);

      start = next_odd(cyc() + 12);
      if (kind != 2) schedule_core_reset(start + 1 + offset, 4);
      if (kind != 1) schedule_axi_reset(start + 1 + offset, 4);
      axi_write(word_addr, new_word, 4'hf, start, resp, aborted);
      wait_cycle(start + 1 + offset + 8 + 12);
      read_value(word_addr, data);
      if (!aborted && kind == 1 && data != ((resp == OKAY) ? new_word : old_word))
        fail($sformatf("table write %s across a core reset, word reads 0x%08h", resp_name(resp), data));
      else if (data != old_word && data != new_word)
        fail($sformatf("table word 0x%04h after a reset in its write: 0x%08h", word_addr, data));

      read_value(ADDR_STATUS, status);
      check_addr = (status[4] ? ADDR_TABLE_A : ADDR_TABLE_B) + 13'(4 * (240 + (offset & 15)));
      write_expect(check_addr, ~new_word, OKAY);
      read_expect(check_addr, ~new_word);
    end
  endtask

  // A reset of each kind in each cycle of an apply handshake: the request
  // crossing into the core and the line start that takes it.
  task automatic sweep_reset_apply(int kind, int first, int last, bit at_line);
    int d;
    int start;
    int at;
    int request;
    logic [1:0] resp;
    bit         aborted;
    for (int offset = first; offset <= last; offset++) begin
      start_reference(1024, REF_THRESHOLD, d);
      write_expect(ADDR_CLASS, 32'd4000, OKAY);
      if (!at_line) begin
        request = next_odd(cyc() + 12);
        at      = request + 1 + offset;
        if (kind != 2) schedule_core_reset(at, 4);
        if (kind != 1) schedule_axi_reset(at, 4);
        axi_write(ADDR_APPLY, 32'h1, 4'hf, request, resp, aborted);
        wait_cycle(at + 8 + 12);
      end else begin
        write_expect(ADDR_APPLY, 32'h1, OKAY);
        start = cyc() + 8;
        put_reference_line(start, d, REF_THRESHOLD, 1'b1);
        put_reference_line(start + LINE_PERIOD, d, 4000, 1'b1);
        at = start + LINE_PERIOD + offset;
        if (kind != 2) schedule_core_reset(at, 4);
        if (kind != 1) schedule_axi_reset(at, 4);
        if (kind != 2)
          drop_outputs(at, start + 2 * LINE_PERIOD + d + L0);
        else
          dont_care(start + LINE_PERIOD + d + L0, start + 2 * LINE_PERIOD + d + L0);
        wait_cycle(start + 2 * LINE_PERIOD + d + L0 + 4);
      end
      read_expect(ADDR_APPLY, 32'h0);
      read_expect(ADDR_CTRL, 32'h0);
    end
    reference_check(1024, REF_THRESHOLD);
  endtask

  task automatic test_resets();
    check_quiet_after_resets();
    read_expect(ADDR_LINE_ERRORS, 32'h0);
    read_expect(ADDR_CLAMP, 32'h0);
    reference_check(1024, REF_THRESHOLD);
    sweep_reset_overlaps();
    for (int kind = 1; kind <= 3; kind++)
      sweep_reset_table_write(kind, 23);
    for (int kind = 1; kind <= 3; kind++)
      sweep_reset_apply(kind, 0, 15, 1'b0);
    for (int kind = 1; kind <= 3; kind++)
      sweep_reset_apply(kind, -4, 8, 1'b1);
    reference_check(1024, REF_THRESHOLD);
  endtask

  // ====================================================================
  // Directed: start
  // ====================================================================

  // Both resets at their minimum length, then TABLE_SEL = 1, P = 40.0
  // (D = 40) and CLASS[0] = 100 written and a start requested. The start
  // is taken with THRESH[0] = 100, RUNNING, D = 40 and table B active.
  localparam logic [31:0] STATUS_STARTED = 32'h2800_0011;
  localparam logic [31:0] STATUS_STOPPED = 32'h2800_0012;

  task automatic start_after_resets(output int w);
    int at;
    at = next_even(cyc() + 8);
    schedule_core_reset(at, 4);
    schedule_axi_reset(at, 4);
    wait_cycle(at + 8 + 12);
    lanes_clean = 1'b1;

    write_expect(ADDR_TABLE_SEL, 32'h1, OKAY);
    write_expect(ADDR_PITCH, 32'd640, OKAY);
    write_expect(ADDR_CLASS, 32'd100, OKAY);
    read_expect(ADDR_STATUS, STATUS_DEFAULT);
    read_expect(ADDR_THRESH, 32'h0);
    write_expect(ADDR_CTRL, 32'h1, OKAY);
    w = write_response;
  endtask

  // STATUS, then APPLY, read with the handshake in each aclk cycle from
  // `first` to `last` cycles after the response of the ENABLE write. D
  // and ACTIVE_TABLE must change in the same read as RUNNING, and the
  // start must be taken within 64 cycles of the response.
  task automatic sweep_status_during_start(int first, int last);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          w;
    int          running_from;
    int          cleared_from;
    running_from  = -1;
    cleared_from = -1;
    for (int offset = first; offset <= last; offset += 2) begin
      start_after_resets(w);
      axi_read(ADDR_STATUS, w + offset - 4, data, resp, aborted);
      if (read_handshake != w + offset)
        fail($sformatf("STATUS read planned %0d cycles after the ENABLE response taken %0d cycles after it",
                       offset, read_handshake - w));
      else if (resp != OKAY || data != (data[0] ? STATUS_STARTED : STATUS_DEFAULT))
        fail($sformatf("STATUS read %0d cycles after the ENABLE response: %s 0x%08h, expected 0x%08h or 0x%08h",
                       offset, resp_name(resp), data, STATUS_DEFAULT, STATUS_STARTED));
      else if (data[0] && running_from < 0)
        running_from = offset;
      else if (!data[0] && running_from >= 0)
        fail($sformatf("STATUS read %0d cycles after the ENABLE response: RUNNING 0, after 1 at %0d",
                       offset, running_from));

      start_after_resets(w);
      axi_read(ADDR_APPLY, w + offset - 4, data, resp, aborted);
      if (read_handshake != w + offset)
        fail($sformatf("APPLY read planned %0d cycles after the ENABLE response taken %0d cycles after it",
                       offset, read_handshake - w));
      else if (resp != OKAY || data[31:1] != 0)
        fail($sformatf("APPLY read %0d cycles after the ENABLE response: %s 0x%08h",
                       offset, resp_name(resp), data));
      else if (data[0] && cleared_from != -1)
        fail($sformatf("APPLY read %0d cycles after the ENABLE response: PENDING 1, after 0 at %0d",
                       offset, cleared_from));
      else if (!data[0] && cleared_from == -1)
        cleared_from = offset;
    end
    $display("start: STATUS shows RUNNING, D and ACTIVE_TABLE from the read taken %0d cycles after the ENABLE response, APPLY.PENDING reads 0 from %0d",
             running_from, cleared_from);
    if (running_from < 0 || running_from > 64)
      fail($sformatf("start not taken within 64 cycles of the ENABLE response (RUNNING from %0d)", running_from));

    // PENDING is an aclk register and may clear one aclk cycle after
    // RUNNING is set. A master that waits for RUNNING cannot see this.
    if (cleared_from < running_from || cleared_from > running_from + 2)
      fail($sformatf("APPLY.PENDING reads 0 from %0d cycles after the ENABLE response, RUNNING 1 from %0d",
                     cleared_from, running_from));
  endtask

  // A start cut by a stop (CTRL.ENABLE = 0, its response `offset` cycles
  // after that of the ENABLE write) or by an AXI reset with A1 `offset`
  // cycles after it. 200 cycles later the block must show either nothing
  // of the start or all of it. THRESH[0] = 100 marks a start that was
  // taken, because RUNNING cannot be read while the stop holds the bus.
  task automatic sweep_start_cut(bit by_axi_reset, int first, int last);
    logic [31:0] status;
    logic [31:0] thresh;
    logic [1:0]  resp;
    bit          aborted;
    bit          taken;
    int          w;
    int          cut;
    int          taken_from;
    int          count;
    string       what;
    what       = by_axi_reset ? "an AXI reset" : "a stop";
    taken_from = -1;
    count      = 0;
    for (int offset = first; offset <= last; offset += 2) begin
      start_after_resets(w);
      cut = w + offset;
      if (by_axi_reset) begin
        schedule_axi_reset(cut, 4);
      end else begin
        axi_write(ADDR_CTRL, 32'h0, 4'hf, cut - 6, resp, aborted);
        if (write_response != cut)
          fail($sformatf("stop response planned %0d cycles after the ENABLE response came %0d cycles after it",
                         offset, write_response - w));
      end
      wait_cycle(cut + 200);

      read_value(ADDR_THRESH, thresh);
      read_value(ADDR_STATUS, status);
      taken = (thresh == 32'd100);
      count += taken;
      if (thresh != 32'd100 && thresh != 32'h0)
        fail($sformatf("start cut by %s %0d cycles after the ENABLE response: THRESH[0] %0d",
                       what, offset, thresh));
      else if (status != (taken ? STATUS_STOPPED : STATUS_DEFAULT))
        fail($sformatf("start cut by %s %0d cycles after the ENABLE response: STATUS 0x%08h with THRESH[0] %0d, expected 0x%08h",
                       what, offset, status, thresh, taken ? STATUS_STOPPED : STATUS_DEFAULT));
      read_expect(ADDR_CTRL, 32'h0);
      read_expect(ADDR_APPLY, 32'h0);
      write_expect(ADDR_TABLE_B + 13'(4 * 250), 32'h0, taken ? SLVERR : OKAY);
      write_expect(ADDR_TABLE_A + 13'(4 * 250), 32'h0, taken ? OKAY : SLVERR);

      // once taken, every later cut finds the start taken
      if (taken && taken_from < 0)
        taken_from = offset;
      if (!taken && taken_from >= 0)
        fail($sformatf("start cut by %s %0d cycles after the ENABLE response not taken, one cut at %0d was",
                       what, offset, taken_from));
      if (!taken && offset > 64)
        fail($sformatf("start cut by %s %0d cycles after the ENABLE response not taken within 64 cycles",
                       what, offset));
    end
    $display("start cut by %s: taken from %0d cycles after the ENABLE response (%0d of %0d cuts)",
             what, taken_from, count, (last - first) / 2 + 1);
    if (count == 0 || count == (last - first) / 2 + 1)
      fail($sformatf("start cut by %s: sweep did not reach both outcomes", what));
  endtask

  task automatic test_start();
    sweep_status_during_start(8, 80);
    sweep_start_cut(1'b0, 10, 80);
    sweep_start_cut(1'b1, 2, 80);
    reference_check(1024, REF_THRESHOLD);
  endtask

  // ====================================================================
  // Test selection
  // ====================================================================

  initial begin : main
    void'($urandom(32'd20514));

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // initial reset: both pins low for 8 aclk cycles (4 in the resets run,
    // which first drives random pins to start from an arbitrary state)
    junk_end  = (test_name == "resets") ? 64 : 0;
    reset_end = junk_end + ((test_name == "resets") ? 8 : 16);
    base_edge = reset_end + 16;

    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    clear_inputs();
    rst_n   = (junk_end > 0);
    aresetn = (junk_end > 0);

    for (int k = 0; k < DEPTH; k++) begin
      pix_mem[k]  = '0;
      exp_mem[k]  = {1'b0, 1'b1, 106'b0};
      alt_mem[k]  = {1'b0, 1'b1, 106'b0};
      out_mem[k]  = '0;
      core_low[k] = 1'b0;
      axi_low[k]  = 1'b0;
    end

    case (test_name)
      "workload":   run_case(test_name, 1'b1);
      "pitch", "phase", "regions", "apply_race", "malformed", "close_start":
                    run_case(test_name, 1'b0);
      "registers":  begin wait_cycle(0); test_registers(); end
      "core_reset": begin run_case(test_name, 1'b0); wait_cycle(0); test_core_reset(); end
      "axi_reset":  begin run_case(test_name, 1'b0); wait_cycle(0); test_axi_reset(); end
      "resets":     begin wait_cycle(0); test_resets(); end
      "start":      begin wait_cycle(0); test_start(); end
      default:      fail({"unknown test ", test_name});
    endcase

    if (ref_lines > 0)
      for (int t = 0; t < 8; t++)
        $display("lane %0d: reference latency over D %0d to %0d cycles (%0d lines)",
                 t, ref_latency_min[t], ref_latency_max[t], ref_lines);
    $display("%0d cycles at %0.3f ns", last_cycle + 1, period_ns);
    finish_run();
  end

endmodule
