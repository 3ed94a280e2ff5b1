.. ----------------------------------------------------------------------
.. eco_repair.rst
.. Antenna and electrical closure in the ECO stage
.. ----------------------------------------------------------------------

==========================================
ECO stage: antennas and electrical closure
==========================================

1. Starting point
=================

Run ``final`` (commit ``f3cecf1``) failed sign-off on one antenna net and on
slew and capacitance at ss in both modes::

    fail nets: 1 nets break an antenna rule: u_ring/u_stage2_bank0/net12005 on met4
      at u_ring/u_stage2_bank0/u_sram/din0[15] (ratio 13970.27, at most 9937.52)
    fail slew/func/ss_100C_1v60: 19 pins over; worst u_control/u_config/u_regs/place6943/A
      1.859 ns (at most 1.5), ANTENNA_1797/DIODE 1.859 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_control/u_config/u_regs/_1887_/Y
      316.1 fF (at most 270.1), u_control/u_config/u_axi/state[4]$_DFF_P_/Q 385.5 fF (at most 341.5)

The hook after global routing had run ``repair_antennas -iterations 5
-ratio_margin 30``. Its passes inserted 662 jumpers and then 6,271, 2,858,
1,377, 654 and 275 diodes, so the routed database held 11,435 diodes, and
the final layout 11,835 after the ECO stage's own antenna passes.

2. Cause
========

2.1 Antenna ratios at global and detailed route
-----------------------------------------------

Every net of run ``final`` was checked with ``check_antennas -verbose`` on
the global-route database (``5_1_grt.odb``, ratios from the guides) and on
the routed one (``5_3_fillcell.odb``), with and without its diodes. A net's
figure is its largest ratio over the limit that applies, across pins and
layers. The number of nets above each fraction of the limit is given in
Table 2.1.

.. table:: Table 2.1 Nets by antenna ratio over the limit, run final

   ==============================  =====  =====  =====  =====  =====  =====
   database                        > 0.7  > 0.9  > 1.0  > 1.5  > 2    > 5
   ==============================  =====  =====  =====  =====  =====  =====
   global route, no diodes         832    646    587    354    240    77
   global route, with diodes       39     22     21     7      3      0
   detailed route, no diodes       542    403    353    244    182    55
   detailed route, with diodes     234    128    98     49     38     4
   ==============================  =====  =====  =====  =====  =====  =====

The global-route estimate predicts the routed ratio poorly. Over the 3,665
nets whose estimate exceeds 0.3 of the limit, the routed ratio is 0.94 of
the estimate at the median, 1.10 at the 90th percentile and 5.5 at the
99th. How many of the 353 nets that break a rule once routed a margin
would have caught at global route is given in Table 2.2.

.. table:: Table 2.2 Ratio margin at global route against routed violations

   ===========  ==========================  ===============================
   margin (%)   nets repaired at global     routed violators caught (353)
                route
   ===========  ==========================  ===============================
   0            587                         202
   10           646                         210
   20           742                         224
   30           832                         240
   50           1,670                       265
   ===========  ==========================  ===============================

The margin of 30% repaired 245 more nets than 0% and caught 38 more routed
violators. Each later iteration added diodes to a net until its estimate
fell under 70% of the limit: the 482 nets with 10 or more diodes ended at a
median estimate of 0.63. Of the 1,085 nets with diodes (11,376 diodes on
signal nets), 482 carried 10 or more, and only 232 of the 1,085 break a
rule once routed without them (2,145 diodes). A net such as ``net97``
carried 33 diodes at an estimated 2.02 times its limit and, routed, stood
at 0.10 without any.

2.2 Nets into SRAM inputs
-------------------------

The SRAM inputs carry 0.06 um2 of gate each (the run-time LEF copy), and
their drivers stood up to 840 um away, so the detailed router brought long
met4 runs onto the macro pins. 315 routed nets have their worst ratio at an
SRAM pin, up to 29.8 times the limit without diodes (``din0[26]`` of
``u_table_b``). The met4 side-area limit rises with diode area only to
11,600 at 22.5 um2 (about 52 diodes), so the ratio of 13,970 at ``din0[15]``
of ``u_stage2_bank0`` could not be mended by diodes at all.

2.3 Slew and capacitance
------------------------

The 19 slew and 2 capacitance pins of run ``final`` lie on two nets in the
register file and the AXI slave (driven by ``_1887_/Y`` and
``state[4]$_DFF_P_/Q``). ``repair_design`` in the ECO stage estimates the
nets it edits from placement, which put them under their limits while their
extracted wires were over, so it never changed them. The diodes on the
nets of small repair buffers, tens per net in places, added to the same
misses in the trials before run ``final``.

3. Fix
======

3.1 Global route
----------------

