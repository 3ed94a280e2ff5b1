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

6. Detailed routing at the macro faces
======================================

The detailed router on ``trial2`` fell to 224 markers by its 16th pass and
stayed between 224 and 312 for 16 more, when the run was stopped. Every
marker of the last report was on met4, within 2.3 um of a macro face::

    Viol/Layer        met4
    Metal Spacing      225
    Short               20

    violation type: Metal Spacing
        srcs: obstruction:  net:net3446
        bbox = (1542.5300, 1560.2000) - (1542.6800, 1562.4500) on Layer met4

The obstruction is the keep-out of a reserved track. A macro pin 0.15 um
beside the track, or on it, is reached by a met4 stub that leaves the macro
before it drops to met3, and the stubs reached up to 2.25 um past the face,
while the keep-out stopped at the face or 1.0 um beyond it. The counts by
face are given in Table 6.1.

.. table:: Table 6.1 Markers of trial2 by macro face (y)

   ==================  ===================  ====================
   face (um)           against a keep-out   between two nets
   ==================  ===================  ====================
   120.8 (south row)   33                   29
   518.3 (south row)   32                   52
   1,162.7 (north)     32                   0
   1,560.2 (north)     65                   2
   ==================  ===================  ====================

The markers between two nets were at pins beside a track too, or in the
dense ``addr1`` group, whose met4 pins stand 0.68 um apart. The keep-out now
opens 3.0 um past a face wherever a met4 pin lies on the track or within
0.40 um of it, and the macro offsets are chosen for the fewest such pins
(33 of 108 at the best offset). Run ``trial2r`` took the global route of
``trial2``, redid the keep-outs by the new rule and routed again with 7
threads. It reached 0 markers in the 14th pass (47 minutes) and stayed at 0
through two rounds of antenna repair, and finished to GDS. The new rule adds
768 um to the 413,496 um of interrupted track.

6.1 Sign-off of trial2r
-----------------------

The full sign-off read ``trial2r`` as a trial. Its misses, and what was done
about each, are listed in Table 6.2.

.. table:: Table 6.2 Sign-off misses of trial2r

   ==============  ===========================================  ==========================================
   check           miss                                         action
   ==============  ===========================================  ==========================================
   structure       ``s_axi_bresp[0]``, ``s_axi_rresp[0]``       listed as allowed: the slave answers only
                   constant, ``s_axi_awaddr[1:0]`` and          OKAY and SLVERR, and ignores the two low
                   ``s_axi_araddr[1:0]`` unread                 address bits
   crossings       2,393 clk to aclk crossings unlisted          clk and aclk declared related clocks
   electrical      slew over 1.5 ns on 2,238 pins at ss, on     ECO stage after routing repairs slew and
                   nets of ``buf_2`` repair buffers and the     capacitance on the extracted layout, and
                   ``rst_n`` and ``scan_mode`` port nets,       buffers ``scan_mode``, which the flow's
                   each loaded with tens of antenna diodes      repair skipped under case analysis
   electrical      capacitance over the limit on 107 pins at    ECO stage
                   ss, SRAM ``dout1`` pins up to 78.7 fF
                   against 27.56 fF
   electrical      SRAM address and mask slew against the       design slew limit stated in
                   Liberty's 0.04 ns                            ``constraints/crowberry_acc_limits.sdc``
   slack           setup -0.112 ns at ss (2 endpoints), hold    ECO stage
                   -0.043 ns at ff (1 endpoint)
   clocks          port registers up to 0.609 ns from the       gated branches and aclk balanced after the
                   mean arrival (limit 0.5 ns), clock-pin       tree (Section 7)
                   slew 343 ps at tt on 7 pins
   ==============  ===========================================  ==========================================

The compliance report on ``trial2r`` counted 0 shapes on reserved tracks,
3,328 clock trunk shapes on met1 and met2 beyond pin access and 29 padded
cells missing their padding, every one beside an antenna diode that the
repair after detailed routing had placed. The trunk shapes come from the
global router, which keeps a clock net on its clock layers only when it
drives no register clock pin and counts a clock gate's pin as one. The flow
now rewrites the trunk guides after global routing (specification,
Section 7.5.2), and the ECO stage legalizes the diodes with the padding.

7. Clock balance
================

