.. ----------------------------------------------------------------------
.. trunk_routing.rst
.. Clock trunk routing on met3 and met4
.. ----------------------------------------------------------------------

==============================
Clock trunk routing trials
==============================

1. Starting point
=================

The compliance report of run ``final`` (commit ``f3cecf1``) traced 575 clock
trunk nets and 1,169 leaf nets, and counted 3,090 trunk shapes off met3 and
met4 beyond pin access (12.6 mm of met2 and 2.1 mm of met1). The rule and
the measure of pin access are those of the specification, Section 7.5.2.

Three causes were found in the flow of that run:

* ``clk`` and ``aclk`` were met2 pins, so every root net began with met2.
* The guide rewrite after global routing skipped met2. It took a guide as
  met1 or met2 when its routing level was 2 or less, but in sky130hd li1 is
  level 1, met1 level 2 and met2 level 3, so only li1 and met1 guides were
  lifted.
* Within a gcell that holds a pin, the guides reach from the pin layer to
  met4, and the detailed router ran met1 and met2 through such gcells for up
  to 10 um (``clock_balance_net_29_10225``, a 10.3 um met2 wire between two
  stacked balance buffers).

The router also rips up and reroutes any regular net when it routes the
rest of the design, FIXED or dont_touch wires included, so a trunk routed
first does not survive the full routing unless it is held.

The guide fix is part of the flow since commit ``44023bd``. The trunk
routing described below is a trial outside ``make route``. Its scripts are
kept in ``flow/trials/trunk/``. The group script was run through the ORFS
``run`` target (``RUN_SCRIPT=flow/trials/trunk/clock_trunk_routes.tcl``,
4 threads) on a copy of a run's ``5_1_grt.odb``, once per group, and the
full routing with ``PRE_DETAIL_ROUTE_TCL`` and ``POST_DETAIL_ROUTE_TCL`` set
to the hold and release hooks there. In these trials the clock ports were
redrawn as met3 pins on the copied database, not by the floorplan stage.

2. Trials on the trunk alone
============================

Every trial started from the ``final`` global route (``5_1_grt.odb``) with
the clock ports moved to met3 pins at the same places and the corrected
guide rewrite applied. Every other net was set aside as a special net
without guides, so that the detailed router routed only the 575 trunk nets,
with met1 and met2 blocked outside windows around the trunk pins. Each
trial ran with 4 threads. The results are given in Table 2.1.

.. table:: Table 2.1 Trunk-only trials on the final global route

   =====  ===============================================  ==========  =====================
   trial  met1 and met2 windows                            violations  shapes beyond access
   =====  ===============================================  ==========  =====================
   A      pin box + 1.9 um, all windows at once            0           605 (compliance)
   B      pin box + 1.0 um, all windows at once            0           318 on 139 nets
   C      B, cut back to 0.3 um apart                      204         not judged
   D      C, but at least 0.4 um kept around the pin       0           168 on 67 nets
   =====  ===============================================  ==========  =====================

In A and B the windows of nearby pins joined into corridors, along which
met2 ran between pins of the same or of other trunk nets. In C the windows
became too narrow for the via stacks of dense pins, and 204 shorts and
spacing markers against the blockages stayed (``clock_balance_net_*`` in
the balance buffer stacks). D left 67 nets whose windows still touched,
mostly in those stacks. Routing those 67 again in the same session changed
nothing (58 left), because the detailed router keeps the blockages, the
special nets and the pin access of its first run for every later run in a
session. In one trial its pin access, found before the blockages were
made, let 161 of 190 nets leave their windows.

The trial therefore routes the trunk in groups, one group for each router
session. Within a group no two nets have pins closer than 2.3 um (two
windows of 1.0 um and the 0.3 um gap), and greedy colouring put the 575
nets into seven groups. A net that still leaves pin access is routed again
with a later group.

3. Held trunk through the full routing
======================================

The trunk of trial A (575 nets, 605 shapes beyond pin access) was held as
special wiring and the rest of the ``final`` global route was routed with
the flow's router settings and 4 threads. Pin access was cleared first, so
the router found it again for every instance. The router took 4,758 s
and ended its 30 passes with 34 markers (29 shorts and 5 spacing markers),
against 0 in ``final``. Every marker lies on met1 between a held trunk net
and a signal net at a pin, for example:

.. code-block:: text

   srcs: net:u_control/u_config/u_regs/net6911 net:clknet_5_21_0_clk_regs
   bbox = (2028.6850, 695.0600) - (2028.9750, 695.2000) on Layer met1

The trunk step had placed met1 over the pins of neighbouring cells, whose
nets were set aside, and the router could not move the held trunk. Since
then, met1 over the pins of other nets inside a window is blocked while
the trunk is routed.

