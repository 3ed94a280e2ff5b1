// ----------------------------------------------------------------------
// lane_gate_tb.sv
// Lane clock gate monitor around the top-level bench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lane_gate_tb;

  localparam int SHOWN = 10;

  crowberry_acc_tb bench ();

  // ====================================================================
  // Probes
  // ====================================================================

  wire clk      = bench.dut.clk;
  wire lane_clk = bench.dut.lane_clk;
  wire running  = bench.dut.running;
  wire busy     = bench.dut.busy;
  wire core_rst = bench.dut.core_rst;
  wire scan_en  = bench.dut.scan_en;
  wire enable   = running || busy || core_rst || scan_en;

  // ====================================================================
  // Gate enable as the latch holds it
  // ====================================================================

  // Track the enable only while clk is low, as the gate's latch does: the
  // registers behind running and busy change just after the rising edge,
  // and that new value must not decide the edge that caused it.
  logic held_enable;
  logic held_running;

  always @(clk or enable or running)
    if (clk === 1'b0) begin
      held_enable  = enable;
      held_running = running;
    end

  // ====================================================================
  // Counts
  // ====================================================================

  int stopped       = 0;
  int errors        = 0;
  int running_edges = 0;

  always @(posedge clk)
    if (held_enable === 1'b0)
      stopped++;

  always @(posedge lane_clk) begin
    if (held_enable === 1'b0) begin
      errors++;
      if (errors <= SHOWN)
        $display("LANE GATE FAIL lane clock rose at %0.3f ns with running, busy, core_rst and scan_en low",
                 $realtime);
    end
    if (held_running === 1'b1)
      running_edges++;
  end

  final
    $display("LANE GATE DONE %0d errors, %0d stopped cycles, %0d lane clock edges while running",
             errors, stopped, running_edges);

endmodule