The clock report of ``trial2r`` gave a ``clk`` skew of 1.896 ns at ss after
extraction, against the target of 250 ps. Grouped by branch on the tree of
run ``full1`` (placement parasitics, ss), the free registers arrived at 6.19
ns on average and the six gated branches at 5.12 to 5.55 ns, while the
``aclk`` registers arrived at 3.89 ns. Run ``ctsB`` repeated the tree of
``full1`` with ``flow/clock_balance.tcl``, which put 23 buffers after the
gates and 10 at the ``aclk`` root. Its figures are given in Table 7.1.

.. table:: Table 7.1 Mean clock arrival by branch at ss, placement parasitics

   ================================  =====  ==================  ==================
   branch                            sinks  full1 (ns)           ctsB (ns)
   ================================  =====  ==================  ==================
   clk, free registers               2,989  5.70 to 6.32        5.70 to 6.32
   clk, lane gate                    2,848  4.88 to 5.47        5.73 to 6.32
   clk, settings copy gate           1,004  4.93 to 5.26        6.02 to 6.35
   clk, four statistics gates          976  5.25 to 5.57        6.10 to 6.27
   aclk, free registers                205  3.82 to 4.15        6.09 to 6.41
   aclk, register byte gates         1,007  3.44 to 4.12        5.70 to 6.38
   all registers                     9,229  3.44 to 6.32        5.70 to 6.41
   worst setup slack (func)             \-   \-                  +2.156
   hold buffers after the tree          \-   3,027               1,676
   ================================  =====  ==================  ==================

The spread over all registers fell from 2.88 ns to 0.71 ns, and the hold
repair after the tree needed 45% fewer buffers, since the paths between
the domains no longer cross 2.3 ns of skew. The spread inside each branch,
up to 0.6 ns, is the tree builder's own and is left as it is, so the
target of 250 ps is still missed.

8. Full runs to sign-off
========================

Run ``full1`` was ``make signoff`` on a clean checkout of commit
``2093b90``, the first full pass, before the clock balance, the trunk guides
and the ECO stage. Run ``final`` was ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout, started at commit ``35cb7e5`` and brought forward to
``f3cecf1`` as the route and ECO stages were mended. Its first global route
stopped with GRT-0116 (46 tracks of overflow in 5 gcells beside the macro
faces), and its first detailed route reached 0 violations and then stopped
in the flow's own antenna repair::

    [INFO DRT-0199]   Number of violations = 0.
    [ERROR GRT-0183] Net u_ring/u_stage2_bank0/net8111: heap underflow during 3D maze routing.

After the second fix the detailed-routing steps were run once by hand from
the stage's kept global route, with the same settings that the Makefile now
passes, and the stage's stamp was written from the same inputs, so the
later stages ran from the Makefile. The sign-off results of both runs are
in ``full1/signoff_summary.txt`` and ``final/signoff_summary.txt``, and the
head of the compliance report in ``final/compliance_excerpt.rpt``. The main
figures are given in Table 8.1.

.. table:: Table 8.1 Full runs at the slow corner unless noted

   ===================================  ====================  ====================
   figure                               full1 (``2093b90``)   final (``f3cecf1``)
   ===================================  ====================  ====================
   setup slack, worst mode and corner   +0.012 ns             +0.111 ns
   hold slack, ff                       -0.026 ns (3 paths)   +0.016 ns
   port registers from the mean         0.608 ns (limit 0.5)  0.421 ns
   clock skew (sign-off figure)         1.465 ns              1.084 ns
   clock-pin slew at tt                 299 ps (12 pins)      283 ps (12 pins)
   slew misses / capacitance misses     2,238/107 (trial2r)   19 / 2
   antenna nets                         1                     1
   router violations, DRC, LVS          0, clean, clean       0, clean, clean
   power, IR drop                       119.6 mW, 0.34%       120.3 mW, 0.34%
   placed cells, utilization            100,090, 51.6%        98,596, 51.3%
   trunk shapes below met3              not run               3,090
   sign-off                             FAIL (8 checks)       FAIL (4 checks)
   ===================================  ====================  ====================