The release after routing then stopped the trial (FLW-9606): the wire of
the held net ``clock_balance_net_23_10219`` no longer had the shape count
recorded when it was held. The router therefore changed the regular wire
of at least one special net, and no routed database was written. The run
gave no compliance report.

4. Groups on the release3 global route
======================================

The group script ran on the global route of run ``release3`` (commit
``39b347e``, 572 trunk nets), with the clock ports moved to met3 and the
corrected guide rewrite applied as in Section 2. The results are given in
Table 4.1.

.. table:: Table 4.1 Trunk groups on the release3 global route

   ====  =========  ==========  =======================  ===============  ========
   run   group      within      shapes beyond access     router markers   time (s)
   ====  =========  ==========  =======================  ===============  ========
   1     196        196         0                        0                109
   2     223        215         0                        23               554
   3     121        99          0                        69               465
   4     39         21          0                        71               567
   5     12         5           0                        47               303
   6     7          2           0                        22               236
   7     3          1           0                        15               144
   8     1          0           1                        1                61
   9     2          1           0                        1                64
   10    1          0           0                        1                52
   ====  =========  ==========  =======================  ===============  ========

The ten runs took 2,555 s. Each run judged its own group right after
routing, and only one shape of one net (``clock_balance_net_24_10013``)
left pin access. The router markers come from nets routed a second time
between held neighbours, where the windows and the free pins of other
nets leave too little room, and 32 nets were held with their markers
(FLW-9615).

The compliance report on the result, however, found 571 of the 572 trunk
nets without routing. Every held net but the one of the last run had lost
its regular wire, while its special copy was whole (for example 11 boxes
for ``u_control/u_config/u_regs/g_class[0].u_offset/g_byte[0].byte_clk``,
as recorded at the hold). The router thus removes the regular wire of a
special net when it writes its result, which also explains the stop of
Section 3. The figures of Table 4.1 stand for the routes as they were
made, and no trunk survived a later router run.

5. Open points
==============

* The router removes the regular wire of a held net (Sections 3 and 4),
  so the release cannot give the trunk back as routed nets. A held wire
  could be detached from its net (``dbWire::detach``) and attached again
  after the router, or rebuilt from the special copy with a wire encoder.
  Neither was tried, and the release hook stops (FLW-9606) until one is
  in place.
* Nets routed again between held neighbours end with router markers
  (Table 4.1). Their windows must be wider than 0.4 um near the pins of
  other nets, or such nets must be routed with their neighbours released.
* The clock ports stay met2 pins in the flow. A met3 port was tried only
  on copied databases, and the floorplan with such pins was not run.
* A later detailed routing run, such as the ECO stage, must hold the trunk
  in the same way, with pin access cleared before its first router call
  and the trunk released after its last, because the router keeps special
  nets, blockages and pin access from its first call in a session.
* Extraction, LVS and the routing check of sign-off were not run on a
  database with a released trunk.

6. Held wires kept
==================

6.1 Cause
---------

Section 5 left the held trunk without its regular wire. Two causes were
found on a copy of the ``release8`` routed database (``5_route.odb``),
with every one of its 2,147 clock nets held and the wires of 30 signal
nets removed, as an ECO round does, and the router run at 4 threads:

* The router drops the regular wire of a special net when it writes its
  result. ``flow/rules/wire_keep.tcl`` therefore detaches the wire from
  the net before the router (``dbWire::detach``) and attaches the same
  wire again afterwards, and it records every path and shape of the wire
  apart from it.
* With the wire kept, the router ended with 2,354 markers, 2,344 of them
  between a held net and another net. At every one of them the real gap
  was legal: a held met1 segment ended at y = 1,241.92 um and the other
  net began at 1,242.12 um, while the marker began at 1,241.99 um, 70 nm
  past the real segment end (150 nm on met3 and met4). The router
  lengthens a special box of shape type NONE by half its width at each
  end, and the copied boxes already carried the wire-end extensions, so
  every held segment was lengthened twice. The copy is now drawn with
  COREWIRE boxes, which the router takes as drawn.

6.2 Results
-----------

Table 6.1 gives the router runs on that database (4 threads on five
cores). The last column is the detailed route alone, of which pin access
took 3.5 to 4.3 minutes.

.. table:: Table 6.1 Detailed route with the clock nets held, release8 routed database

   ===  ============================  =============  ============================  ======================  ========
   run  held                          passes         markers by pass               held nets equal         time (s)
   ===  ============================  =============  ============================  ======================  ========
   A    2,147, copy as NONE boxes     2              2,389, 2,354                  2,147 of 2,147          494
   C    2,147, copy as COREWIRE       2              46, 12                        2,147 of 2,147          556
   D    none                          2              67, 21                        \-                      452
   E    2,147, copy as COREWIRE       up to 7        46, 12, 0                     2,147 of 2,147          507
   F    none                          up to 7        67, 21, 9, 0                  \-                      497
   ===  ============================  =============  ============================  ======================  ========

