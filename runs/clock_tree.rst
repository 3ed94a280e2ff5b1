.. ----------------------------------------------------------------------
.. clock_tree.rst
.. Clock tree from the floorplan, run clock6
.. ----------------------------------------------------------------------

==========================
Clock tree, run clock6
==========================

1. Cause
========

In run ``final`` (commit f3cecf1) the stock tree builder built one tree
from each port, took each clock gate as a single sink of it, and built the
branch below each gate on its own. ``flow/clock_balance.tcl`` then put
``clkbuf_4`` steps after the gates and at the ``aclk`` root until the mean
arrivals met. The sign-off figures of that run were 1.21 ns of skew on
``clk`` and 0.76 ns on ``aclk`` at ss, insertion delays of 5.0 to 6.2 ns,
SRAM clock pins with up to 0.76 ns of slew at ss, and 12 register clock pins
at 283 ps at tt against the 150 ps limit of the sign-off ``clocks`` check.
Those 12 registers sat on upper tree nets (``clknet_5_29_0_lane_clk`` among
them) that also drove buffers. The same flow on the release3 placement
(commit 39b347e) left seven such mixed nets at the clock-tree stage.

2. Fix
======

``flow/clock_tree.tcl`` now lays out the tree ahead of the tree builder, as
Section 8.1 of the specification describes: trunks from the south (``clk``)
and north (``aclk``) edges, a ``clkbuf_4`` leaf driver for every register
group, the leaf drivers gathered into regions under a clock gate (cloned
per region) or a ``clkbuf_4``, one level of ``clkbuf_16`` branches, and a
chain of five buffers at each SRAM clock pin. The tree builder runs only on
the two tap nets, over the branch buffers. ``flow/clock_balance.tcl`` is
gone, and ``flow/post_cts.tcl`` checks that no clock net drives both clock
pins and buffers before it sets the port budgets and repairs timing.

The run started from release3's ``3_place.odb``, through the ORFS cts stage
and then global routing (``do-5_1_grt``) at 4 threads with the settings of
this commit. The hook reported::

  [INFO FLW-9571] 146 clock gates placed at their leaf drivers, 132 clones added, 1052 leaf drivers
  [INFO FLW-9572] clk: 2987 free registers on 507 leaf drivers in 93 regions
  [INFO FLW-9572] aclk: 205 free registers on 48 leaf drivers in 10 regions
  [INFO FLW-9573] 16 macro clock pins buffered at the macro face
  [INFO FLW-9580] clk branch level 0: 56 buffers
  [INFO FLW-9580] aclk branch level 0: 24 buffers
  [INFO FLW-9576] clk trunk: 4 stages of sky130_fd_sc_hd__clkbuf_16 over 864 um from the south edge, tap net clock_tap_clk10069, 56 loads
  [INFO FLW-9576] aclk trunk: 7 stages of sky130_fd_sc_hd__clkbuf_16 over 940 um from the north edge, tap net clock_tap_aclk10073, 24 loads
  [INFO FLW-9578] leaf check: 0 mixed clock nets, 0 clock pins moved to leaf buffers

The tree builder made a top of depth 4 for ``clk`` and 2 for ``aclk``
(``CTS-0102``). At the cts stage setup repair ended at +0.193 ns with no
violating endpoint, and hold repair inserted 2,086 buffers to +0.050 ns
(``RSZ-0032``). The stage took 135 s at 4 threads. Global routing found no
setup violation (``RSZ-0098``), added 13 hold buffers, and the trunk guides
covered the new nets::

  [INFO FLW-9554] clock trunk: 550 nets, 253 met1/met2 gcells lifted, 5521 gcells opened on met3 and met4
  [INFO FLW-9553] 2173 clock nets guided on met3 and met4, 41729 pin-access guides below met3

3. Results
==========

The figures in Table 3.1 come from ``scripts/clock_report.tcl`` on each
database, with CHECK_SPEF unset (placement parasitics at the cts stage,
global-route parasitics after global routing), and from OpenSTA with the
tt Liberty for the clock-pin slew. The func and shift constraints give the
same figures, since the two modes share the clock tree. Run ``release3``
is the stock flow of commit 39b347e on the same placement.

