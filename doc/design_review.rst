.. ----------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ----------------------------------------------------------------------

===========================
Crowberry-ACC design review
===========================

1. Findings
===========

The architecture was reviewed against the requirements before design work
started. Findings R1 to R10 come from that review, and C1 to C6 from a second
set of cases worked through the plan afterwards. Each was shown by a failing
case. Table 1.1 gives the case, its severity, the fix now in the
specification and the test or run that covers it.

.. list-table:: Table 1.1 Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - TAPS = 4 with thetaR just under 2: the input port register was left out, so the flag left at c + D + 11. No tie rule for D at P = 8.5.
     - high
     - L0 counted pin to pin with every register listed (specification Table 6.2), L0 = 10, and D = floor(P + 1/2).
     - Bench run ``pitch``: latency on every lane at P = 8, 8.5, 64, 120.5 and 121 with thetaR near +2, and the workload's ``FIGURE latency_over_pitch_cycles``.
   * - R2
     - A buffer driving only the eight lane clock gates counted as a leaf net and could route on met2.
     - high
     - A net into a clock gate's CLK is trunk. Only nets that drive register or macro clock pins alone are leaves.
     - Compliance report on the routed database, with its failing run on a trunk net moved to met2.
   * - R3
     - Every x offset leaves 8 to 12 macro met4 pins on reserved tracks, and the macros cover about 76% of the reserved tracks.
     - high
     - Interruption over each macro, extended at most 1 um at a pin face. Each macro at the offset with the fewest hits. The interrupted length is reported.
     - Compliance report with the interrupted length, a clean detailed route, and the list of spans in the integration notes.
   * - R4
     - Integer means with alpha = 3 and a line mean of 6.6 never move, so T stays at the offset.
     - medium
     - Divider with 8 fraction bits, mean held as 12.8, rounded update, alpha at most 8.
     - Bench run ``regions``: statistics from reset with a quiet class, MEAN and THRESH against the model.
   * - R5
     - Sixteen AXI writes take about 96 cycles, so a line start falls inside an update and a lane runs with mixed settings.
     - high
     - Apply register. The core copies every shadowed value at one line start, and writes while pending get SLVERR.
     - Bench run ``apply_race``: the APPLY response after a multi-register update in each cycle of the uncertain band of the specification, Section 4.2, every line all old or all new, SLVERR while pending.
   * - R6
     - An AXI reset set the pitch to its default while lines flowed, which moved the centre read pointer by up to 112 cycles.
     - medium
     - The core holds its own D, loaded only at a start while idle. An AXI reset never changes it.
     - Bench run ``axi_reset``: AXI reset in mid-traffic at D = 120, with the fixed latency kept on the line in flight, and in each cycle around the apply point of a line with an apply pending.
   * - R7
     - rst_n falling near an aclk edge during a table write gave OKAY for a lost write, or moved csb0 inside its setup window.
     - medium
     - rst_n is synchronized into aclk separately, macro-input registers are reset synchronously, and the minimum reset lengths cover the synchronizers.
     - Bench run ``core_reset``: core reset in each cycle of a table write and read, each response held to the refusal window of the interface description, Section 5.1, contents checked afterwards.
   * - R8
     - One phase for both neighbours under a pitch slope gives dL and dR the same sign and size at every pattern edge.
     - medium
     - Two offsets per lane, thetaR and thetaL, with a shared curvature and their own start values.
     - Bench run ``phase``: a pitch slope without a defect gives no flag. The model covers the slope.
   * - R9
     - The SRAM Liberty's 0.04 ns limit on address and mask pins is met by no cell, so repair_design stops.
     - high
     - 0.1 ns in the SDC, pins listed as macro pins, a run-time Liberty copy without the limit, and a driver within 10 um of each pin.
     - Flow log without RSZ-0090, and the electrical check clean at every corner.
   * - R10
     - Macro pins lie on four faces, and table B's dout0 has half a cycle with 1.6 mm to its consumer.
     - medium
     - Face-by-face pin table, local address and control registers per macro, and a capture register at table B's dout0.
     - Placed timing of every macro pin path at ss, and the CI floorplan check of pin faces.
   * - C1
     - aresetn falling just before a clk edge cleared aclk registers asynchronously while they fed live clk registers.
     - high
     - Assertion and release both pass the two-stage synchronizers, and every register is reset synchronously from their outputs.
     - Crossings check of the sign-off (reset scheme), and bench run ``resets``: a reset in each cycle of a transfer between the clocks.
   * - C2
     - After a core reset alone the block restarted enabled, with D and the settings at their reset values.
     - high
     - A core reset clears CTRL.ENABLE. Every start loads D, every shadowed value and the table select before the first line is accepted.
     - Bench run ``core_reset``: ENABLE reads 0 after the reset, and a restart gives the configured latency and results.
   * - C3
     - New gains and offsets acted one line late, and the first lines after reset used T = 0.
     - medium
     - The statistics pass computes thresholds for both the current and the pending settings, and an apply takes them with the same line. A start computes them before the first line.
     - Bench run ``regions``: offsets and class map changed by one apply, and the first lines after a start judged with the offsets.
   * - C4
     - A table access near the line start split an apply, or a shadow write landed in the active table.
     - medium
     - The swap happens only at the line start that copies the settings, table writes get SLVERR while an apply is pending, and each access keeps the macro selected when it was accepted.
     - Bench runs ``apply_race`` and ``regions``: a table write while pending gets SLVERR.
   * - C5
     - Hold between clk and aclk was signed off with no skew between their ports.
     - medium
     - 0.15 ns of port skew is added to the inter-clock uncertainty in both directions, and the integration notes state the limit.
     - Sign-off timing in both modes at both corners.
   * - C6
     - Clamping the phase accumulator gave a wrong left neighbour in compared columns.
     - medium
     - Only the value that selects the window is clamped, the accumulators wrap, and the sticky bit is set only by compared pixels.
     - Bench run ``phase``: thetaL starting near -3.4 with a slope, no false flags, and CLAMP bits only from compared pixels.