The ECO stage of ``final`` ran 44 minutes. It repaired the slew and
capacitance that the antenna diodes had added, and setup and hold on the
extracted layout, and rerouted 1,145 nets with 0 violations. After its
antenna passes one net into an SRAM data pin was still over its ratio.
The trunk guides lifted every met1 and met2 gcell of a trunk net that holds
no pin, but the detailed router still used met2 within the pin gcells and
at the edge pins, so the trunk count fell only from 3,328 to 3,090, and
met1 from 5.0 mm to 2.1 mm. The RTL check fails because synthesis turns the
eight-entry arrays of the statistics engine and the class sums into memory
rows of 48 bits, which the check pairs with the wrong RTL words. A check of
the synthesized netlist made with the slang option
``--no-implicit-memories`` passed, and no layout has been built with it yet.

8.1 Run release3
----------------

Run ``release3`` was ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit ``39b347e``. It took the synthesis with the slang option
``--no-implicit-memories`` through the flow of run ``final``, unchanged
otherwise, and reached GDS through the Makefile with no step run by hand.
Its sign-off results are in ``release3/signoff_summary.txt``. The RTL check
passed, and so did the antenna check, since the lone net of ``final`` had
moved. Both still failed as stale pending rows, which were then removed.
The electrical check missed 14 slew pins and 1 capacitance pin at ss (worst
``flag_data[28]`` at 2.44 ns), and the clock check 2 register clock pins at
482 ps at tt, in the AXI slave, hung on an upper tree net. Setup was
+0.986 ns at ss and hold +0.006 ns at ff. Synthesis gave 79,193 cells,
231 more than before. The clock report gave a skew of 1.31 ns on ``clk``
and 0.80 ns on ``aclk`` at ss, and the compliance report 2,850 trunk shapes
below met3.

8.2 Run release4, release 1.0
-----------------------------

Run ``release4`` was ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout, started at commit ``54f52e5`` and brought forward to ``7deb5c7``:
synthesis to placement at ``54f52e5``, the planned clock tree at
``df0f526``, routing at ``44023bd`` with the met2 guide fix, and the ECO
stage and all later stages at ``7deb5c7``. Each kept stage had the input
digest that ``7deb5c7`` gives. It is the release run of release 1.0.

The ECO stage stopped twice on held clock gates (ODB-0370, then ODB-0372),
described in ``eco_repair.rst``, Section 6. After the first stop the
finishing steps ran on the unrepaired route, because the Makefile joined
the ECO's steps with ``&&``. The sign-off of that state was stopped, the
Makefile was mended, and the stage was run again. The third start ran two
repair rounds in 3,017 s and ended with no slew, capacitance or fanout miss
on its own extraction.

Its sign-off results are in ``release4/signoff_summary.txt``, the ECO's
lines in ``release4/eco_rounds.txt``, and the compliance summary and the
interrupted spans in ``release4/``. Sign-off failed on three items. Two
were stale pending rows (antenna and capacitance pass now), and the rest
are the slew of 6 pins at ss (worst 1.518 ns against 1.5 ns) and 3 of 218
``clk`` port registers at 0.604 ns from the mean. A second sign-off of the
same layout with the corrected pending list (``--only
antenna,electrical,clocks``) passed antennas and left electrical and the
port registers open, each under its pending row. The
main figures are given in Table 8.2, beside those of ``release3``.

.. table:: Table 8.2 Release3 and release4 at the slow corner unless noted

   ==================================  ======================  ======================
   figure                              release3 (``39b347e``)  release4 (``7deb5c7``)
   ==================================  ======================  ======================
   setup slack, worst mode and corner  +0.986 ns               +1.083 ns
   hold slack, ff                      +0.006 ns               +0.061 ns
   port registers from the mean        0.410 ns                0.604 ns (limit 0.5)
   clock-pin slew at tt                482 ps (2 pins)         138 ps (0 pins)
   clock skew, own report, clk / aclk  1.310 / 0.799 ns        1.171 / 0.999 ns
   clock skew at ff, clk / aclk        not read                0.427 / 0.446 ns
   slew / capacitance misses           14 / 1                  6 / 0
   SRAM address and mask pins, worst   not run                 0.106 ns (1 of 24)
   antenna nets                        0                       0
   router violations, DRC, LVS         0, clean, clean         0, clean, clean
   power, IR drop                      120.3 mW, 0.34%         110.4 mW, 0.33%
   placed cells, utilization           99,105, 51.3%           93,539, 50.4%
   trunk shapes below met3             2,850                   3,093
   sign-off                            FAIL (4 checks)         FAIL (3 checks)
   ==================================  ======================  ======================