.. table:: Table 3.1 Clock figures before and after

   =================================  ===============  ===============  ===============  ===============  ===============
   figure                             final            release3, cts    clock6, cts      release3, grt    clock6, grt
   =================================  ===============  ===============  ===============  ===============  ===============
   parasitics                         routed SPEF      placement        placement        global route     global route
   ``clk`` skew at ss                 1.210 ns         1.129 ns         1.048 ns         1.078 ns         0.487 ns
   ``clk`` insertion at ss            5.03 to 6.24     5.33 to 6.46     4.59 to 5.64     3.77 to 4.85     2.62 to 3.11
   ``aclk`` skew at ss                0.762 ns         0.776 ns         0.957 ns         0.856 ns         0.281 ns
   ``aclk`` insertion at ss           5.39 to 6.15     5.61 to 6.39     4.03 to 4.98     3.38 to 4.24     2.82 to 3.10
   mean ``aclk`` minus ``clk``, ss    +0.121 ns        +0.054 ns        -0.797 ns        -0.305 ns        +0.138 ns
   ``clk`` skew at ff                 0.492 ns         0.465 ns         0.382 ns         0.407 ns         0.179 ns
   ``aclk`` skew at ff                0.354 ns         0.258 ns         0.408 ns         0.296 ns         0.115 ns
   largest clock-pin slew at tt       283 ps           393 ps           135 ps           202 ps           139 ps
   clock pins over 150 ps at tt       12               13               0                6                0
   largest SRAM clock-pin slew, tt    not measured     230 ps           78 ps            202 ps           85 ps
   mixed clock nets                   12 pins on them  7                0                7                0
   hold buffers added                 1,676 at cts     1,603 at cts     2,086 at cts     not read         13 at grt
   cts stage time                     327 s, 8 thr.    331 s, 8 thr.    135 s, 4 thr.
   =================================  ===============  ===============  ===============  ===============  ===============

Insertion delays are in ns. In run ``final`` the largest SRAM clock-pin
slew was 0.763 ns at ss.

On global-route parasitics the structure halves the ``clk`` skew against
the stock flow (1.078 to 0.487 ns), cuts the ``aclk`` skew to a third
(0.856 to 0.281 ns), puts the two means within 0.14 ns, and brings the
insertion delay down by about 1.4 ns. Every clock pin meets the 150 ps
slew limit at tt, and no register sits on a trunk net, so the slew item of
the sign-off ``clocks`` check is expected to pass. The skew target of
250 ps is not met on either clock. The means of the parts agree, so the
skew comes from the spread inside each level, as Section 8.1 of the
specification derives.

On placement parasitics the same tree shows about 1 ns of skew and
``aclk`` 0.8 ns early, because that estimate charges every clock wire at a
higher capacitance and the trunks differ in wire. The ``aclk`` trunk was
set on global-route parasitics, with two extra stages. Hold repair at the
cts stage still works on the placement estimate, and it inserted 2,086
buffers against 1,157 in run ``clock5`` (five extra stages, means within
0.13 ns on placement parasitics but ``aclk`` 0.71 ns late after global
routing, and 19 clock pins at up to 151 ps at tt).

4. Failed attempts
==================

Each of these ran on a copy of the placed database in a session of its
own, with the figures from a fresh session (placement parasitics, ss,
before legalization unless stated).

- Trunk buffers placed by ``insert_buffer`` made the tree builder skip the
  tap nets (``CTS-0105 ... already has clock buffer``), and the first cts
  run ended with 3,030 loads on one ``clkbuf_16``. The planned cells are
  now marked as netlist cells and the taps passed with ``-clk_nets``.
- The tree builder over all registers, with each clock gate split into
  groups of about 240 registers at their centroid: gated registers arrived
  0.7 to 1.1 ns after the free ones, and ``clk`` skew was 1.88 ns.
- One clock-gate clone per group of registers, driving them directly
  (695 clones at 0.035 pF): ``clk`` skew 0.63 ns after repair on release2's
  placement, but setup ended at -1.80 ns on the clone enables (471
  endpoints at ``GATE`` and ``SCE``), since one enable net reached hundreds
  of clones over the whole die.
- Leaf drivers sized to their load (``clkbuf_1`` to ``clkbuf_4``,
  ``sdlclkp_1`` to ``sdlclkp_4``): 7,364 of 7,833 ``clk`` pins over 150 ps
  at tt after repair on release2's placement.
- Branch levels of the script up to a single top buffer: the top became a
  chain of single-load buffers on some sides, and the arrival at the
  regions spread over 1.3 ns.
- Regions of 0.05 pF (221 clones): ``clk`` skew 1.07 ns, no gain, and one
  more branch level.
- Run ``clock5``, with five extra ``aclk`` trunk stages and leaf groups of
  0.035 pF, as described in Section 3.

5. Not checked
==============

- Setup and hold after global routing were read from the flow's own repair
  with the func constraints and scan_en free, not from sign-off.
- The sign-off ``clocks`` check (port registers within the bound of the
  mean, propagated clocks, slew) runs only on a whole run, and was not run.
- The cloned clock gates change the netlist. The sign-off ``equiv`` check
  was not run on them.
