.. ----------------------------------------------------------------------
.. README.rst
.. Flow runs of crowberry_acc and their results
.. ----------------------------------------------------------------------

=====================
Crowberry-ACC runs
=====================

1. Synthesis
============

1.1 Interpolator taps
---------------------

The block was synthesised with ORFS at each value of ``TAPS`` with the
settings of ``flow/config.mk``: hierarchical synthesis, ABC's area script,
no adder map and no ABC pass inside ``synth``. Logic cells exclude buffers
and ties, and the cell area excludes the eight SRAM macros. The files ``rtl/*.sv``,
joined in name order, had the SHA-256 prefix ``4dbc9fff67b48448``.

The counts are given in Table 1.1.

.. table:: Table 1.1 Synthesis by TAPS

   ====  =======  ===========  ==========  ==================  ==============
   TAPS  cells    logic cells  flip-flops  cell area (um2)     yosys time (s)
   ====  =======  ===========  ==========  ==================  ==============
   2     78,970   77,149       9,030       510,830             82
   3     107,087  104,867      9,814       651,536             107
   4     115,432  112,739      10,454      704,567             104
   ====  =======  ===========  ==========  ==================  ==============

The locked limits plan 76,000 cells, and the synthesised netlist may hold
1.5 times that (114,000 logic cells). At ``TAPS`` = 4 the netlist uses 99%
of that bound, and an earlier state of the same RTL needed 4,400 fewer logic
cells. None of the three values lies near 38,000 cells.

1.2 Mapping settings
--------------------

The mapping settings change the cell count by a factor of 2.4 at
``TAPS`` = 4, and only one of them meets the clock. The worst setup slack in
Table 1.2 was taken at the slow corner on the synthesised netlist, with
ideal clocks and no wires, in the func constraints.

.. table:: Table 1.2 Mapping settings at TAPS = 4

   ==========================================  =======  ===========  ==================  ===============
   settings                                    cells    logic cells  cell area (um2)     setup WNS (ns)
   ==========================================  =======  ===========  ==================  ===============
   stock (speed script, adder map)             48,856   46,797       553,765             -4.77
   area script, adder map                      63,037   60,714       551,833             -3.19
   speed script, no adder map, no inner ABC    66,090   62,734       606,666             -18.38
   area script, no adder map, no inner ABC     116,318  113,417      694,302             +3.31
   the same, flat                              92,700   90,266       588,536             not run
   ==========================================  =======  ===========  ==================  ===============

The stock path runs from the line-start register of the sequencer through a
phase loop into an interpolator tap, with five full adders in a ripple chain
(1.06 ns each at the slow corner). Flat synthesis saves 17% of the cells but
merges 97 flip-flops across modules and leaves two without a name, so the
hierarchical netlist is kept. The rows of Table 1.2 come from an earlier
state of the RTL than Table 1.1.

2. Floorplan and global placement
=================================

``make gplace`` took the block at ``TAPS`` = 4 through floorplan, scan
insertion and timing-driven global placement, with 8 threads, from the RTL
of Table 1.1. The timing below was taken on ``3_3_place_gp.odb`` with
placement parasitics and ideal clocks, in the func constraints as sign-off
reads them (``scan_en`` held at 0).

The results are given in Table 2.1.

.. table:: Table 2.1 Global placement at TAPS = 4

   ======================================  ====================================
   figure                                  value
   ======================================  ====================================
   setup WNS, ss_100C_1v60                 +2.285 ns (no failing path)
   setup TNS                               0
   hold WNS, before the tree               +0.032 ns
   utilization (cells and macros)          49% (2,371,540 um2)
   scan flip-flops                         10,454 in 9 chains
   chain lengths                           1,155 to 1,156 (8 on clk), 1,213 (aclk)
   ======================================  ====================================

The run times of the steps are given in Table 2.2. Global placement
dominates because its timing-driven passes repair all 114,000 nets twice.

.. table:: Table 2.2 Run times at TAPS = 4, 8 threads

   =====================================  ==========
   step                                   time (s)
   =====================================  ==========
   synthesis (yosys)                      80
   floorplan with scan replacement        27
   macros, taps, power grid               16
   scan stitch, with its own placement    32
   pin placement                          2
   global placement, timing-driven        825
   total, ``make gplace``                 990
   =====================================  ==========

The paths with the least slack are listed in Table 2.3.

.. table:: Table 2.3 Least setup slack at ss_100C_1v60

   ====================================================  ====================================================  ========  ==============================================
   startpoint                                            endpoint                                              slack     dominant stages
   ====================================================  ====================================================  ========  ==============================================
   ``g_lane[1].u_lane/u_left_loop/theta_q[14]``          ``g_lane[1].u_lane/u_left/g_tap[2].sample_q[9]``      +2.285    phase-loop adder (4.5 ns in 13 gates), window
                                                                                                                         select over three buffers of fanout 26 and 47
                                                                                                                         (2.9 ns), o21ai_0 into D with 1.17 ns slew
   ``g_lane[2].u_lane/u_right_loop/step_q[23]``          ``g_lane[2].u_lane/u_right/g_tap[2].sample_q[8]``     +2.313    the same in the right window of lane 2
   ``u_control/u_stats/read1_select_b``                  ``g_lane[0].u_lane/u_arbiter/result[12]``             +2.778    table select of fanout 23 over two buffers
                                                                                                                         (3.6 ns to lane 0), class threshold select,
                                                                                                                         compare and saturation (4.8 ns)
   ``u_control/u_stats/u_engine/mean_q[7][10]`` (clk)    ``u_control/u_config/u_axi/s_axi_rdata[10]`` (aclk)   +4.880    register read multiplexer, with weak
                                                                                                                         o211ai_1 and nand4_1 stages of 1.2 to 1.3 ns
   ====================================================  ====================================================  ========  ==============================================

No path fails before the clock tree. The lanes have about 2.3 ns left for
the tree's skew and the wires of global routing. An earlier state of the RTL
(prefix ``9df5768621fd91ad``, 110,947 cells) had +0.774 ns, on the mean
update of the statistics engine and on the line-start broadcast from the
sequencer to the phase loops.

3. Flow checks
==============

CI runs the flow through global placement without timing-driven passes and
then the checks of Table 3.1 on ``3_3_place_gp.odb``. Each check was run
once on a spoilt input and failed, as the last column shows.

.. table:: Table 3.1 Flow checks and their failing runs

   ==========================  ==========================================  ===============================================================
   check                       fails on                                    spoilt input and result
   ==========================  ==========================================  ===============================================================
   ``check_log_warnings.py``   an STA-0xxx "not found" warning in a log    ``pix_line_start`` misspelt in a copy of the func SDC:
                                                                           ``[WARNING STA-0366] port 'pix_linestart' not found``, FAIL
   ``check_constrained.tcl``   any finding of ``check_setup``, in each     the AXI delays left out of the func SDC: 67 inputs and 37
                               mode                                        outputs without delay, 37 unconstrained endpoints, FAIL
   ``check_macros.tcl``        a macro outside the core or die, not        one SRAM moved onto another: outside the core, overlap,
                               fixed, overlapping, or a placement error    DPL-0033 from ``check_placement``, FAIL
   ``check_power_grid.tcl``    a supply pin on no supply net, or a grid    the ``vccd1`` connection rule removed and one SRAM's
                               shape that VDD or VSS does not reach        ``vccd1`` disconnected: ``u_stage1_bank0/u_sram/vccd1`` is
                                                                           on no supply net, FAIL
   ``check_scan_chains.tcl``   a chain that forks, misses its port or      two neighbours swapped in ``scan_chains.txt``: chain 0
                               differs from ``scan_chains.txt``            differs from its list, FAIL
   ==========================  ==========================================  ===============================================================

The first four failing runs used the stand-in design of the flow bring-up,
and the last one the block itself. Every check passes on the block at
``TAPS`` = 4.

The CI times are given in Table 3.2.

.. table:: Table 3.2 CI run time

   ==============================================  ==========
   step                                            time (s)
   ==============================================  ==========
   synthesis                                       110
   floorplan with scan replacement                 63
   scan stitch, with its own placement             55
   global placement, not timing-driven             178
   checks of Table 3.1                             35
   ``signoff run --early``, two modes              113
   ``scripts/check_floorplan.py``                  12
   ``signoff run --only lock,design,bench``        65
   ==============================================  ==========

CI takes about 10.5 minutes in all, of which synthesis and global
placement take 5.

4. Trial to global route at TAPS = 2
====================================

The run ``trial`` took the block at the shipped ``TAPS`` = 2 from synthesis
through placement, the clock tree and timing repair to global routing, with
8 threads, from commit ``e42fc39``'s RTL (the RTL default was still 4 then,
and the flow passed 2). Its figures are given in Table 4.1.

.. table:: Table 4.1 Run trial at TAPS = 2

   ======================================  ====================================
   figure                                  value
   ======================================  ====================================
   die                                     2,597.2 x 1,738.2 um (4.514 mm2)
   utilization at floorplan, after place   46%, 49%
   setup WNS after detailed placement      +2.45 ns at ss, ideal clocks
   hold after detailed placement           0 violations
   setup WNS after the tree and repair     -2.27 ns, TNS -65.1 ns, 5 endpoints
   hold repair after the tree              3,960 buffers, +0.05 ns margin met
   global route overflow                   147 (met2 66, met3 32, met4 49)
   ======================================  ====================================

Every setup miss after the tree ended at the first stage of the ``rst_n``
synchronizers. The reset ports had an input delay taken from the mean clock
arrival, so the tree's insertion delay of about 6.3 ns was added to their
5 ns bound. The resets now have no input delay, and the bound alone
constrains them.

Global routing stopped with GRT-0116. The congestion report put 48 of the
56 overflowing gcells in the one gcell row beside the read face of the south
row (y = 517.5 um), 44 of them at the east end beside region table B, where
the statistics logic is densest, and 7 beside the north face of region
table A::

    violation type: Vertical congestion
        srcs: net:u_ring/stage1_dout\[47\] net:u_ring/stage1_dout\[48\]
        comment: capacity:1 usage:2 overflow:1
        bbox = (1007.4000, 517.5000) - (1014.3000, 524.4000) on Layer -

A second attempt with congestion allowed went through global routing but
stopped after repair in the incremental route (GRT-0232). The placed cells
take the pin access of the dout1 pins in that gcell row. The run
``trial2`` cuts the standard-cell rows three rows (8.16 um) short of every
macro face, in place of one, so that row stays free for the pins.

5. Trial2: rows cut at the macro faces
======================================

The run ``trial2`` repeated ``trial`` from the floorplan, with the standard
cell rows stopping three rows (8.16 um) short of every macro face in place of
one, and with the reset bound read from the port's clock edge. Its figures are
given in Table 5.1, beside those of ``trial``.

.. table:: Table 5.1 Trial and trial2 at TAPS = 2

   ======================================  ===============  ===============
   figure                                  trial            trial2
   ======================================  ===============  ===============
   utilization after placement             49%              49%
   setup WNS after the tree and repair     -2.27 ns         +0.023 ns
   hold buffers after the tree             3,960            1,927
   utilization after the tree              \-               50%
   global route overflow                   147              0
   ======================================  ===============  ===============

Global routing of ``trial2`` ended with no overflow on any layer::

    met1            468775        188686           40.25%             0 /  0 /  0
    met2            495460        177595           35.84%             0 /  0 /  0
    met3            526279        175263           33.30%             0 /  0 /  0
    met4            216246         38238           17.68%             0 /  0 /  0

The first global route of ``trial2`` stopped after antenna repair with
DPL-0011, because ``repair_antennas`` had put diodes beside four padded
flip-flops::

    [INFO GRT-0015] Inserted 32 diodes.
    [WARNING DPL-0011] Padding check failed (4).
     g_lane\[5\].u_lane/u_left/neighbour\[5\]$_SDFF_PP0_

The flow's own antenna repair is now switched off, and a hook after global
routing runs ``repair_antennas -iterations 5 -ratio_margin 30``, legalizes
the diodes with the padding and checks the placement. The rerun from the
tree passed global routing with no overflow, a setup WNS of +0.009 ns and a
hold margin of 0.052 ns after repair on global-route parasitics, and every
one of the 1,717 clock nets guided on met3 and met4. The repair inserted
11,270 diodes over its iterations and left 12 nets with antenna violations
for the detailed router. That margin inserts far more diodes than the 32 of
the flow's default, and should be revisited.

6. Run table
============

Table 6.1 lists every run that decided something. Hold is the worst hold
slack at the fast corner where the flow reported it.

.. table:: Table 6.1 Runs

   ========  ====  =================  ==========  =========  ==========  ========  =====  ==============
   run       TAPS  stage reached      WNS (ns)    TNS (ns)   hold        overflow  DRC    area (um2)
   ========  ====  =================  ==========  =========  ==========  ========  =====  ==============
   base      4     global placement   +2.285      0          +0.032      \-        \-     2,371,540
   trial     2     global route       -2.27       -65.1      repaired    147       \-     2,166,759
   trial2    2     global route       +0.009      \-         +0.052      0         \-     2,214,674
   ========  ====  =================  ==========  =========  ==========  ========  =====  ==============

The area is that of the cells and macros, as the flow reports it after the
tree. The WNS of ``base`` is at global placement with ideal clocks, that of
``trial`` after the tree and its repair, and that of ``trial2`` after repair
on global-route parasitics, all at the slow corner. Hold is the margin that
the flow's repair reached.

7. Not yet run
==============

The clock tree, routing and finishing stages have not been run on the
block, so no slack after the tree and no routed figure exists yet. The
clock-tree hook (``flow/post_cts.tcl``) has run only on the stand-in
design of the flow bring-up, where it re-read the constraints against the
built tree and repaired 326 hold endpoints with 454 buffers. The sign-off
steps of CI (``--only lock,design,bench`` and ``--early``) need the
sign-off configuration of the block. ``--early`` passed on the placed block
with a configuration of the flow bring-up, which adds port budgets for the
scan ports, the resets and the shift mode.