The planned tree took the clock-pin slew under its limit and raised the
hold buffers of the tree stage from 1,603 to 2,086, and the skew after routing
stays near that of the stock tree. On global-route parasitics its trial
``clock6`` gave 0.49 ns on ``clk`` and 0.28 ns on ``aclk``. The ECO stage
reroutes every clock net, and the trunk count rose from 2,549 on the
router's database to 3,093 after it.

8.3 Run release5
----------------

Run ``release5`` brought the layout of ``release4`` forward from its
router's database (the same digests up to routing) through the ECO stage
of commit ``608eefe``: extraction at each RC corner, the scan enable pins
out of the repairs, and the level trim of both clock trees with the moves
of early registers. Its first three ECO starts stopped (STA-0116, then
ODB-0373 twice), described in ``eco_repair.rst``, Section 7. The fourth
reached GDS, and its sign-off (``release5/signoff_summary.txt``) failed only
the clock-pin slew at tt (21 register clock pins over 150 ps, worst 196 ps)
and two pending rows that it no longer needed (slew at ss and port
registers, which passed). The own checks gave a clock skew of 0.988 ns on
``clk`` and 0.839 ns on ``aclk`` at ss, 2 of 24 SRAM address pins over
0.1 ns (worst 0.111 ns), 3,608 trunk shapes below met3, and passed
utilization (48.9%), scan shift and the four-state reset run. The figures
are in Table 8.3 beside those of the release run.

8.4 Run release6, release 1.1
-----------------------------

Run ``release6`` was ``make signoff SIGNOFF_ARGS=--record`` on the
checkout of ``release5``, brought forward to commit ``9729373``; the stages
up to routing kept their digests, and the ECO stage and all later stages
ran at ``9729373``, whose flow files equal those of ``885574a``. It is the
release run of release 1.1. The ECO stage ran three rounds
(``eco_repair.rst``, Section 7.5). Its sign-off results are in
``release6/signoff_summary.txt``: SIGNOFF PASS, 29 checks passed and none failed or pending, with setup +1.223 ns at ss, hold +0.048 ns at ff, the port registers 0.395 ns from the mean, clock-pin slew 133 ps at tt and no electrical miss. The own checks gave a
clock skew of 0.973 ns on ``clk`` and 0.976 ns on ``aclk`` at ss, 2 of 24
SRAM address pins over 0.1 ns (worst 0.111 ns), 3,609 trunk shapes below
met3, 0 shapes on reserved tracks and 0 cells missing their padding, and
passed utilization (48.9%), scan shift and the four-state reset run.

.. table:: Table 8.3 Release4, release5 and release6 at the slow corner unless noted

   ==================================  ===================  ===================  ===================
   figure                              release4 (7deb5c7)   release5 (608eefe)   release6 (9729373)
   ==================================  ===================  ===================  ===================
   setup slack, worst mode and corner  +1.083 ns            +1.358 ns            +1.223 ns
   hold slack, ff                      +0.061 ns            +0.032 ns            +0.048 ns
   port registers from the mean        0.604 ns (over 0.5)  0.284 ns             0.395 ns
   clock-pin slew at tt                138 ps (0 pins)      196 ps (21 pins)     133 ps (0 pins)
   clock skew, own report, clk / aclk  1.171 / 1.108 ns     0.988 / 0.839 ns     0.973 / 0.976 ns
   clock skew at ff, clk / aclk        0.427 / 0.446 ns     0.418 / 0.293 ns     0.361 / 0.363 ns
   slew / capacitance misses at ss     6 / 0                0 / 0                0 / 0
   SRAM address and mask pins, worst   0.106 ns (1 of 24)   0.111 ns (2 of 24)   0.111 ns (2 of 24)
   antenna nets, diodes                0, 2,668             0, 6,584             0, 6,514
   router violations, DRC, LVS         0, clean, clean      0, clean, clean      0, clean, clean
   power, IR drop                      110.4 mW, 0.33%      108.9 mW, 0.33%      109.1 mW, 0.33%
   placed cells, utilization           93,539, 50.4%        \-, 48.9% (own)      86,910, 48.9% (own)
   trunk shapes below met3             3,093                3,608                3,609
   sign-off                            FAIL (3 checks)      FAIL (2 checks)      PASS
   ==================================  ===================  ===================  ===================