- Routing, the ECO stage and sign-off timing after routing were not run, so
  setup and hold after routing are not known for this tree.

6. Release run
==============

The planned tree went through routing and sign-off in run ``release4``
(commit ``7deb5c7``). The figures after routing, from the project's clock
report on the final layout and from sign-off, are given in Table 6.1.

.. table:: Table 6.1 Planned tree after routing, run release4

   ================================  ==================  ==================
   figure                            ss                  ff
   ================================  ==================  ==================
   clk insertion                     4.26 to 5.44 ns     1.67 to 2.10 ns
   clk skew                          1.171 ns            0.427 ns
   aclk insertion                    3.91 to 4.91 ns     1.51 to 1.95 ns
   aclk skew                         0.999 ns            0.446 ns
   ================================  ==================  ==================

The worst clock-pin slew at tt was 138 ps, with no pin over 150 ps, so the
sign-off slew item passes. The port-register item fails: 3 of 218 ``clk``
port registers of the pixel input arrive 0.604 ns before the mean, against
0.5 ns. The skew after routing is about twice that of the trial on
global-route parasitics, and the ECO stage rerouted every clock net. The
level trim that Section 8.1 of the specification asks for is not in the
flow, so the 250 ps target stays open.

7. Level trim on the routed tree
================================

7.1 Where the skew comes from
-----------------------------

On the routed layout of ``release4``, extracted as sign-off does at the
slow corner, the arrival at the output of each level spreads as follows
(clk, ns):

.. table:: Table 7.1 Arrival by level, release4, slow corner, maximum RC

   ==================  =====  ============  ============  ===========  ==========
   level               cells  input         output        delay        input slew
   ==================  =====  ============  ============  ===========  ==========
   trunk               4      0.08 - 0.99   0.38 - 1.23   0.24 - 0.30  0.12
   top (tree builder)  9      1.23 - 2.28   1.57 - 3.42   0.34 - 1.14  0.19
   branch              56     3.24 - 3.50   3.81 - 4.28   0.55 - 0.82  1.26
   region              93     3.82 - 4.29   4.18 - 4.90   0.24 - 0.68  0.27
   clock gate          278    3.42 - 4.29   3.71 - 5.02   0.29 - 0.76  0.27
   leaf                507    4.18 - 4.91   4.39 - 5.48   0.21 - 0.58  0.54
   ==================  =====  ============  ============  ===========  ==========

The last level of the tree builder's top drives 15 to 23 branch buffers
each, 0.68 pF with 1.0 to 1.25 ns of slew, so the branch inputs spread by
0.26 ns. Every planned level then adds the spread of its own loads: a
branch buffer with two regions takes 0.55 ns, one with eleven 0.82 ns, and a leaf
cut off at the edge of a cluster, with one or two registers, is the
earliest of all. The early registers of the port check (``pix_word`` of
the pixel input) sit below such a light branch.

7.2 Trim and moves
------------------

Specification Section 8.1 gives the trim: each branch, region and leaf
driver takes the slowest clock buffer of no greater width that keeps its
registers behind the tree's latest arrival, on the parasitics of the
routed tree at the slow corner, in every round of the ECO stage; a light
branch's ``clkbuf_16`` may become a ``clkdlybuf4s*`` delay buffer. In the
first round, registers still more than 0.42 ns before the mean move to a
later leaf within 60 um, and drivers left without loads go
(``flow/clock_trim.tcl``). Table 7.2 gives the stage's own lines of run
``release5``.

.. table:: Table 7.2 Trim in run release5 (stage figures, slow corner, derated)

   ========================  ====================  ====================
   step                      clk                   aclk
   ========================  ====================  ====================
   routed tree               4.480 to 5.606 ns     3.962 to 4.996 ns
   after the trim, round 1   4.550 to 5.539 ns     4.099 to 4.936 ns
   registers moved           31 (27 drivers gone)  0
   rerouted, round 2         4.503 to 5.664 ns     4.091 to 4.941 ns
   after the trim, round 2   4.665 to 5.639 ns     4.091 to 4.934 ns
   ========================  ====================  ====================

On the final layout the project's clock report gave 0.988 ns on ``clk``
and 0.839 ns on ``aclk`` at ss (maximum RC), against 1.171 and 1.108 ns
for ``release4`` read the same way, and 0.418 and 0.293 ns at ff. Sign-off
put the port registers at 0.284 ns from the mean (0.604 ns in
``release4``). The trim can only delay the early registers, and the reroute
of every clock net moves each leaf again by up to 0.1 ns, so the 250 ps
target is not reached.