A margin of 10% in one pass would cover the routed growth of nine nets in
ten (Table 2.1), and a larger one buys little (Table 2.2). The hook still
runs ``repair_antennas -iterations 5 -ratio_margin 30``, because the change
was measured but had not been through a route stage when the release run
started. The ECO stage judges the routed wires and takes off the diodes
that a net does not need, whatever the margin.

3.2 ECO stage
-------------

The ECO stage works in rounds on the router's own database. In the first
round it does the following before any repair:

* Every diode is taken off its net and the routed wires are checked bare.
  Diodes stay only on nets that break a rule without them and that do not
  feed an SRAM input. The diodes come off before the global router first
  reads the design (Section 5).
* Every SRAM input but the clocks gets a driver of its own beside the pin
  (``buf_4`` on the address and mask pins, ``buf_2`` on the data and control
  pins), unless a driver with that single load already stands within
  10 um. A tie cell with a single SRAM load is moved beside its pin. The
  cells placed first are the address and mask drivers, which are then
  locked, and cells without a clock pin within 20 um of a macro may make
  room for them. The long run into the SRAM pin so ends on a standard-cell
  gate, which a diode protects.
* The SRAM driver nets and cells are dont_touch through ``repair_design`` and
  ``repair_timing``, so the 0.1 ns limit of the flow's Liberty copy no longer
  draws new buffers every round.

Each round then runs ``repair_design``, buffers any macro output over its
capacitance or fanout limit, puts a ``buf_8`` beside the driver of any net
that ``repair_design`` left over a limit, repairs setup and hold, legalizes,
reroutes the changed nets and runs up to four antenna passes on the routed
wires. The round ends with an extraction in a session of its own and the
count of slew, capacitance and fanout misses at both corners. A further
round follows while any miss is left, up to three.

4. Results
==========

The ECO stage was run three times by hand on copies of run ``final``'s
databases (``5_3_fillcell.odb`` with ``5_1_grt.sdc``), at 4 threads on a
shared machine, through ORFS's ``run`` target with the settings of the
Makefile's ``eco`` recipe. Runs ``eco1`` and ``eco2`` stopped in the
antenna pass (Section 5), and ``eco3`` ran the script of this commit until it was
stopped for time in its third antenna pass.
The global-route change of Section 3.1 has not been run: it takes effect
with the next route stage.

The flow's own figures before the first repair and after it are given in
Table 4.1. They count pins over the Liberty limits of the flow at the slow
and fast corners. The SRAM column counts the address and mask pins over the
0.1 ns of the flow's Liberty copy, which sign-off does not judge, and the
other columns leave those pins out. The figures after repair rest on
placement estimates for the edited nets.

.. table:: Table 4.1 Flow figures of the first round, eco2

   ===============  ======  ==========  =========  =====  ====  ======  ====
   stage            corner  setup (ns)  hold (ns)  slew   cap   fanout  SRAM
   ===============  ======  ==========  =========  =====  ====  ======  ====
   before           slow    +0.357      +0.078     1,250  63    13      103
   before           fast    +4.009      -0.010     0      12    13      49
   after repair     slow    +0.327      +0.234     0      0     0       0
   after repair     fast    +4.223      +0.051     0      0     0       0
   ===============  ======  ==========  =========  =====  ====  ======  ====

In the first round of ``eco2``, 9,630 of the 11,435 diodes came off and
411 SRAM inputs got a driver of their own (60 kept theirs).
``repair_design`` resized 192 cells and added 60 buffers in 104 nets,
against 203 and then 97 buffers in the ECO stage of run ``final``. Six
macro outputs and two long nets were buffered, and 45 hold buffers added.
Of the 411 SRAM drivers, 48 stood more than 10 um from their pin, measured
from the cell's outline to the pin shape, all of them on the faces, where
the first row lies 9.3 um off the macro. The edits (2,263 nets) routed to 0
violations in about 30 minutes.

Run ``eco3`` kept the diodes of 1,977 nets and removed 9,458. Its edits
(2,237 nets) routed to 0 violations in 24 minutes, and its antenna passes
converged as given in Table 4.2. It was stopped in the third pass's
route, so no round was extracted after routing, and the slew, capacitance
and clock-net figures on routed wires, the time of a whole round and
sign-off were not reached.

.. table:: Table 4.2 Antenna passes of eco3, round 1

   ====  ==============  ============  ========================
   pass  nets in         diodes added  route
         violation
   ====  ==============  ============  ========================
   1     525             3,000         0 violations, 21 minutes
   2     73              387           0 violations, 12 minutes
   3     22              118           stopped
   ====  ==============  ============  ========================

The layout then held 5,482 diodes, against 11,835 in run ``final``.

The slew at the 24 listed SRAM pins against 0.1 ns was measured on run
``final``'s layout (``6_final.odb`` and ``6_final.spef``, func constraints)
with the project's check, which the Makefile's ``check-final`` runs at each
corner and mode. The six mask buses of the ring banks are tied and carry
no transition. The figures are given in Table 4.3, and no layout of the
new ECO stage has reached this check yet.