The figures of ``release4`` for the clock skew are read from its final
layout with the maximum rules at ss, as the own report now reads every run;
with the platform's pattern rules it had read 1.171 and 0.999 ns.

8.5 Run release7
----------------

Run ``release7`` was ``make signoff SIGNOFF_ARGS=--record`` on the same
checkout, brought forward to commit ``8b90cd0``, whose ECO stage gives
each SRAM address and mask driver fed slower than 0.20 ns at ss a second
driver (``eco_repair.rst``, Section 7.6). The stages up to routing kept
their digests. Sign-off (``release7/signoff_summary.txt``) failed its
electrical check on one output port, ``flag_data[6]`` at 1.507 ns against
1.5 ns at ss, in both modes, which the stage had left because it skipped
ports; the run was then stopped during the kit's DRC and LVS. Every other
check that had finished passed. On a copy of its final layout the
project's SRAM pin report gave 0 of 24 pins over 0.1 ns at ss (worst
0.093 ns, ``release7/sram_pin_slew_slow_func.rpt``) and the clock report
1.016 ns on ``clk`` and 0.860 ns on ``aclk`` (``release7/clock_slow_func.rpt``).

8.6 Run release8, release 1.2
-----------------------------

Run ``release8`` was ``make signoff SIGNOFF_ARGS=--record`` on the same
checkout, brought forward to commit ``38eddcf``, whose ECO stage also gives
an output port near its slew limit on the extracted wires a strong buffer
at its driver (``eco_repair.rst``, Sections 7.6 and 7.7). The stages up to
routing kept their digests, and the ECO stage and all later stages ran at
``38eddcf``. It is the release run of release 1.2. The ECO stage ended
after two rounds with no miss. Its sign-off results are in
``release8/signoff_summary.txt``: SIGNOFF PASS, 29 checks passed and none
failed or pending, with setup +1.229 ns at ss, hold +0.039 ns at ff, the
port registers 0.355 ns (``clk``) and 0.367 ns (``aclk``) from the mean,
clock-pin slew 135 ps at tt and no electrical miss. ``make check-final``
gave 0 of 24 SRAM address and mask pins over 0.1 ns at every corner (worst
0.093 ns at ss), a clock skew of 1.070 ns on ``clk`` and 0.858 ns on
``aclk`` at ss (0.415 and 0.311 ns at ff), 3,620 trunk shapes below met3,
0 shapes on reserved tracks and 0 cells missing their padding, and passed
utilization (48.9%), scan shift and the four-state reset run; it exits
non-zero on the clock skew and trunk items, which stay listed.

.. table:: Table 8.4 Release6, release7 and release8 at the slow corner unless noted

   ==================================  ===================  ====================  ===================
   figure                              release6 (9729373)   release7 (8b90cd0)    release8 (38eddcf)
   ==================================  ===================  ====================  ===================
   setup slack, worst mode and corner  +1.223 ns            passed (stopped)      +1.229 ns
   hold slack, ff                      +0.048 ns            passed (stopped)      +0.039 ns
   port registers from the mean        0.395 ns             passed                0.355 ns
   clock-pin slew at tt                133 ps (0 pins)      passed                135 ps (0 pins)
   clock skew, own report, clk / aclk  0.973 / 0.976 ns     1.016 / 0.860 ns      1.070 / 0.858 ns
   slew misses at ss (sign-off)        0                    1 (flag_data[6])      0
   SRAM address and mask pins, worst   0.111 ns (2 of 24)   0.093 ns (0 of 24)    0.093 ns (0 of 24)
   antenna diodes                      6,514                6,666                 6,657
   DRC, LVS                            clean, clean         not finished          clean, clean
   power, IR drop                      109.1 mW, 0.33%      passed                109.1 mW, 0.33%
   trunk shapes below met3             3,609                not run               3,620
   sign-off                            PASS                 FAIL (electrical)     PASS
   ==================================  ===================  ====================  ===================

The figures of ``release7`` marked passed are the sign-off checks that
passed before the run was stopped; their values were not kept. Its clock
and SRAM figures are from the own reports run on a copy of its final
layout.