The moves failed the clock-pin slew at tt in ``release5``: leaves that the
trim had made ``clkbuf_1`` or ``clkbuf_2`` took up to four moved registers
on wire that their extracted parasitics did not yet hold, and 21 register
clock pins reached up to 196 ps against 150 ps. A leaf may now take
registers only if it had ``clkbuf_4`` or more before the trim, and gets that
cell back; leaves that drive register pins keep 0.19 ns at the slow corner
(0.21 before).

8. Trees laid out whole
=======================

8.1 Cause
---------

Table 7.1 and run ``release8`` (commit 38eddcf) name the causes of the skew
that the trim could not remove. The tree builder's top drove 15 to 23
branch buffers a net, 0.68 pF at 1.0 to 1.25 ns of slew, so the branch
inputs already spread by 0.26 ns. Below it every planned level added the
spread of its own loads, because a set was cut until each part was below
its limit, which left parts from half the limit to the limit (branch
delays 0.55 to 0.82 ns, clock gate clones 0.29 to 0.76 ns, leaves of one or
two registers earliest). On the release8 placement the planned tree read
1.048 ns on ``clk`` and 0.957 ns on ``aclk`` at the clock-tree stage (ss,
placement parasitics), and 1.070 and 0.858 ns on the final layout.

8.2 Fix
-------

``flow/clock_tree.tcl`` now lays out both trees from the port to every
register and SRAM clock pin, as Section 8.1 of the specification describes,
and the tree builder is not run (its call logs ``FLW-9659``). Leaves and
regions are cut into parts of equal load by recursive bisection, the top is
a binary tree of ``clkbuf_16`` with each branch point halfway between its
children, and the drivers of each top level are topped up to the level's
heaviest load with unloaded ``clkinv_8`` inputs. The clock ports moved to
met3 in the macro lanes, where the trunks start (``FLW-9514``). Leaf nets
carry no dummy load, so that the trunk rule of Section 7.5.2 of the
specification still sees them as leaf nets.

8.3 Trials at the clock-tree stage
----------------------------------

Each trial ran the ORFS cts stage at 4 threads on a copy of a placed
database and was read with the project's clock report at ss on placement
parasitics. Trials 1 to 5 used the release8 placement (clock ports still
met2 pins), trial 6 the placement of the release commit. Table 8.1 gives
the figures.

.. table:: Table 8.1 Clock-tree stage trials, ss, placement parasitics

   =====  ==============================================  ===============  ===============
   trial  construction                                    clk skew (ns)    aclk skew (ns)
   =====  ==============================================  ===============  ===============
   --     planned tree and tree builder (release8)        1.048            0.957
   1      equal register counts, dummies to 90% of the    1.189            0.747
          level's load at every level
   2      sinks weighed by their spacing                  0.958            0.719
   3      parts over 1.3 times the target halved          0.482            0.719
   4      no dummies on leaf nets, small parts merged     0.570            0.739
   5      merges within 100 um (commit 1783dd1)           0.561            0.562
   6      met3 ports, per-clock leaf loads, top fan-out   0.489            0.947
          16, one extra aclk stage (commit 8283b16)
   7      top levels topped up to their heaviest load     0.471            0.397
          with ``clkinv_8`` inputs (commit e6965e5)
   =====  ==============================================  ===============  ===============

Trial 1 showed what the first cut did wrong. Equal register counts left
leaves of 0.027 to 0.21 pF, because a part of a set spread over the die
could hold two clusters far apart, and the top-up then added 6,895 dummy
loads. Weighing each sink by its spacing and halving heavy parts bounded
the leaves at 0.052 pF (trial 3). Trial 6 moved the ``aclk`` skew back up:
its top joined the dense configuration registers with the sparse
statistics port registers, and its bottom drivers carried 0.035 to
0.19 pF, so the sparse half arrived 0.71 ns later. Topping every top level
up to its heaviest load took that back out (trial 7).

Table 8.2 gives the arrival at the output of each level in trial 7. The
top now adds 0.13 ns on ``clk`` and 0.22 ns on ``aclk``, and the leaf level
adds the most, because its loads are bounded only from above (0.002 to
0.067 pF): ``clk`` leaves with nine to eleven registers took 0.37 to
0.54 ns, depending on their wire.

.. table:: Table 8.2 Arrival by level, trial 7, ss, placement parasitics

   ==========  ===================  ===================  ===================  ===================
   level       clk output (ns)      clk spread (ns)      aclk output (ns)     aclk spread (ns)
   ==========  ===================  ===================  ===================  ===================
   trunk       0.43 to 0.83         0                    0.40 to 1.09         0
   top root    1.427                0                    1.530                0
   top 1 to 5  1.99 to 4.07         0.006 to 0.134       2.00 to 4.28         0 to 0.219
   region      4.46 to 4.72         0.258                4.45 to 4.74         0.291
   leaf        4.78 to 5.25         0.469                4.71 to 5.10         0.396
   ==========  ===================  ===================  ===================  ===================