2. Status
=========

The results of the bench runs named in Table 1.1 are kept in the
verification plan. Table 2.1 gives the state of each finding's test or run on
the current design.

.. list-table:: Table 2.1 Coverage status
   :header-rows: 1
   :widths: 10 90

   * - no.
     - status
   * - R1
     - Bench run ``pitch`` passes at commit ``e42fc39``, and the workload prints a latency of D + 10.
   * - R2
     - Compliance report of run ``release15`` (commit ``69ddd66``, release 1.7), with its failing case on a trunk net moved to met2: 603 trunk shapes below met3 beyond 2 um of a pin (737 in ``release14``, 688 in ``release13``, 724 in ``release12``, 5,757 in ``release10``). The ECO rebuilds the clock nets; the restore, which now follows the post-route repairs, routes 774 trunk nets again and gives up 42 after three tries. Open, listed in the pending items.
   * - R3
     - Compliance report of run ``release15``, which counts every block wire, via and pin on a reserved track with only the macros' own shapes left out, and fails on its case of a stub 2.8 um from a macro face: 671 shapes (678 in ``release14``, 672 in ``release13``), 464 power-grid vias on SRAM supply pins and 207 access stubs and jogs of signal nets beside the macro faces, 200 of them the stub and via of the 100 nets whose pin lies on a reserved track; the route check keeps wires off the openings that only pins beside the track need, where the floorplan opens the track for 3.0 um past a face with a macro pin within 0.40 um (1.0 um left 245 router markers in run ``trial2``). Open, listed in the pending items. The met3 clock pins stand 1.84 um from the nearest reserved track.
   * - R4
     - Bench run ``regions`` passes at commit ``e42fc39``.
   * - R5
     - Bench run ``apply_race`` passes at commit ``b32c463`` (sign-off run ``bench_b32c463``). The APPLY response lies in each of the 63 cycles from s + D - 27 to s + D + 35, checked by the testbench, with 65 applies over 330 lines: 39 lines match only the early outcome, 26 only the late one and 265 both.
   * - R6
     - Bench run ``axi_reset`` passes at commit ``b32c463`` (sign-off run ``bench_b32c463``). Of 21 resets placed from 12 cycles before to 8 after the apply point, the 13 with the apply point at or before A3 take the apply and the 8 others discard it, as the interface description, Section 5.2, states.
   * - R7
     - Bench run ``core_reset`` passes at commit ``b32c463`` (sign-off run ``bench_b32c463``): 7 of 31 table writes are refused, each exactly when its handshake lies from R3 up to C3.
   * - R8
     - Bench run ``phase`` passes at commit ``e42fc39``.
   * - R9
     - No RSZ-0090 in run ``release10``. Each SRAM input has a driver of its own, kept out of the repairs, and an address or mask driver fed slower than 0.20 ns at ss gets a second driver before it (5 in ``release10``). After the last route, an address or mask pin above 0.095 ns at ss gets a ``buf_12`` at the pin, and SRAM data outputs above 90% of their Liberty load limit a ``buf_4``. In run ``release15`` all 24 address and mask pins are within the 0.1 ns project figure at every corner (0.0944 ns worst at ss), and the electrical check of sign-off passes at every corner. Nets into the held drivers on which the resizer stops (RSZ-3006, RSZ-3009, met in ``release9``) get a buffer at their driver or stay out of the round's repairs.
   * - R10
     - Run ``release15`` meets setup at ss (+0.987 ns worst) and hold at every corner in both modes (+0.046 ns) after extraction, macro pin paths included. Both figures are estimates, because the SRAM's timing views are typical only. The ECO stage's own setup figures in each mode lie within 0.079 ns (func) and 0.242 ns (shift) of sign-off's on the worst 100 endpoints (``make check-final``).
   * - C1
     - Bench run ``resets`` passes at commit ``b32c463`` (sign-off run ``bench_b32c463``), with the flag outputs checked to the cycle at each reset, and the crossings check of run ``final`` passes in both modes.
   * - C2
     - Bench run ``core_reset`` passes at commit ``b32c463`` (sign-off run ``bench_b32c463``).
   * - C3
     - Bench run ``regions`` passes at commit ``e42fc39``.
   * - C4
     - Bench runs ``apply_race`` and ``regions`` pass at commit ``e42fc39``.
   * - C5
     - The constraints carry the 0.15 ns budget in both modes, and sign-off timing of run ``release15`` passes in both modes at every corner.
   * - C6
     - Bench run ``phase`` passes at commit ``e42fc39``.