With the clock nets held the router reached 0 markers one pass earlier
than without, and every held net came back shape for shape. The compare
stops the flow when a held net differs from its record or has lost its
wire. ``flow/trials/trunk/wire_keep_check.tcl`` shows that on the same
database, once with one segment end of one held net moved by one met4
pitch and once with the net's wire removed::

  [INFO FLW-9661] wire compare: 2147 of 2147 held nets equal, 0 differ, 0 without wire
  [WARNING FLW-9662] held net u_control/u_config/u_regs/g_class\[1\].u_gain/g_byte\[0\].byte_clk path differs: item 5 saved {point 2383260 906100} now {point 2383720 906100}
  [ERROR FLW-9665] 1 held nets differ from their record and 0 have no wire
  [WARNING FLW-9662] held net u_control/u_config/u_regs/g_class\[1\].u_gain/g_byte\[0\].byte_clk has no wire
  [ERROR FLW-9665] 0 held nets differ from their record and 1 have no wire

6.3 Trunk routed first and held
-------------------------------

The scripts in ``flow/trials/trunk/held/`` route the trunk nets alone in
groups, as Section 4 did, hold every finished net with
``flow/rules/wire_keep.tcl`` while the next group is routed, and then
hold the whole trunk through the full detailed route of the rest. They
were run on a copy of the global route of the release run ``release9``
(commit ``e6965e5``, clock ports on met3), outside ``make route``, at
4 threads. That layout has 823 trunk nets (2,080 clock nets), since every
region driver and clock gate clone now sits on a trunk net of its own.
Table 6.2 gives the group runs.

.. table:: Table 6.2 Trunk groups on the release9 global route

   ====  =====  ==============  ====================  ===============  ========
   run   group  within access   shapes beyond access  router markers   time (s)
   ====  =====  ==============  ====================  ===============  ========
   1     98     98              0                     0                141
   2     620    616             3 on 1 net            11 on 3 nets     451
   3     100    95              0                     13 on 5 nets     464
   4     11     8               0                     3 on 3 nets      163
   5     1      0               0                     1 on 1 net       50
   ====  =====  ==============  ====================  ===============  ========

After each run every held net compared equal (98, 714, 812 and 822 nets),
and the compliance report on the trunk alone counted 0 shapes beyond pin
access. Six nets kept router markers after two tries: three only against
the temporary met2 window blockages, which go with the windows, and three
against other nets (a met1 short with VSS on ``clock_region_clk_79_net``,
and met3 spacing and a short between ``aclk`` top nets). Those three lost
their wires and were left to the full route.

The full route held 820 trunk nets and routed the rest of the block with
the flow's settings (30 passes, met1 to met4, clocks on met3 and met4) in
3,250 s. Its markers fell from 48,886 to 0 by the ninth pass, and all 820
held nets came back shape for shape. Table 6.3 compares the compliance
report on this result with that on the release run's own route.

.. table:: Table 6.3 Trunk rule on the release9 route, with and without the held trunk

   ==========================================  ===================  ===================
   figure                                      release9 route       trunk held
   ==========================================  ===================  ===================
   trunk shapes below met3 beyond pin access   4,947                32
   met1 and met2 length of those shapes        6,107 and 9,666 um   26 and 53 um
   shapes on reserved tracks                   0                    0
   cells missing their padding                 0                    0
   router markers at the end                   0                    0
   ==========================================  ===================  ===================

All 32 shapes are on the three nets that the full route took back. The
trial stops at the detailed route: antenna repair, fill, the ECO stage,
extraction, timing, LVS and sign-off were not run on it.

6.4 In the flow
---------------

Neither step is in the release flow. ``make route`` does not route the
trunk first, and the ECO stage holds the clock nets only when
``ACC_ECO_KEEP_CLOCKS`` is 1, which is off, because the release run had
begun before the hold was shown clean. A trial of the ECO stage with the
switch on, on the release run's route and with the fix of its first stop
(ECO record, Section 7.8), held the 1,298 clock nets that round 1 had not
changed through the first detailed route and got all of them back shape
for shape, but the router ended with 18 markers, shorts and spacing
between held leaf nets and the pins of cells that the round had moved or
resized beside them (``clock_leaf_clk_leaf271_net`` against ``net7904``
and ``net3410``, for example), and the stage stopped (``FLW-9576``). A
held net whose neighbours move must be released, which the hold does not
yet do. The ECO's detailed routes would otherwise
rebuild the trunk, as Section 5 describes. The trunk rule therefore stays
open with the figure of the release run, and the next flow change is to
run the group routing after global routing and keep the trunk held
through the route and the ECO, with the three nets that kept markers
routed with their neighbours released.

6.5 Release run
---------------