8.4 Global routing against extraction
-------------------------------------

The trees were first judged on global-route parasitics, where run
``tree1`` (commit c8d0258) read 0.438 ns on ``clk`` and 0.475 ns on
``aclk`` with an insertion of 2.50 to 3.27 ns. The release8 global route
read the same way gives 0.487 and 0.281 ns with 2.62 to 3.11 ns, against
1.070 and 0.858 ns and 4.03 to 5.52 ns on its extracted final layout. The
global-route estimate thus hides most of the spread that extraction shows,
while the placement estimate (1.048 and 0.957 ns, 4.59 to 5.64 ns) comes
close to it, so the trials were judged on the placement estimate.

The two estimates also part on the dummy loads. On the global route of
the release run ``release9`` (trial 7's tree) ``clk`` read 0.553 ns and
``aclk`` 1.016 ns, against 0.471 and 0.397 ns on placement parasitics.
Global routing charges less wire than the placement estimate, so the
``clkinv_8`` inputs that topped up the light top drivers outweighed the
wire they stood in for, and the topped-up branches of ``aclk`` arrived up
to 0.72 ns late at the bottom of its top. Section 8.5 gives the routed
and extracted tree of that run.

8.5 Release run
---------------

Run ``release9`` built the trees of trial 7 on a clean placement and took
them through routing, the ECO stage with its level trim, and sign-off
(``README.rst`` of the run records, Section 8.8). Table 8.3 gives the
ECO stage's own figures of the routed tree at the slow corner (maximum
RC, derated) beside those of ``release8``.

.. table:: Table 8.3 Routed tree in the ECO stage, ss, maximum RC

   ==========================  ===========================  ===========================
   step                        release8, clk / aclk (ns)    release9, clk / aclk (ns)
   ==========================  ===========================  ===========================
   routed tree                 4.480 - 5.606 / 3.962 -      4.634 - 5.612 / 4.738 -
                               4.996                        5.396
   spread                      1.126 / 1.034                0.978 / 0.658
   after the trim, round 1     4.550 - 5.539 / 4.099 -      5.019 - 5.606 / 4.759 -
                               4.935                        5.389
   spread                      0.989 / 0.836                0.587 / 0.630
   rerouted, round 2           4.450 - 5.622 / 4.081 -      4.962 - 5.586 / 4.737 -
                               4.961                        5.420
   spread                      1.172 / 0.880                0.624 / 0.683
   drivers trimmed, moves      699 and 23, 30 registers     456 and 3, none
   hold buffers, cts/grt/ECO   2,086 / 13 / 51              1,092 / 44 / 3
   ==========================  ===========================  ===========================

On the routed tree the trim slowed 132 light ``clk`` drivers and took its
spread from 0.978 to 0.587 ns. It resized 324 ``aclk`` drivers, but the
early end of ``aclk`` moved by only 0.02 ns. Most of its registers sit
two cells below a clock gate of eight registers (one leaf each), and the
trim does not resize the gates; why their leaves were not slowed further
was not traced. The reroute of round 2 moved both trees by
up to 0.06 ns. The tree needed about half the hold buffers of
``release8``.

Table 8.4 gives the final layout of ``release9``, read with the project's
clock report (ss with maximum RC, ff with minimum RC), the integration
notes (mean arrival, ss), sign-off's clocks check (tt) and sign-off's power
instance list (clock cells: every cell that drives a clock net or loads
one without an output).

.. table:: Table 8.4 Clock trees on the final layout, release8 and release9

   ======================================  ===========================  ===========================
   figure                                  release8 (38eddcf)           release9 (1965b27)
   ======================================  ===========================  ===========================
   skew at ss, clk / aclk                  1.070 / 0.858 ns             0.640 / 0.671 ns
   insertion at ss, clk                    4.53 to 5.60 ns              4.96 to 5.60 ns
   insertion at ss, aclk                   (not kept)                   4.75 to 5.42 ns
   skew at ff, clk / aclk                  0.415 / 0.311 ns             0.241 / 0.222 ns
   mean arrival at ss, clk / aclk          4.977 / 4.265 ns             4.983 / 4.612 ns
   clock-pin slew at tt                    135 ps, 0 pins over          239 ps, 449 pins over
   hold buffers (cts, grt, ECO)            2,086, 13, 51                1,092, 44, 3
   clock cells, of them dummy loads        2,496, 351                   5,634, 3,556
   clock cell power (of the total)         14.4 mW (109.1 mW)           21.4 mW (116.4 mW)
   ======================================  ===========================  ===========================