8.7 Runs tree1 and tree2
------------------------

Runs ``tree1`` (commit ``c8d0258``) and ``tree2`` (commit ``8283b16``)
were ``make signoff SIGNOFF_ARGS=--record`` on clean checkouts with the
trees laid out whole (``clock_tree.rst``, Section 8). Both were stopped on
purpose: ``tree1`` in detailed routing, once its global route had shown
the clock figures of Section 8.4 of that record, and ``tree2`` after its
clock-tree stage, where ``aclk`` read 0.947 ns on placement parasitics
(trial 6 of Table 8.1 there), which the next commit took out.

8.8 Run release9, release 1.3
-----------------------------

Run ``release9`` was ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit ``e6965e5`` with an empty build folder. Synthesis,
floorplan, placement, the clock tree and routing ran from the committed
files (57, 77, 668, 194, 115 and 2,243 s at 8 threads). The ECO stage
then stopped at its first ``repair_design`` (RSZ-3006) on a net into a
held SRAM driver, and after the fix of commit ``8e1ab3e`` it stopped in
round 2 in hold repair (RSZ-3009) on another such net, fixed by commit
``1965b27`` (``eco_repair.rst``, Section 7.8). Each time the same checkout
was brought forward and ``make signoff SIGNOFF_ARGS=--record`` ran again in
the same build folder. The stages up to routing kept their digests, since
none of their inputs differ between the three commits, and the ECO stage
and all later stages ran at ``1965b27`` (ECO 4,685 s in two rounds,
finishing 173 s). The release run is therefore not a single pass from an
empty folder.

Its sign-off results are in ``release9/signoff_summary.txt``: SIGNOFF
FAIL, 27 checks passed and two failed. The clocks check failed the
clock-pin slew at tt (239 ps at ``g_lane[7].u_lane/centre_q[10]``, 449 of
9,028 register clock pins over 150 ps; a read of the final layout with
the typical extraction found every pin over 150 ps behind a ``clkbuf_4``
leaf, that is behind a leaf that the trim had not resized, so the cause is
the leaf load of 0.040 pF, up to 0.067 pF after merges, which the earlier
0.032 pF target kept under the limit), and the slack check failed hold
in ``shift`` mode on one path, ``aresetn`` to the first stage of the AXI
reset synchronizer (-0.078 ns at ss, -0.102 ns at tt, -0.095 ns at ff),
which ``func`` mode excepts for hold and the flow, which repairs with the
``func`` constraints, does not see. Setup improved to +1.771 ns, and DRC,
LVS, antennas, electrical limits, IR drop and the rest passed. ``make
check-final`` gave a clock skew of 0.640 ns on ``clk`` and 0.671 ns on
``aclk`` at ss (0.241 and 0.222 ns at ff), 0 of 24 SRAM pins over 0.1 ns,
5,631 trunk shapes below met3 on 823 trunk nets, 0 shapes on reserved
tracks and 0 cells missing their padding, and passed utilization (49.3%),
scan shift and the four-state reset run. Release 1.3 is therefore not
signed off, and release 1.2 stays the signed-off release.

.. table:: Table 8.5 Release8 and release9 at the slow corner unless noted

   ==================================  ===================  ====================
   figure                              release8 (38eddcf)   release9 (1965b27)
   ==================================  ===================  ====================
   setup slack, worst mode and corner  +1.229 ns            +1.771 ns
   hold slack, worst                   +0.039 ns (ff)       -0.102 ns (tt, shift)
   clock-pin slew at tt                135 ps (0 pins)      239 ps (449 pins)
   clock skew, own report, clk / aclk  1.070 / 0.858 ns     0.640 / 0.671 ns
   clock skew at ff, clk / aclk        0.415 / 0.311 ns     0.241 / 0.222 ns
   slew misses at ss (sign-off)        0                    0
   SRAM address and mask pins, worst   0.093 ns (0 of 24)   0 of 24 over
   DRC, LVS                            clean, clean         clean, clean
   power                               109.1 mW             116.4 mW
   trunk shapes below met3             3,620                5,631
   excepted endpoints                  64                   14
   sign-off                            PASS                 FAIL (clocks, slack)
   ==================================  ===================  ====================


9. Run table
============

Table 9.1 lists every run that decided something. Hold is the worst hold
slack at the fast corner where the flow reported it.