Run ``release10`` (commit 82e60a2), the release run of release 1.3, built
the trunk as ``release9`` did: ``make route`` routes every net together
and the ECO stage rebuilds the clock nets that each round changes (all
2,111 in round 1, 36 in round 2), with ``ACC_ECO_KEEP_CLOCKS`` off. Its
compliance report (``release10/compliance_summary.rpt``) counts 5,757
trunk shapes below met3 beyond pin access on 854 trunk nets, against 0;
0 shapes on reserved tracks; and 0 cells missing their padding. Table 6.4
gives the figures beside ``release8`` and ``release9``. ``make
check-final`` logged::

  compliance: shapes on reserved tracks 0
  compliance: clock trunk shapes off met3/met4 beyond pin access 5757
  compliance: padded cells missing their padding 0
  compliance: clock nets 854 trunk, 1257 leaf
  compliance: FAIL 6_final.odb

.. table:: Table 6.4 Clock trunk on the final layout

   =============================================  ==========  ==========  ===========
   figure                                         release8    release9    release10
   =============================================  ==========  ==========  ===========
   trunk shapes below met3 beyond pin access      3,620       5,631       5,757
   trunk nets                                     540         823         854
   trunk wire on met2 beyond pin access (um)      10,633      11,781      12,793
   trunk wire on met1 beyond pin access (um)      4,390       8,304       7,552
   shapes on reserved tracks                      0           0           0
   cells missing their padding                    0           0           0
   =============================================  ==========  ==========  ===========

The 31 more trunk nets are the 31 more ``clk`` regions that the heavier
leaf inputs (``clkbuf_8`` and ``clkbuf_16``) gave. The trunk rule stays
open with this figure; the next flow change is still the one named in
Section 6.4.

7. Trunk routed first in the flow
=================================

7.1 Stages
----------

Commit 965763d splits the route of ``make`` into three stages, each with its
own saved database:

* ``grt``: global routing with the guide rewrite of Section 2
  (``5_1_grt.odb``).
* ``trunk``: the trunk nets routed alone in groups, one OpenROAD session a
  group (``flow/trunk/trunk_route.sh`` and ``trunk_group.tcl``), with met1
  and met2 open only in windows of 1.0 um around their pins, as in Section
  6.3. Every finished net is held with ``flow/rules/wire_keep.tcl`` while
  the next group routes, and compared with its record afterwards. A net
  that keeps a marker against another net or a shape beyond pin access
  after two tries is tried twice more alone with windows of 1.7 um, and is
  then left to the full route (``FLW-9708``). Markers against the window
  blockages alone are counted apart, since the blockages go with the
  windows (``5_1_trunk.odb``).