The skew fell by 0.43 ns on ``clk`` and 0.19 ns on ``aclk`` but stays
above 250 ps, and ``aclk`` now arrives 0.37 ns before ``clk`` on the
mean, against 0.71 ns. The heavier leaves that shortened the tree broke
the clock-pin slew at tt: every pin over 150 ps sits behind an unresized
``clkbuf_4`` leaf, whose load the construction allows up to 1.2 times
0.040 pF and the merges beyond it. The dummy loads, about 3,400 cells,
cost 3.4 mW. The next tree needs leaves of at most 0.032 pF, or a larger
leaf cell where the load is high, and a leaf level balanced from below as
well as from above.

9. Leaves sized by their load
=============================

9.1 Cause
---------

Sign-off's clocks check failed run ``release9`` on the clock-pin slew at
tt: 239 ps at worst, 449 of 9,028 pins over 150 ps. The tt slews of every
leaf driver of its final layout were read with its tt parasitics (sign-off
extraction). All 58 leaves with a sink over 150 ps were ``clkbuf_4`` drivers
that the trim had left at their size; the 319 leaves that it had turned
into ``clkbuf_2`` and the 31 turned into ``clkbuf_1`` stayed within 128 ps,
since the trim keeps a sink slew of at most 0.19 ns at ss. Over the 907
``clkbuf_4`` leaves the worst sink slew followed

    slew(tt) = 4.05 ns/pF * (pin load + 0.135 fF/um * net half perimeter)

within 9 ps (root mean square). A leaf of more than about 0.037 pF on this
measure misses 150 ps. The bisection bounds a leaf's load only from above,
at 1.2 times the target of 0.040 pF on ``clk``, and the merges of one- and
two-register parts went beyond that, up to 0.067 pF. Counted as pins plus
0.18 fF/um of the routed net's half perimeter (the flow's Steiner estimate
is at least that), leaves up to 0.030 pF reached at most 142 ps.

9.2 Fix
-------

Each leaf driver takes the cell by its estimated load (commit 82e60a2,
specification Section 8.1): ``clkbuf_4`` up to 0.030 pF, ``clkbuf_8`` up
to 0.045 pF and ``clkbuf_16`` above. At the slow corner a ``clkbuf_8`` at
0.040 pF gives 0.349 ns and a ``clkbuf_4`` at 0.020 pF 0.351 ns (Liberty,
0.22 ns input slew), so the heavy leaves, which were the late ones, come
closer to the rest, and the trim can still turn a ``clkbuf_8`` or
``clkbuf_16`` leaf into a smaller cell under its slew bound. A first bound
of 0.065 pF for ``clkbuf_8`` left one leaf at 152 ps on the placement
estimate at tt; 0.045 pF left none over 136 ps.

9.3 Trial at the clock-tree stage
---------------------------------

The cts stage ran at 4 threads on a copy of the ``release9`` placement, and
its result was read with the project's clock report at ss and with the tt
slew of every leaf, both on placement parasitics. Table 9.1 gives the
figures beside the ``release9`` tree on the same placement.

.. table:: Table 9.1 Clock-tree stage, release9 placement, placement parasitics

   ==================================  ====================  ====================
   figure                              release9 tree         leaves sized by load
   ==================================  ====================  ====================
   leaf cells, clk                     953 ``clkbuf_4``      435 ``clkbuf_4``, 488
                                                             ``clkbuf_8``, 30
                                                             ``clkbuf_16``
   leaf cells, aclk                    304 ``clkbuf_4``      293, 9 and 2
   regions, clk (gate clones,          386 (234, 146)        417 (250, 161)
   stand-ins)
   leaves over 150 ps at tt            72 (629 pins)         0
   worst leaf sink slew at tt          241 ps                136 ps
   clk skew, insertion at ss           0.471 ns, 4.78 to     0.424 ns, 4.79 to
                                       5.25 ns               5.22 ns
   aclk skew, insertion at ss          0.397 ns, 4.71 to     0.397 ns, 4.71 to
                                       5.11 ns               5.10 ns
   clk region level spread at ss       0.258 ns              0.319 ns
   ==================================  ====================  ====================

The placement estimate at tt had read 241 ps on the ``release9`` tree, and
its final layout 244 ps, so the estimate serves for this check. The clk
leaf level itself now adds 0.10 ns to the spread (0.21 ns before), but the
region level spreads more, since a region drives leaf inputs of 2.2 fF and
4.2 fF and is topped up only to its level's upper quartile. ``aclk``, with
few heavy leaves, is unchanged.

9.4 Release run
---------------