.. table:: Table 4.3 SRAM address and mask pin slew, run final

   =======  ==============  ===========  ============
   corner   worst (ns)      pins over    bits over
   =======  ==============  ===========  ============
   ss       0.295           18 of 24     109 (sign-off's extraction)
   tt       0.183           18 of 24     97 (sign-off's extraction)
   ff       0.136           17 of 24     54 (sign-off's extraction)
   =======  ==============  ===========  ============

The case of one ``buf_4`` 3 um from each pin (``sram_slew_near``) reads
0.082 ns at ss on placement estimates.

5. Failed attempts
==================

Table 5.1 lists the attempts that failed.

.. table:: Table 5.1 Failed attempts

   =====================================  ==========================================  ======================================
   attempt                                result                                      what followed
   =====================================  ==========================================  ======================================
   SRAM drivers placed at the pin         363 of 439 drivers more than 10 um from     output pin in line with the SRAM pin,
   centre, legalized with the rest        the pin (centre to centre)                  just outside the edge, address and
                                                                                      mask drivers legalized first, nearby
                                                                                      cells without a clock pin free to move
   ``repair_antennas -iterations 1``      signal 11 in ``dbInst::getBBox`` after the  own diode insertion from the
   on the routed database (eco1, eco2)    edits route (590 and 547 nets in            ``check_antennas`` report
                                          violation), also in a fresh session on
                                          run final's database without its diodes
   diodes removed inside the global       the same crash, so not the cause            removal kept ahead of the global
   router's incremental session                                                       router, as it is harmless there
   diode check by net name (eco1, eco2)   nets with escaped names (``centre\[14\]``)  names taken as the database
                                          lost diodes they needed                     spells them
   =====================================  ==========================================  ======================================

The unchanged clock nets are not yet held. Each round counts the clock
nets whose wire length or shape count changed in detailed routing, and
``eco3`` stopped before it counted them. Holding them as special nets in a
scratch session from the DEF, as the tool notes describe, has not been
tried.

6. Release run
==============

The ECO stage ran to its end for the first time in run ``release4`` (commit
``7deb5c7``), on the router's database of the planned clock tree. Its first
two starts stopped on held clock gates. ``repair_timing`` rebuffered
``scan_en`` into the cloned lane gates and stopped on a held gate's SCE pin
(ODB-0370), and holding the gates' enable nets from the start then stopped
the diode removal (ODB-0372). The enable and scan enable nets of the held
gates are now held only around the repair commands. The first stop also
showed that the Makefile joined the stage's steps with ``&&``, so the
failure wrote the stamp and the finishing steps ran. That was mended before
the run went on, and the stage was run again from the router's database.

The figures of each step are given in Table 6.1, from the stage's own lines
(``runs/release4/eco_rounds.txt``). They count pins over the Liberty limits
of the flow on the stage's own extraction. The SRAM column is the address
and mask pins over the 0.1 ns of the flow's Liberty copy.

.. table:: Table 6.1 ECO rounds of run release4

   ===========  ======  ==========  =========  =====  ===  ======  ====
   step         corner  setup (ns)  hold (ns)  slew   cap  fanout  SRAM
   ===========  ======  ==========  =========  =====  ===  ======  ====
   before       ss      +0.011      +0.145     1,103  75   1       110
   before       ff      +4.180      -0.045     0      11   1       59
   repaired 1   ss      +0.215      +0.277     0      0    0       1
   repaired 1   ff      +4.269      +0.051     0      0    0       0
   routed 1     ss      +0.158      +0.284     56     1    0       1
   routed 1     ff      +4.089      +0.002     0      0    0       0
   repaired 2   ss      +0.158      +0.284     0      0    0       1
   repaired 2   ff      +4.089      +0.051     0      0    0       0
   routed 2     ss      +0.152      +0.285     0      0    0       1
   routed 2     ff      +4.087      +0.050     0      0    0       0
   ===========  ======  ==========  =========  =====  ===  ======  ====

Of 12,443 diodes, 9,775 were removed, and 423 nets broke a rule without
theirs. 426 SRAM inputs got a driver of their own, 42 of them placed more
than 10 um from the pin. The antenna passes of round 1 left 554, 97, 21 and
7 nets in violation before each reroute, and those of round 2 left 2, 1 and
0. Round 1 took 2,077 s and round 2 800 s, at 8 threads. The stage counted
all 2,173 clock nets as rerouted in both rounds, so the unchanged clock nets
are still not held.

7. Extraction corners, scan enables and the clock trim
=======================================================

7.1 Cause of the slew misses of release4
----------------------------------------

The ECO stage of ``release4`` extracted its routed database once, with the
platform's pattern rules, and read the same parasitics at both corners.
Sign-off extracts the slow corner with the kit's maximum rules. On the same
layout of ``release4`` the worst pin read as follows (slow corner, max
slew)::

    ECO extraction (pattern rules)     place8907/A slew 1.421266
    sign-off extraction (max rules)    place8907/A slew 1.517849

So the stage saw no miss where sign-off saw six. The stage now extracts each
corner with the kit's rules of its own RC corner (maximum at slow, minimum
at fast), reads them with ``read_spef -corner``, and gives every pin within
10% of the 1.5 ns limit on the extracted wires a strong buffer at its
driver. On the router's database the new extraction reads setup -0.314 ns
and 1,493 slew pins at the slow corner where the old one read +0.011 ns
and 1,103 (``release5/eco_rounds.txt``, first lines). The project's own
clock and SRAM pin reports (``make check-final``) now read the routed
database extracted at each RC corner as well (``scripts/extract_corner.tcl``).

7.2 Scan enable pins
--------------------

With the maximum rules, the paths from ``scan_en`` into the scan enable
pins (SCE) of the clock gates and scan flops missed setup by up to
0.377 ns, and ``repair_timing`` stopped twice on the held scan enable net::

    0* | ... | -0.377 | ... | u_lane_gate/u_gate_region48/SCE
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net12313

    0* | ... | -0.327 | ... | g_lane\[6\].u_lane/u_left/g_tap\[0\].sample_q\[3\]$_DFF_P_/SCE
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net12313

Sign-off holds ``scan_en`` at 0 in the function mode and at 1 in the shift
mode, so no path that it times ends at an SCE pin. The flow leaves
``scan_en`` free only so that the shift paths get hold repair at the SD
pins. The stage now sets a false path to the 9,306 SCE pins for its two
``repair_timing`` calls and removes it after them; its setup column counts
those paths again, which is why it reads -0.56 ns at the slow corner while
sign-off reads +1.36 ns.

7.3 Clock nets rerouted
-----------------------

The stage counts every clock net as rerouted in each round (2,146 of 2,146
in ``release5``). The cause is the detailed router itself: each of its runs
in the stage reads a guide for every net and assigns tracks to the whole
design, not to the edited nets only::

    [INFO DRT-0157] Number of guides:     654223
    [INFO DRT-0184] Done with 312372 vertical wires in 8 frboxes and 192980 horizontal wires in 6 frboxes.

So no setting of the stage keeps an unchanged clock net as routed. Holding
them would need their wires made special in a session of its own and the
edited nets' wiring spliced back into the database; that is not built, and
the item stays open.

7.4 Run release5
----------------

Run ``release5`` took the route of ``release4`` through the new stage
(commit ``608eefe``). Its first three starts stopped: on STA-0116 (the
trim named a Liberty cell that both corners' libraries hold) and twice on
ODB-0373 (Section 7.2). The fourth ran two rounds in 3,554 s
(``release5/eco_rounds.txt``) and ended with no slew, capacitance or fanout
miss at either corner and no antenna violation, with 6,584 diodes. Sign-off
(``release5/signoff_summary.txt``) passed the electrical check (0 pins over
1.5 ns at ss, worst 0.111 ns at an SRAM address pin), the port registers
(0.284 ns from the mean) and setup (+1.358 ns) and hold (+0.032 ns at ff),
and failed the clock-pin slew at tt: 21 register clock pins over 150 ps,
worst 196 ps, all on three leaves that had taken moved registers after the
trim had made them smaller (Section 7 of ``clock_tree.rst``).

7.5 Run release6
----------------

Run ``release6`` took the same router's database through the stage of
commit ``885574a``, in which a leaf that takes moved registers gets back its
cell from before the trim. Table 7.1 gives the stage's own lines
(``release6/eco_rounds.txt``): pins over the Liberty limits of the flow on
its own extraction at each RC corner, with the SRAM address and mask pins
counted apart against the 0.1 ns of the flow's Liberty copy. The setup
column includes the scan enable paths that sign-off does not time
(Section 7.2).

.. table:: Table 7.1 ECO rounds of run release6

   ===========  ======  ==========  =========  =====  ===  ======  ====
   step         corner  setup (ns)  hold (ns)  slew   cap  fanout  SRAM
   ===========  ======  ==========  =========  =====  ===  ======  ====
   before       ss      -0.314      +0.161     1,493  84   1       111
   before       ff      +4.347      +0.006     0      2    1       54
   repaired 1   ss      -0.377      +0.217     0      0    0       1
   repaired 1   ff      +4.366      +0.051     0      0    0       0
   routed 1     ss      -0.324      +0.171     24     0    0       2
   routed 1     ff      +4.308      -0.001     0      0    0       0
   routed 2     ss      -0.390      +0.203     0      1    0       2
   routed 2     ff      +4.317      +0.049     0      0    0       0
   routed 3     ss      -0.395      +0.207     0      0    0       2
   routed 3     ff      +4.316      +0.047     0      0    0       0
   ===========  ======  ==========  =========  =====  ===  ======  ====

The trim made 699 drivers smaller in round 1 and 21 and 5 in the next two;
30 registers moved, 26 drivers that were left without loads went, and six
leaves that took registers got their cells back. The three rounds took
2,672, 1,358 and 1,278 s at 8 threads, and ended with 6,514 diodes and no
antenna violation. Every round still rerouted all 2,147 clock nets.

7.6 Run release7: SRAM driver inputs and an output port
-------------------------------------------------------

On the final layout of ``release6`` two SRAM address pins stood over the
0.1 ns project figure at ss (0.111 ns at ``u_stage1_bank1`` ``addr0[1]``
and 0.101 ns at ``u_stage1_bank2`` ``addr1[5]``). Both had their own
``buf_4`` within 10 um, as every address pin has, but those drivers were fed
at 1.08 and 0.58 ns: each input net ran from a scan flop's Q some 180 to
460 um away, to the driver and to the scan input of another flop. Every
driver fed below 0.14 ns left its pin at 0.094 ns or less, so the input
slew, not the driver or its distance, made the two misses. A trial on the
``release6`` layout (a second ``buf_4`` beside each of the four drivers fed
over 0.2 ns, the new nets estimated from placement) gave 0.083 and 0.090 ns
at the two pins.

The stage of commit ``8b90cd0`` therefore gives every address and mask
driver whose input is slower than 0.20 ns at ss a driver of the same cell
beside it, in each round after the repairs, on that round's parasitics,
and goes on to another round while one is left. In ``release7``
(``release7/eco_rounds.txt``) round 1 found 4 such drivers (worst input
1.145 ns) and rounds 2 and 3 none (worst 0.199 ns). The project's SRAM
pin report, run on a copy of the final layout with the maximum rules at
ss (``release7/sram_pin_slew_slow_func.rpt``; the run was stopped before
``make check-final``), gives 0 of 24 pins over 0.1 ns, worst 0.093 ns.

The stage ended with one slew miss at ss that three rounds did not mend,
and sign-off failed its electrical check on it
(``release7/signoff_summary.txt``)::

    fail slew/func/ss_100C_1v60: 1 pins over; worst flag_data[6] 1.507 ns (at most 1.5)

``flag_data[6]`` is an output port. Its driver, a ``buf_4``, carries
0.28 pF of extracted wire to the east edge (1.18 ns at the driver, 0.51 ns
of wire delay to the pin). ``repair_design`` judges that net from its
extracted wire and left it, and the stage's buffering of pins near the
limit on the extracted wires skipped every top-level port, so the miss
stood through all three rounds (``FLW-9600``: 0 nets buffered in round 3).
The stage of commit ``38eddcf`` gives an output port over the margin the
same strong buffer at its driver as any other pin; a trial on the ECO
database of ``release7`` put the new ``buf_8`` after the driver and kept the
port's net name. Input ports take the constraints' driver and stay out.

.. table:: Table 7.2 ECO rounds of run release7

   ===========  ======  ==========  =========  =====  ===  ======  ====
   step         corner  setup (ns)  hold (ns)  slew   cap  fanout  SRAM
   ===========  ======  ==========  =========  =====  ===  ======  ====
   before       ss      -0.314      +0.161     1,493  84   1       111
   before       ff      +4.347      +0.006     0      2    1       54
   repaired 1   ss      -0.377      +0.217     0      0    0       0
   routed 1     ss      -0.424      +0.213     4      1    0       0
   routed 1     ff      +4.313      +0.007     0      0    0       0
   routed 2     ss      -0.529      +0.104     1      0    0       0
   routed 2     ff      +4.301      +0.024     0      0    0       0
   routed 3     ss      -0.511      +0.098     1      0    0       0
   routed 3     ff      +4.301      +0.021     0      0    0       0
   ===========  ======  ==========  =========  =====  ===  ======  ====

The three rounds took 2,472, 1,201 and 1,072 s at 8 threads and ended
with 6,666 diodes and no antenna violation. The run was stopped once
sign-off had failed its electrical check, while the kit's DRC and LVS were
still running; every other check that had finished passed, setup and hold
included. In this run the two new SRAM driver messages shared their
numbers with two of the trim's (``FLW-9625``, ``FLW-9628``); from
``38eddcf`` they are ``FLW-9633`` and ``FLW-9634``.

7.7 Run release8
----------------

Run ``release8`` took the same router's database through the stage of
commit ``38eddcf`` (Section 7.6). Round 1 repeated that of ``release7``
line for line; in round 2 the buffering of pins near the limit on the
extracted wires took five nets, two of them output ports (``flag_data[6]``
and ``flag_data[2]``, each now driven by a ``buf_8``), and the round
ended with no slew, capacitance or fanout miss at either corner, so the
stage stopped after two rounds (2,835 and 1,337 s at 8 threads, 4,461 s
for the stage). It ended with 6,657 diodes and no antenna violation
(``release8/eco_rounds.txt``).

.. table:: Table 7.3 ECO rounds of run release8

   ===========  ======  ==========  =========  =====  ===  ======  ====
   step         corner  setup (ns)  hold (ns)  slew   cap  fanout  SRAM
   ===========  ======  ==========  =========  =====  ===  ======  ====
   before       ss      -0.314      +0.161     1,493  84   1       111
   before       ff      +4.347      +0.006     0      2    1       54
   repaired 1   ss      -0.377      +0.217     0      0    0       0
   routed 1     ss      -0.424      +0.213     4      1    0       0
   routed 1     ff      +4.313      +0.007     0      0    0       0
   repaired 2   ss      -0.525      +0.088     0      0    0       0
   routed 2     ss      -0.517      +0.098     0      0    0       0
   routed 2     ff      +4.326      +0.019     0      0    0       0
   ===========  ======  ==========  =========  =====  ===  ======  ====

The SRAM column counts pins over the 0.1 ns of the flow's Liberty copy on
the stage's own extraction: none from the first repair on, against 2 in
every round of ``release6``.

7.8 Run release9: a held load behind a long net
-----------------------------------------------

The first pass of run ``release9`` (commit ``e6965e5``) stopped at the
stage's first ``repair_design``::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_control/u_stats/u_table_a/place8771/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_control/u_stats/port0_addr_a\[5\]

``place8771`` is the address driver of an SRAM pin of region table A,
which the stage holds through the repairs, and the register
``port0_addr_a[5]`` fed it over a long net on that run's placement. The
resizer now stops on such a net where it used to pass it by. Commit
``8e1ab3e`` catches the stop: the net gets a ``buf_8`` at its driver, is
left out of the rest of the round's repairs, and ``repair_design`` runs
again (``FLW-9677``). In the second pass the stage went on::

  [WARNING FLW-9677] repair_design stopped on u_control/u_stats/port0_addr_a\[5\] (RSZ-3006), strong buffer at its driver, net left out of the repairs
  [INFO FLW-9600] 53 nets over a limit after repair_design buffered at the driver

The second pass then stopped in round 2, in hold repair, on another net
into a held SRAM driver::

  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_ring/stage1_write_data_q\[90\]$_DFF_P_/Q'.

Commit ``1965b27`` treats both repair_timing calls of a round the same
way: a net on which the resizer stops is left out of the round's repairs,
and the repair runs again (``FLW-9679``). Round 1 of the second pass is
given in Table 7.4, with the figures of the stage's own extraction.

.. table:: Table 7.4 ECO round 1 of run release9, second pass

   ===========  ======  ==========  =========  =====  ===  ======  ====
   step         corner  setup (ns)  hold (ns)  slew   cap  fanout  SRAM
   ===========  ======  ==========  =========  =====  ===  ======  ====
   before       ss      -0.383      +0.186     1,458  73   1       105
   before       ff      +4.291      -0.008     0      1    1       50
   repaired 1   ss      -0.742      +0.212     0      0    0       0
   repaired 1   ff      +4.098      +0.051     0      0    0       0
   routed 1     ss      -1.017      +0.121     3      2    0       0
   routed 1     ff      +4.096      +0.037     0      0    0       0
   ===========  ======  ==========  =========  =====  ===  ======  ====

Round 1 took 2,998 s at 8 threads and rerouted all 2,080 clock nets.

Round 2 of that pass stopped once more on RSZ-3009 and went on
(``FLW-9679``); it ended with no slew, capacitance or fanout miss at
either corner in 1,482 s, so the stage stopped after two rounds (4,685 s
at 8 threads), with the stage's own setup figure at -1.870 ns at ss and
hold at +0.042 ns at ff (``release9/eco_rounds.txt``). Sign-off put setup
at +1.771 ns. The stage's own setup figure was below sign-off's in
``release8`` too (-0.517 against +1.229 ns); the difference was not
traced. The run ended with 6,138 diodes and no antenna violation.

7.9 Reset ports on their shift-mode constraints
-----------------------------------------------

Sign-off's slack check failed run ``release9`` on hold in ``shift`` mode:
``aresetn`` into ``u_control/u_config/u_sync_axi/stage1$_DFF_P_/D``,
-0.078 ns at ss, -0.102 ns at tt and -0.095 ns at ff, one endpoint in
19,731. ``shift`` mode times the reset ports as inputs, with a minimum
delay of zero from the mean clock arrival (the register clock pin that
``at_mean_arrival`` names), while the ``func`` constraints, on which the
flow repairs, take them out of hold timing. Read on the final layout with
sign-off's ss parasitics, the path runs from the port at 4.46 ns (the
reference pin's arrival) through its input buffer to the first synchronizer
stage at 5.04 ns, whose clock arrives at 5.33 ns.

Commit 82e60a2 adds a step to each round, after the hold repair
(``reset_shift_hold`` in ``flow/eco.tcl``): it lifts the hold exception
of the reset ports, gives each port its ``shift``-mode minimum input delay,
puts a ``dlygate4sd3_1`` before every endpoint within the hold margin
(``FLW-9680``, ``FLW-9682``), and sets the ``func`` constraints back. An
endpoint that is not a register pin stops the stage (``FLW-9681``). On the
``release9`` final layout, with placement estimates, the step found that one
endpoint at +0.011 ns and the cell lengthened the path from 0.65 to 1.92 ns
at ss, against the 5.0 ns bound of the reset ports' maximum delay. An ECO
trial on the routed database of ``release9`` (4 threads) read the endpoint
at -0.078 ns in round 1 on the stage's own extraction, as sign-off had,
and inserted one cell. That trial then stopped in round 2: repair_timing
stopped on ``RSZ-3009`` at six drivers in turn
(``u_ring/stage1_write_data_q[77]`` to ``[92]``, each into a held SRAM
driver), and the guard of Section 7.8 gives up after six tries
(``FLW-9678``). In ``release9`` itself, at 8 threads, round 2 had stopped
there once. The guard's limit is thus reachable; it was not raised, and
the trial was not run again.

In run ``release10`` (commit 82e60a2) the step found
``aresetn`` into ``u_sync_axi/stage1`` at -0.094 ns in round 1 and put one
cell before it, and sign-off passed hold in ``shift`` mode.

7.10 Setup figure against sign-off
----------------------------------

The stage ended run ``release10`` at -0.540 ns of setup slack at the slow
corner (``after slow`` in ``release10/eco_rounds.txt``), while sign-off gave
+1.609 ns on the same layout. The stage places its own fill, so the ECO
result and the database that sign-off timed were the same file. A session
set up as the stage's last report (the stage's libraries and parasitics,
the ``func`` constraints with ``scan_en`` free) gave the same figures
(-0.5401 and +4.2476 ns setup, +0.2914 and +0.0369 ns hold). Every one of
its ten worst setup endpoints is a scan enable pin (SCE) of a
``sdlclkp_4`` clock gate, timed from the ``scan_en`` port::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_control/u_config/u_core/u_copy_gate/u_gate_region47
             (rising clock gating-check end-point clocked by clk)
                                 6.0000   11.2033 ^ input external delay
        9    0.2493    0.3288    0.3071   11.6115 ^ input199/X (sky130_fd_sc_hd__buf_16)
       43    0.5373    0.7579    1.0095   16.1288 ^ load_slew11235/X (sky130_fd_sc_hd__buf_16)
                       1.1651    0.4798   16.6085 ^ .../u_gate_region47/SCE (sky130_fd_sc_hd__sdlclkp_4)
                                          -0.5401   slack (VIOLATED)

The flow reads the ``func`` constraints with ``scan_en`` free, so that the
shift paths get hold repair, and the clock-gating checks at the SCE pins
are then timed. Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, so no path that it times ends at an SCE pin. With a false path
from ``scan_en`` added to the stage's session, its worst setup slack was
+1.6093 ns on sign-off's worst endpoint
(``g_lane[3].u_lane/u_arbiter/result[12]$_SDFF_PP0_/D``), with arrivals of
15.6950 and 15.6964 ns in the two timers. Clocks, derates, analysis type
and clock reconvergence pessimism (0.1328 and 0.1329 ns) agree. The flow's
SRAM Liberty differs from the kit's only in the maximum transition of the
address and mask pins.

The gap cost the stage nothing in ``release10``. The setup repair of both
rounds found no violation (``RSZ-0098``), because the 9,539 SCE pins are
taken out of the repairs (Section 7.2) and every other endpoint had more
than the 0.1 ns margin (1.331 ns at the stage's input). No cell was added
or resized for setup. The setup column followed the SCE paths only, from
-0.3395 ns before the stage to -0.5401 ns after it, of which 0.21 ns came
from the reference of the ``scan_en`` input delay (the register nearest the
mean ``clk`` arrival), whose clock the trim of round 1 moved from 4.990 to
5.203 ns. The stage left 30 SCE endpoints below zero, all at clock gates,
which no sign-off mode times. Hold repair was not affected.

The stage now times its result again in each sign-off mode at the slow
corner (``flow/eco_modes.tcl``, a session per mode, started after the final
extraction). Each session reads the ss Liberty, the kit's SRAM view, the
stage's slow parasitics and the mode's constraints with the limits file,
without ``ACC_SCAN_EN_FREE``, writes every setup endpoint with its slack
(``5_4_eco_func_setup.tsv``, ``5_4_eco_shift_setup.tsv``) and logs the
worst (``FLW-9691``). ``make check-final`` compares these files with
sign-off's endpoint slacks of the same mode at ``ss_100C_1v60``
(``scripts/eco_timing_compare.py``) and fails unless each of the worst 100
endpoints of either timer, in each mode, agrees within 0.267 ns (2% of the
``clk`` period). A missing file or mode, an unparsed line or an endpoint
that one side lacks fails it, and ``make selftest`` runs it on one passing
and seven failing cases in ``tests/cases/eco_timing_*``. The ``FLW-9571``
lines stay as they were, since they show what the repairs act on.

Table 7.7 gives the figures on the ECO result of ``release10``.

.. table:: Table 7.7 Stage setup figures against sign-off, release10 layout

   ================================  ====================  ==================  ==========
   figure (ss, maximum RC)           flow constraints      sign-off modes      sign-off
   ================================  ====================  ==================  ==========
   worst setup, ``func`` (ns)        -0.5401 (SCE pin)     +1.6093             +1.6093
   worst setup, ``shift`` (ns)       not timed             +16.4675            +16.4672
   setup endpoints                   29,443                19,904 and 19,901   19,904 and 19,901
   largest difference, worst 100     not comparable        0.0034 ns           \-
   largest difference, all ends      not comparable        0.0117 ns           \-
   ``eco_timing_compare``            FAIL, 100 endpoints   PASS                \-
   ================================  ====================  ==================  ==========

The last difference comes from the via resistances of the two extractions.

In run ``release11`` the stage ran the mode timing itself, and ``make
check-final`` compared its files with sign-off's::

  [INFO FLW-9691] func mode at ss_100C_1v60: worst setup slack 1.5491 ns at g_lane[3].u_lane/u_arbiter/result[12]$_SDFF_PP0_/D, 19906 endpoints
  [INFO FLW-9691] shift mode at ss_100C_1v60: worst setup slack 16.6223 ns at u_control/u_stats/capture0_a[26]$_DFFE_PP_/D, 19901 endpoints
  eco_timing_compare: func: 100 endpoints compared, largest difference -0.0434 ns at u_ring/apply_line_start$_SDFF_PP0_/D
  eco_timing_compare: shift: 100 endpoints compared, largest difference -0.0613 ns at u_control/u_stats/capture0_a[22]$_DFFE_PP_/D
  eco_timing_compare: PASS every compared endpoint of func and shift within 0.267 ns

Sign-off gave +1.5508 and +16.6315 ns. The differences are larger than on
``release10`` because sign-off timed the layout after the restore stage,
which routed 764 trunk nets again after the ECO's last extraction. Its
``after slow`` line read -0.4466 ns, on the SCE paths as before, and the
setup repair again found no violation in either round.
No sign-off mode times a change of ``scan_en`` itself, and the paths from
``scan_en`` to the SCE pins are not judged here. The comparison covers
setup only.

7.11 Clock nets held through the stage
--------------------------------------

The stage can hold every clock net that a round leaves unchanged through
each of its detailed routes (``ACC_ECO_KEEP_CLOCKS`` = 1, with
``flow/rules/wire_keep.tcl``). Before each route it now also gives up the
hold of every clock net with an li1, met1 or via shape within 0.3 um of a
cell that is new, moved or resized since the round's snapshot, so that the
router takes those nets with the edits (``FLW-9720``). This answers the 18
markers of the first trial of the hold (trunk record, Section 6.4).

Trial ``t6`` ran the stage with the hold on the route of the trunk stage
(trunk record, Section 7) at 8 threads. Round 1 changed 3,391 nets, 1,029
of them clock nets; 58 more clock nets lay near changed cells, and 1,024
were held. The first route held all of them and gave them back shape for
shape, with no marker left::

  [INFO FLW-9720] 58 clock nets near changed cells routed again, 1024 held
  [INFO FLW-9661] wire compare: 1024 of 1024 held nets equal, 0 differ, 0 without wire
  [INFO FLW-9675] edits1 route: 1024 clock nets kept as routed

The first antenna pass then put 2,798 diodes in, and the global router's
incremental update stopped the stage::

  global_route -end_incremental -congestion_report_file .../5_4_eco_antenna_congestion.rpt
  Signal 11 received
   3# grt::GlobalRouter::updateNetPins(grt::Net*) in /usr/local/bin/openroad.bin

The same sequence without the hold ran in every release run, so the hold
(nets made special and their wires detached and attached again around the
router) leaves the global router's incremental state unusable. The hold
is therefore off by default. Clock nets that the stage changes are routed
by its detailed routes with the rest, as before, and the restore stage
after the ECO routes every trunk net that then lies beyond pin access again
alone in its windows (trunk record, Section 7). The cause inside the global
router was not traced.