* ``route``: the rest routed with the whole trunk held
  (``flow/trunk/detail_route.tcl``, the flow's router settings), the trunk
  compared shape for shape (``FLW-9665`` stops the stage on a difference or
  a lost wire), and then every trunk net with a router marker routed again
  alone in its windows in sessions that hold every other routed net
  (``trunk_route.sh`` in its ``restore`` mode, ``5_2_route.odb``). A net
  given up there is routed without windows in a last session with every
  other net held (``flow/trunk/trunk_finish.tcl``).

After the ECO, the ``restore`` stage runs the same restore on the ECO result:
every trunk net that the ECO left beyond pin access loses its wire and is
routed again alone in its windows, with the other 86,000 routed nets held
and compared (``5_5_restore.odb``, copied to ``5_route.odb``). Holding and
releasing every routed net takes about a minute each way.

7.2 Trunk and full route
------------------------

Table 7.1 gives the group sessions of trial ``t6`` on the global route of
run ``release10`` (854 trunk nets, 8 threads). The release run repeated the
stage on the same global route.

.. table:: Table 7.1 Trunk groups, trial t6 on the release10 global route

   =======  =====  =====  =============  ==================  ================  ========
   session  group  width  within access  beyond access       markers (window)  time (s)
   =======  =====  =====  =============  ==================  ================  ========
   1        97     1.0    97             0                   0 (0)             51
   2        665    1.0    664            1 shape, 1 net      5 (5)             126
   3        89     1.0    88             1 shape, 1 net      6 (6)             106
   4        5      1.0    4              1 shape, 1 net      1 (1)             38
   5        1      1.7    0              1 shape, 1 net      1 (1)             38
   6        1      1.7    0              1 shape, 1 net      1 (1)             38
   =======  =====  =====  =============  ==================  ================  ========

853 of the 854 nets were routed and held by the stage in 397 s, and every
held net compared equal after each session. The full route then held them
and routed the rest, its detailed route taking 1,286 s against 1,106 s for
the route of every net together in ``release10`` at the same thread count
(the last ``DRT-0267`` line of each). Its markers fell from
48,546 after the first pass to 3 by the tenth and stayed there to the 30th
(``release10``: 46,593 to 0 by the ninth). All three were met4 spacing
between ``u_ring/stage2_dout[66]`` and the held trunk net
``clock_top_clk_r11010_net``, which the router could not move. The restore
after the route took that net again alone with every other net held and
routed it within pin access and without a marker in its first session::

  [INFO FLW-9709] clock trunk restore: 852 of 854 trunk nets within pin access kept, 2 to route again
  [INFO FLW-9707] group of 2: 1 nets within pin access, 1 shapes beyond it on 1 nets, 6 router markers (3 against window blockages only) on 1 group nets, 1 to retry, 0 given up
  [INFO FLW-9661] wire compare: 85826 of 85826 held nets equal, 0 differ, 0 without wire

The compliance report on the routed database counts 7 trunk shapes below
met3 beyond pin access, all on ``clock_top_aclk_r1100_net`` (14.7 um of
met2 and 2.4 um of met1), against 5,757 on 854 nets in ``release10``'s
final layout.

7.3 The net that stays beyond pin access
----------------------------------------

The three nets that the trial of Section 6.3 gave back to the full route
(a VSS short on ``clock_region_clk_79_net`` and markers between ``aclk``
top nets, on the ``release9`` global route) did not recur on the
``release10`` global route, whose tree differs by the leaf sizing of
release 1.3; why they did not was not traced. Markers against the window
blockages alone no longer count against a net. One net,
``clock_top_aclk_r1100_net``, is given up in every try. Its driver, a ``clkbuf_16`` at (2,247, 860) um, carries five
``clkinv_8`` dummy loads of the balanced top, placed in adjacent rows
beside it. The A pins of ``dummy1`` and ``dummy3`` are horizontal strips
2.07 um apart in y, so the router joins them with a met2 segment of 2.5 um,
which lies 2.3 um beyond both pins and crosses the blocked strip between
their windows::

  beyond pin access: clock_top_aclk_r1100_net met2 2249.56 863.7 2249.7 866.22
  violation type: Short
        srcs: obstruction:  obstruction:  net:clock_top_aclk_r1100_net
        bbox = (2249.5600, 864.8100) - (2249.7000, 865.1100) on Layer met2

With the wider windows the same link moves to x = 2,246.3 um. After the
ECO's data nets are routed, the net's far load (``clock_top_aclk_r11001``
at (2,220, 923) um) also loses its met3 access to held data wires, and
the last session routes it without windows. The cause is the placement of
the dummy loads, which the clock tree builder puts at the driver's origin
(``add_dummies`` in ``flow/clock_tree.tcl``) and the legalizer then
spreads into the rows around it. Placing a top net's dummies apart, so
that no two of its pins lie within a window of each other, is the next
step. It changes the tree and was not made for this release.

7.4 Restore after the ECO
-------------------------

The ECO stage changes the clock trees in each round: the trim of round 1
resized 582 clock drivers (596 in ``release10``) and every detailed route of the stage then
rebuilt the clock nets, 2,111 of 2,111 in each round (``FLW-9597``), with
met1 and met2 wherever the router chose. The hold of unchanged clock nets
through the stage stopped the global router (ECO record, Section 7.11),
so the restore stage takes the trunk back after the ECO instead. On the
ECO result of trial ``t6`` (the ``release10`` tree through the route of
Section 7.2), 90 of the 854 trunk nets were still within pin access and
764 were routed again. Table 7.2 gives the sessions, in which every other
routed net (about 86,000) was held and compared.

.. table:: Table 7.2 Restore after the ECO, trial t6

   =======  =====  =============  ==============  ================  ==========  ========
   session  group  within access  beyond access   markers (window)  given up    time (s)
   =======  =====  =============  ==============  ================  ==========  ========
   1        88     60             5 on 5 nets     135 (48)          28          420
   2        602    475            48 on 43 nets   852 (544)         127         1,093
   3        72     52             6 on 6 nets     103 (42)          20          286
   4        2      1              0               13 (7)            1           213
   =======  =====  =============  ==============  ================  ==========  ========

The held data wires of the ECO result now lie in the windows, so 176 nets
kept markers against them. A second try met the same held wires, so a net
with a marker in a restore is given up at once and goes to the finishing
session, which holds only the routed trunk and lets the router move the
other nets. That session routed the 176 nets with 0 markers left, and
left two trunk nets in antenna violation
(``u_lane_gate/u_gate_region37_net`` and ``clock_top_clk_r01110_net``).
Each got a diode beside its pin in violation and was routed again in a
second session, with 0 markers and 0 antenna violations left. The
compliance report on the first finishing result counts 1,738 trunk shapes
below met3 beyond pin access (4,152 um of met2 and 2,746 um of met1),
against 7 after the route stage and 5,757 in ``release10``. The shapes lie
on the nets that the finishing session routed without windows.

The trunk rule is therefore still missed. The trunk survives the route
stage whole, and the ECO is what takes it apart. Two ways on are open: a
hold through the ECO that the global router survives (for example the
trunk made special for the whole stage, outside the incremental global
routes), or trunk windows reserved before the ECO routes its data nets.

7.5 Release run
---------------

Run ``release11`` (release 1.4, runs record Section 8.10) repeated trial
``t6`` stage for stage on the same inputs, and its trunk, route and
restore sessions gave the same groups, markers and nets as Tables 7.1 and
7.2 (``release11/trunk_stages.txt``). The two trunk nets left in antenna
violation after the finishing route got their diodes and were routed
again with 0 markers and 0 violations, and sign-off's antenna, routing,
DRC and LVS checks passed on the restored layout. Table 7.3 compares the
final layout with that of ``release10``.

.. table:: Table 7.3 Clock trunk on the final layout, release10 and release11

   =============================================  ===========  ===========
   figure                                         release10    release11
   =============================================  ===========  ===========
   trunk shapes below met3 beyond pin access      5,757        1,776
   trunk nets with such shapes                    854          178
   trunk wire on met2 beyond pin access (um)      12,793       4,223
   trunk wire on met1 beyond pin access (um)      7,552        2,767
   trunk shapes below met3 at pin access          18,706       25,385
   shapes on reserved tracks                      0            0
   cells missing their padding                    0            0
   router markers at the end of the stage         0            0
   =============================================  ===========  ===========

``make check-final`` logged::

  compliance: shapes on reserved tracks 0
  compliance: clock trunk shapes off met3/met4 beyond pin access 1776
  compliance: padded cells missing their padding 0
  compliance: clock nets 854 trunk, 1257 leaf
  compliance: FAIL 6_final.odb

The trunk rule stays open with this figure. The picture
``release11_trunk.png`` shows every trunk shape by layer, with the shapes
below met3 beyond pin access drawn in red. They lie on the 176 nets that
the finishing session routed without windows after the ECO and on the two
nets that got diodes. The time of the restore (2,996 s) is the largest
cost of the method.

7.6 Data nets released in the restore
-------------------------------------

In the restore of ``release11``, 176 trunk nets kept router markers against
held data wires in their windows and were routed without windows by the
finishing session. Since commit ``aaa9fae``, a trunk net with markers in a
restore gets a second try, and the held data nets named with it in those
markers lose their wires first (``FLW-9721``). They are routed by the
finishing session, which holds the trunk, as the trunk nets given up are.

Trial ``t7`` ran the new restore stage alone on the ECO result of
``release11`` (its ``5_4_eco.odb``), at 7 threads where the release ran 8.
Table 7.4 gives its sessions.

.. table:: Table 7.4 Restore with data nets released, trial t7 on the release11 ECO result

   =======  =====  =============  ==============  ================  =====  ========  ==========  ========
   session  group  within access  beyond access   markers (window)  retry  released  given up    time (s)
   =======  =====  =============  ==============  ================  =====  ========  ==========  ========
   1        88     60             5 on 5 nets     135 (48)          28     36        0           357
   2        450    370            34 on 33 nets   502 (352)         73     51        7           912
   3        296    203            38 on 32 nets   632 (387)         62     76        31          868
   4        82     61             12 on 12 nets   161 (127)         1      1         20          388
   5        12     6              3 on 3 nets     24 (10)           5      5         1           595
   6        5      3              2 on 2 nets     5 (5)             0      0         2           241
   =======  =====  =============  ==============  ================  =====  ========  ==========  ========

Of the 764 trunk nets routed again, 703 ended within pin access and 61
were given up, against 176 in ``release11``. The first finishing session
routed 230 nets (the 61 trunk nets and 169 released data nets) with 0
markers left and put 7 diodes beside pins in antenna violation; the second
routed their 6 nets with 0 markers and 0 violations. The stage took 4,862
s, against 2,996 s in ``release11``. The compliance report on its result
counts 835 trunk shapes below met3 beyond pin access (1,838 um of met2 and
1,400 um of met1), against 1,776 in ``release11``::

  compliance: shapes on reserved tracks 0
  compliance: clock trunk shapes off met3/met4 beyond pin access 835
  compliance: padded cells missing their padding 0
  compliance: FAIL 5_5_restore.odb

The last try of each of the 61 nets given up left, against other nets,
markers with a supply rail only (21 nets), with other clock nets only (5),
with data nets only (5) or with both (1), and 29 nets had no marker
against another net but
left the window through its blockages. Those 29 would take the wide
windows of a third try, which a restore does not give yet.

Trial ``t8`` ran the same restore with three tries, the third with the
1.7 um windows of a route, at 4 threads. It used a copy of the trunk
scripts of commit ``aaa9fae`` with that one setting changed, as
``flow/trials/trunk/restore/run_third_try.sh`` makes it. Its first six
sessions met the same groups and markers as those of ``t7``, with 93 nets
to retry after session 3 where ``t7`` gave up 31. The two wide sessions
took 57 and 4 nets and gave up 27 and 3. So 30 trunk nets went to the
finishing route, which routed 205 nets with 0 markers and, after 7 diodes,
6 more with 0 markers and 0 antenna violations. The stage took 6,577 s at
4 threads. Table 7.5 compares the three restores on the same ECO result.

.. table:: Table 7.5 Restore of the release11 ECO result, three ways

   ==============================================  ===========  ===========  ===========
   figure                                          release11    t7           t8
   ==============================================  ===========  ===========  ===========
   tries, data nets released                       1, no        2, yes       3, yes
   trunk nets given up to the finishing route      176          61           30
   data nets released                              0            169          175
   trunk shapes below met3 beyond pin access       1,776        835          535
   trunk wire on met2 beyond pin access (um)       4,223        1,838        1,297
   trunk wire on met1 beyond pin access (um)       2,767        1,400        977
   router markers at the end                       0            0            0
   stage time (s), threads                         2,996, 8     4,862, 7     6,577, 4
   ==============================================  ===========  ===========  ===========

The release11 column comes from its final layout, the other two from the
restore result, on which the compliance script was run alone.

7.7 Release run release12
-------------------------

Run ``release12`` (runs record Section 8.11) built commit ``aaa9fae``,
whose restore releases data nets as in trial ``t7``, from an empty build
folder. The trunk stage routed 853 of 854 trunk nets within pin access in
469 s, and the full route kept all 853 equal shape for shape (1,868 s).
``clock_top_aclk_r1100_net`` was again left to the full route, and the
restore after the route gave it two tries and then the finishing route.
The ECO rebuilt all 2,111 clock nets in each of its two rounds, and the
restore after it kept 85 trunk nets and routed 769 again. Table 7.6 gives
its sessions.

.. table:: Table 7.6 Restore after the ECO, release12

   =======  =====  =============  ==============  ================  =====  ========  ==========  ========
   session  group  within access  beyond access   markers (window)  retry  released  given up    time (s)
   =======  =====  =============  ==============  ================  =====  ========  ==========  ========
   1        88     64             6 on 6 nets     126 (57)          24     29        0           411
   2        488    391            34 on 32 nets   696 (455)         89     86        8           995
   3        278    198            37 on 36 nets   538 (380)         41     45        39          658
   4        63     42             12 on 12 nets   128 (82)          6      7         15          393
   5        10     4              3 on 3 nets     24 (10)           2      2         4           291
   6        4      2              2 on 2 nets     7 (6)             1      0         1           229
   7        1      0              1 on 1 net      4 (3)             0      0         1           148
   =======  =====  =============  ==============  ================  =====  ========  ==========  ========

So 701 trunk nets ended within pin access and 68 went to the finishing
route with the 169 released data nets. The first finishing session routed
the 237 nets with 0 markers and put 2 diodes beside pins in antenna
violation, and the second routed their 2 nets with 0 markers and 0
violations. The stage took 4,134 s. The compliance report on the restore
result counted 697 trunk shapes below met3 beyond pin access.

Sign-off's routing check then failed on the final layout with 13 met3
spacing misses, each between a trunk net and another net: another trunk
net in nine, a data net in four::

  FAIL  routing      5 of 6 items passed, 636 s
          fail rules/Metal_Spacing/met3: 13 in .../routing/violations.txt:
          clock_region_aclk_14_net and clock_top_aclk_r10101_net at 2040.557 1588.820 um, ...

A session holds every net that it does not route as a special shape, and
no session or finishing route reported a marker at these places, so the
router does not judge this spacing against a held shape. Commit ``dcb52b6`` adds the stage ``check_route`` after the
restore, which routes the whole layout once more with no net held. It
found the same 13 misses in its first pass and repaired them in its fourth
(326 s), with 0 markers and 0 antenna violations left. The repair moved
trunk wires near the misses, and the compliance report rose from 697 to
724 shapes. Run ``release12`` was resumed at that commit from its restore
result, as Section 8.11 of the runs record describes.

7.8 Third try in the restore, release14
---------------------------------------

Commit ``e7e41cf`` gives a trunk net that is still beyond pin access after
two tries in a restore a third try with the 1.7 um windows of a route, as
trial ``t8`` did on a copy of the scripts. Run ``release14`` (runs record,
Section 8.13) is the first release run with it. After its full route 863
of the 865 trunk nets were within pin access and the route stage's own
restore routed the other 2 again, and the ECO rebuilt all 2,116 clock nets
in each of its three rounds. The restore after the ECO kept 91 trunk
nets within pin access and routed 774 again. Table 7.7 gives its sessions.

.. table:: Table 7.7 Restore after the ECO, release14

   =======  =====  =======  =============  ==============  ================  =====  ========  ========  ========
   session  group  windows  within access  beyond access   markers (window)  retry  released  given up  time (s)
   =======  =====  =======  =============  ==============  ================  =====  ========  ========  ========
   1        101    1.0 um   76             14 on 10 nets   165 (96)          25     31        0         272
   2        484    1.0 um   391            54 on 37 nets   610 (374)         93     85        0         564
   3        260    1.0 um   185            49 on 38 nets   478 (323)         75     50        0         455
   4        73     1.0 um   49             20 on 17 nets   148 (122)         24     4         0         258
   5        10     1.0 um   4              3 on 3 nets     18 (8)            6      3         0         201
   6        3      1.0 um   2              1 on 1 net      2 (2)             1      0         0         103
   7        50     1.7 um   21             35 on 24 nets   101 (87)          0      0         29        252
   8        16     1.7 um   8              7 on 6 nets     32 (29)           0      0         8         202
   9        1      1.7 um   1              0               2 (2)             0      0         0         83
   =======  =====  =======  =============  ==============  ================  =====  ========  ========  ========

So 737 of the 774 nets ended within pin access, 30 of them in the wide
windows of the third try, and 37 went to the finishing route with the 173
released data nets, against 62 given up in ``release13``. The first
finishing session routed the 210 nets with 0 markers and put 9 diodes
beside pins in antenna violation, and the second routed their 9 nets with 0
markers and 0 violations. The stage took 3,057 s at 10 threads, against
2,454 s in ``release13``. The compliance report on the final layout before
the scan enable repair counted 583 trunk shapes below met3 beyond pin
access, against 688 in ``release13``::

  compliance: clock trunk shapes off met3/met4 beyond pin access 583
  compliance: clock nets 865 trunk, 1251 leaf

The post-route stage then split six scan enable nets behind 25 new buffers
(runs record, Section 8.13), and its routes moved trunk wires near them:
the final layout of ``release14`` has 737 trunk shapes below met3 beyond
pin access, more than the 688 of ``release13``. A copy of the stage that
holds the routed trunk through its routes
(``flow/trials/scan_enable/macro_outputs_hold.tcl``) held all 865 nets in
its first route, but after the diodes of its antenna pass 7 trunk nets had
no wire, and its second route stopped with DRT-0218 on them. It is not in
the flow.


7.9 Repairs before the restore, release15
-----------------------------------------

Commit ``512a906`` moves the post-route stage ``macro_outputs`` (SRAM pin
buffers and the scan enable split) ahead of the restore, so that it works
on the ECO's result and the restore takes every trunk net beyond pin
access, whichever stage moved it; the route check with no net held comes
last. Run ``release15`` (runs record, Section 8.14) kept the stages of
``release14`` up to the ECO, whose inputs are unchanged. The post-route
stage buffered the same four SRAM outputs and one address pin and split
the same six scan enable nets into 25 groups. The restore then kept 91
trunk nets within pin access and routed 774 again, as in ``release14``.
Table 7.8 gives its sessions.

.. table:: Table 7.8 Restore after the ECO and the post-route repairs, release15

   =======  =====  =======  =============  ==============  ================  =====  ========  ========  ========
   session  group  windows  within access  beyond access   markers (window)  retry  released  given up  time (s)
   =======  =====  =======  =============  ==============  ================  =====  ========  ========  ========
   1        101    1.0 um   77             21 on 12 nets   177 (108)         24     30        0         333
   2        467    1.0 um   362            55 on 40 nets   671 (408)         105    93        0         695
   3        285    1.0 um   202            50 on 40 nets   517 (352)         83     56        0         462
   4        73     1.0 um   44             20 on 17 nets   177 (140)         29     9         0         317
   5        14     1.0 um   6              4 on 4 nets     32 (21)           8      3         0         309
   6        3      1.0 um   2              1 on 1 net      2 (2)             1      0         0         113
   7        62     1.7 um   30             36 on 26 nets   122 (111)         0      0         32        259
   8        18     1.7 um   8              8 on 7 nets     37 (33)           0      0         10        293
   9        1      1.7 um   1              0               1 (1)             0      0         0         105
   =======  =====  =======  =============  ==============  ================  =====  ========  ========  ========

So 732 of the 774 nets ended within pin access, 39 of them in the wide
windows of the third try, and 42 went to the finishing route with the 191
released data nets (37 in ``release14``). The first finishing session
routed the 233 nets with 0 markers and put 10 diodes beside pins in
antenna violation, and the second routed their 10 nets with 0 markers and
0 violations. The stage took 3,548 s at 10 threads, against 3,057 s in
``release14``, while trial routes of 4 threads ran beside it. The route
check then routed the whole layout with no net held in 203 s, with 0
markers and 0 antenna violations. The compliance report on the final
layout counts 603 trunk shapes below met3 beyond pin access, against 688
in ``release13`` and 737 in ``release14``, where the split's routes came
after the restore.