Run ``release10`` (commit 82e60a2) built the trees of Section 9.2 on a clean
placement, in one pass from an empty build folder, and passed sign-off
(``README.rst`` of the run records, Section 8.9). Its clock-tree stage
logged::

  [INFO FLW-9655] clk: 953 leaf drivers, load 0.0017 to 0.0668 pF, median 0.0309 pF, cells sky130_fd_sc_hd__clkbuf_4 435 sky130_fd_sc_hd__clkbuf_8 488 sky130_fd_sc_hd__clkbuf_16 30
  [INFO FLW-9655] aclk: 304 leaf drivers, load 0.0017 to 0.0517 pF, median 0.0125 pF, cells sky130_fd_sc_hd__clkbuf_8 9 sky130_fd_sc_hd__clkbuf_16 2 sky130_fd_sc_hd__clkbuf_4 293
  [INFO FLW-9656] clk: 417 regions (250 gate clones, 161 stand-ins), load 0.0022 to 0.0416 pF, 1571 dummies up to 0.0300 pF, 1288 offset dummies

the trim of its ECO stage (``release10/eco_rounds.txt``)::

  [INFO FLW-9622] clock trim clk: 268 of 1435 drivers smaller, 7831 pins, arrival 4.761 to 5.390 ns before, 4.818 to 5.378 ns after
  [INFO FLW-9622] clock trim aclk: 328 of 674 drivers smaller, 1213 pins, arrival 4.716 to 5.494 ns before, 4.715 to 5.487 ns after

and sign-off's clocks check (``release10/signoff_summary.txt``, with the
item read from its report)::

  PASS  clocks       16 of 16 items passed, 424 s
  slew/func/tt_025C_1v80: 126.76 ps (at most 150), u_ring/stage1_write_csb_q[2]$_DFF_P_/CLK; 0 of 9028 pins over

The project's clock report read each tree at three points before
detailed routing and after: Table 9.2 gives them beside ``release9``, the
ECO stage's own figures at the slow corner (maximum RC, derated) and the
final layout.

.. table:: Table 9.2 Clock skew by stage, ss, clk / aclk

   ===========================================  =====================  =====================
   stage                                        release9 (ns)          release10 (ns)
   ===========================================  =====================  =====================
   clock tree, placement parasitics             0.471 / 0.397          0.424 / 0.397
   global route, global-route parasitics        0.553 / 1.016          0.486 / 0.913
   routed tree, ECO round 1                     0.978 / 0.658          0.629 / 0.778
   after the trim, round 1                      0.587 / 0.630          0.560 / 0.772
   rerouted, round 2, after its trim            0.624 / 0.683          0.599 / 0.731
   final layout, own clock report               0.640 / 0.671          0.601 / 0.722
   ===========================================  =====================  =====================

The sized leaves took the ``clk`` tree of the routed layout from 0.978 to
0.629 ns before the trim, which now resized 268 ``clk`` drivers in round 1
(132 in ``release9``) and 12 in round 2. The ``aclk`` tree, whose leaves
are nearly all ``clkbuf_4`` as before, routed 0.12 ns wider than in
``release9`` (4.716 to 5.494 ns against 4.738 to 5.396 ns) on the same
clock-tree-stage figure; the trim again moved its early end by little
(328 and 6 drivers resized). What widened it was not traced.

Table 9.3 gives the final layout of ``release10`` beside ``release8`` and
``release9``, read as in Table 8.4.

.. table:: Table 9.3 Clock trees on the final layout, release8 to release10

   ======================================  ====================  ====================  ====================
   figure                                  release8 (38eddcf)    release9 (1965b27)    release10 (82e60a2)
   ======================================  ====================  ====================  ====================
   skew at ss, clk / aclk                  1.070 / 0.858 ns      0.640 / 0.671 ns      0.601 / 0.722 ns
   insertion at ss, clk                    4.53 to 5.60 ns       4.96 to 5.60 ns       4.81 to 5.41 ns
   insertion at ss, aclk                   (not kept)            4.75 to 5.42 ns       4.74 to 5.46 ns
   skew at ff, clk / aclk                  0.415 / 0.311 ns      0.241 / 0.222 ns      0.255 / 0.242 ns
   insertion at ff, clk / aclk             (not kept)            (not kept)            1.76 to 2.01 / 1.78
                                                                                       to 2.03 ns
   mean arrival at ss, clk / aclk          4.977 / 4.265 ns      4.983 / 4.612 ns      4.875 / 4.689 ns
   mean arrival at tt, clk / aclk          (not kept)            2.774 / 2.595 ns      2.718 / 2.633 ns
   clock-pin slew at tt                    135 ps, 0 pins over   239 ps, 449 pins      127 ps, 0 pins over
                                                                 over
   port registers at ss, clk / aclk        0.355 / 0.367 ns      (not kept)            0.172 / 0.405 ns
   hold buffers (cts, grt, ECO)            2,086, 13, 51         1,092, 44, 3          1,104, 27, 32
   clock cells, of them dummy loads        2,496, 351            5,634, 3,556          5,929, 3,820
   clock cell power (of the total)         14.4 mW (109.1 mW)    21.4 mW (116.4 mW)    23.1 mW (118.0 mW)
   ======================================  ====================  ====================  ====================