.. table:: Table 9.1 Runs

   ========  ====  =================  ==========  =========  ==========  ========  =====  ==============
   run       TAPS  stage reached      WNS (ns)    TNS (ns)   hold        overflow  DRC    area (um2)
   ========  ====  =================  ==========  =========  ==========  ========  =====  ==============
   base      4     global placement   +2.285      0          +0.032      \-        \-     2,371,540
   trial     2     global route       -2.27       -65.1      repaired    147       \-     2,166,759
   trial2    2     global route       +0.009      \-         +0.052      0         \-     2,214,674
   trial2r   2     GDS, sign-off      -0.112      \-         -0.043      0         0      \-
   ctsB      2     clock tree         +2.156      0          +0.165      \-        \-     \-
   full1     2     GDS, sign-off      +0.012      0          -0.026      0         0      2,233,548
   final     2     GDS, sign-off      +0.111      0          +0.016      46        0      2,221,873
   release3  2     GDS, sign-off      +0.986      0          +0.006      0         0      2,216,893
   release4  2     GDS, sign-off      +1.083      0          +0.061      0         0      2,185,971
   release5  2     GDS, sign-off      +1.358      0          +0.032      0         0      \-
   release6  2     GDS, sign-off      +1.223      0          +0.048      0         0      \-
   release7  2     GDS, sign-off      passed      0          passed      0         \-     \-
   release8  2     GDS, sign-off      +1.229      0          +0.039      0         0      \-
   tree1     2     detailed route     \-          \-         \-          \-        \-     \-
   tree2     2     clock tree         \-          \-         \-          \-        \-     \-
   release9  2     GDS, sign-off      +1.771      0          -0.102      0         0      \-
   ========  ====  =================  ==========  =========  ==========  ========  =====  ==============

The area is that of the cells and macros, as the flow reports it after the
tree. The WNS of ``base`` is at global placement with ideal clocks, that of
``trial`` after the tree and its repair, and that of ``trial2`` after repair
on global-route parasitics, that of ``ctsB`` after the tree on placement
parasitics, and those of ``trial2r``, ``full1`` and ``final`` from the
sign-off, all at the slow corner. Hold is the margin that the flow's repair
reached, or the sign-off's at ff. The overflow of ``final`` is left to the
detailed router, which ended with 0 violations.

10. Excepted endpoints
======================

The constraints carry two exceptions in ``func`` mode, both on the two
reset inputs (``rst_n`` and ``aresetn``): a 5.0 ns maximum delay that
ignores clock latency, and a false path for hold. Sign-off's exception
audit counts the endpoints that each exception reaches, and the sum is
its excepted-endpoint figure. Table 10.1 lists them for run ``release8``,
read from its final layout with ``report_checks -from`` on each reset port.

.. table:: Table 10.1 Endpoints reached by the reset exceptions, release8

   ==============================================================  =====  =========================================
   endpoint                                                        count  role
   ==============================================================  =====  =========================================
   ``u_control/u_config/u_sync_core_clk/stage1$_DFF_P_/D``         1      first stage of the core reset synchronizer
   ``u_control/u_config/u_sync_core_aclk/stage1$_DFF_P_/D``        1      first stage, core reset into ``aclk``
   ``u_control/u_config/u_sync_axi/stage1$_DFF_P_/D``              1      first stage of the AXI reset synchronizer
   ``u_sync_core_clk/_09_/A``, ``u_sync_core_aclk/_09_/A``,        3      the reset input of each synchronizer's
   ``u_sync_axi/_09_/A`` (under ``u_control/u_config``)                   clear gate
   ``eco_diode_*/DIODE``                                           26     antenna diodes on the reset nets
   ==============================================================  =====  =========================================

Each exception reaches the same 32 endpoints, so the figure is 64. In run
``release6`` the same six synchronizer endpoints came with 20 diodes, 26
for each exception and 52 in all. The exceptions did not change between
the two runs; the ECO's antenna repair put six more diodes on the reset
nets of ``release8``, and a diode's pin is an input without a check, which
the audit counts as an endpoint of every exception that reaches it. The
six more timed endpoints of ``release8`` are the same six diodes. In run
``release9`` the figure fell to 14, seven for each exception: the six
synchronizer endpoints and one more, which was not traced.