The mean arrivals come from the integration notes (derated, from the
clock pin); the rest as in Table 8.4. The project's clock report runs at
ss and ff only (it stops on any other corner), so at tt only the
integration notes give the trees: 2.385 to 3.003 ns on ``clk`` and 2.366
to 3.023 ns on ``aclk``, from the clock pin with the 5% early and late
derates on the earliest and latest registers, which widen the spread
against the report's figure (at ss the notes give 4.275 to 5.326 ns on
``clk``, where the report gives 4.811 to 5.412 ns from the port). The clock-pin slew
at tt is closed: 126.8 ps at worst, at a ``clkbuf_8`` leaf's register.
``aclk`` now arrives 0.186 ns before ``clk`` on the mean at ss (0.371 ns
in ``release9``, 0.712 ns in ``release8``), beside the 0.15 ns that the
chip keeps between the pins. The skew still misses 250 ps on both trees.
The dummy loads are 3,820 cells (154 of them antenna diodes), which with
the ``clkbuf_8`` and ``clkbuf_16`` leaves bring the clock cells to
23.1 mW. The insertion, 4.7 to 5.5 ns at ss, stays above the aim of
3.5 ns. Against the derived figures of Table 8.2 of the specification,
on the placement estimate of the trial (Section 9.3), the lower levels of
the ``clk`` top add 0.048 to 0.097 ns each (0.03 to 0.07 ns derived) and
the region and leaf levels 0.095 and 0.104 ns (0.05 to 0.10 and up to
0.12 ns derived); on ``aclk`` the top adds up to 0.067 ns a level, the
regions 0.072 ns and the leaves 0.105 ns. The routed layout spreads more
than the placement estimate on both trees (Table 9.2). No level was changed in this run.

10. Trees with the trunk routed first
=====================================

Release 1.4 builds the same trees as release 1.3 (no change to
``flow/clock_tree.tcl``), but routes the trunk first and routes it again
after the ECO (trunk record, Section 7). The project's clock report now
runs at tt as well. Table 10.1 gives the skew and insertion of both trees
in ``func`` mode from ``make check-final`` of run ``release11`` beside
``release10``.

.. table:: Table 10.1 Skew and insertion of the final trees

   ======  ======  ========================  ========================  ========================
   corner  clock   release10 (82e60a2)       release11 (bdd6d27)       release12 (dcb52b6)
   ======  ======  ========================  ========================  ========================
   ss      clk     0.601 ns, 4.811 to 5.412  0.476 ns, 4.935 to 5.411  0.550 ns, 4.848 to 5.398
   ss      aclk    0.722 ns, 4.738 to 5.460  0.782 ns, 4.706 to 5.488  0.768 ns, 4.693 to 5.462
   tt      clk     not run                   0.322 ns, 2.748 to 3.070  0.350 ns, 2.705 to 3.055
   tt      aclk    not run                   0.447 ns, 2.646 to 3.094  0.440 ns, 2.637 to 3.077
   ff      clk     0.255 ns                  0.224 ns, 1.792 to 2.016  0.244 ns, 1.763 to 2.007
   ff      aclk    0.242 ns                  0.267 ns, 1.773 to 2.041  0.263 ns, 1.767 to 2.031
   ======  ======  ========================  ========================  ========================

The ``clk`` tree is 0.125 ns narrower at ss, because its earliest
registers now arrive 0.124 ns later, while the ``aclk`` tree widened by
0.060 ns at its ends. The ECO trim works on the wires of the route stage
in both runs, and the restore then rebuilt 764 trunk nets after the trim,
so the trim balanced trunk wires that the final layout no longer has. How
much each tree moved through the restore was not measured separately. The
mean arrivals of the integration notes are 4.877 ns on ``clk`` and
4.590 ns on ``aclk`` at ss (0.287 ns apart, 0.186 ns in ``release10``).
In run ``release12`` (release 1.4) the restore after the ECO routed 769
trunk nets again. Its ``clk``
tree is 0.074 ns wider than in ``release11`` at ss, because its earliest
registers arrive 0.087 ns earlier, and its ``aclk`` tree is 0.014 ns
narrower. The routes of the clock nets differ between the two runs,
since the ECO and the restore rebuild them; how much of the change comes
from each stage was not measured. The skew target of 250 ps stays
missed, and the clock skew row of ``signoff/pending`` carries the
``release12`` figures.
