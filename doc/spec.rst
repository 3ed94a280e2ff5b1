.. ----------------------------------------------------------------------
.. spec.rst
.. Crowberry-ACC block specification
.. ----------------------------------------------------------------------

===========================================
Crowberry-ACC array cell-to-cell comparator
===========================================

1. Design
=========

Crowberry-ACC compares every pixel of an eight-tap group of a darkfield line
sensor with the pixels one array pitch to either side in the same tap, and
flags it when it differs from both by more than the threshold of its region.
Each cycle it takes one 12-bit pixel from each of eight taps and returns one
13-bit result for each, a fixed number of cycles later. The block is one flat
level, ``crowberry_acc``, in sky130hd with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, and runs at 75 MHz at ss,
1.60 V, 100 C.

The main figures are given in Table 1.1.

.. table:: Table 1.1 Main figures

   =============================  ==========================================
   figure                         value
   =============================  ==========================================
   core clock ``clk``             75 MHz (13.333 ns)
   AXI clock ``aclk``             37.5 MHz, ``clk`` divided by two outside
   throughput                     8 pixels per cycle, 600 Mpixel/s
   line                           256 pixels per tap, 16 or more blanking
   array pitch P                  8.0 to 121.0 pixels in 1/16 steps
   latency                        D + 10 cycles, D = floor(P + 1/2)
   interpolator taps (``TAPS``)   2 (linear), set from the cell count
   regions                        8 classes and a mask bit per column
   configuration                  AXI4-Lite, 32-bit data, 13-bit address
   test                           full scan, 9 chains, clock gating
   =============================  ==========================================

Throughout this document a cycle is a ``clk`` cycle unless stated otherwise,
and a pixel value is an unsigned 12-bit integer.

2. Pixel stream
===============

2.1 Input
---------

The input word ``pix_data[95:0]`` carries one pixel of each tap. Tap t
(0 to 7) is ``pix_data[12t+11:12t]``. Pixel n of tap t is pixel 256t + n of
the sensor line. ``pix_valid`` marks a pixel word and ``pix_line_start``
marks column 0 of a line. A line start is a cycle in which both are high;
``pix_line_start`` with ``pix_valid`` low is ignored.

A line occupies the 256 cycles that begin with its line start, or fewer when
the next line start comes earlier. The cycle s + c of a line that starts in
cycle s holds column c. A well-formed line has ``pix_valid`` high in all 256
cycles, and the next line start comes 272 or more cycles after its own
(16 or more cycles of blanking). There is no back-pressure.

The block keeps the value of ``pix_data`` of every cycle, valid or not. The
neighbour samples of Section 3 are taken by stream position, that is by
cycle, which equals the column within a well-formed line.

2.2 Acceptance and output
-------------------------

A line is accepted when its line start arrives on the west pins while the
datapath is running (Section 4.1). Every word of an accepted line that has
``pix_valid`` high is passed. Words outside accepted lines are not passed.

For a word on the pins in cycle n, the east pins show in cycle n + D + 10:

.. table:: Table 2.1 Output in cycle n + D + 10

   ===================  ====================================================
   port                 value
   ===================  ====================================================
   ``flag_valid``       1 when the word of cycle n is passed
   ``flag_line_start``  1 when the word of cycle n is passed and is a line
                        start
   ``flag_data``        lane t in bits 13t+12 to 13t when the word is
                        passed, zero otherwise
   ===================  ====================================================

Bit 12 of a lane is the flag and bits 11:0 the signed difference of smaller
magnitude, saturated (Section 3.4). The latency L0 = 10 is the same on every
lane, at every pitch and every phase, and at every ``TAPS`` value.

2.3 Malformed lines
-------------------

Malformed input is passed as described above and counted, but not reshaped.
The register ``LINE_ERRORS`` counts these events, saturating at 65,535:

#. an accepted line with ``pix_valid`` low in one or more of its cycles,
   counted once for the line;
#. a line start less than 272 cycles after the previous line start (this
   covers a line cut short by the next line start);
#. one or more valid words outside any line, counted once between two line
   starts.

Event 1 is counted for every accepted line through its end, also after a
stop, and events 2 and 3 while the datapath is running, with lines and line
starts taken as they are on the pins, accepted or not. A core reset clears
the line tracking, so the valid words of a line that crosses it count once
as event 3 if they arrive after the datapath has started again.

A line start begins the statistics pass of the line before it only when no
pass is running (Section 3.6). The statistics of line m are therefore left
out when line m + 1 starts less than 190 cycles after the line start that
began the running pass. That line start is the one of line m, unless it
found a pass running too, so only a line cut short by the next line start
loses its statistics. After a line start less than 272 cycles from the
previous one, the thresholds of that line and the next are not specified.
A pending apply is taken at the first accepted line start that comes 195 or
more cycles after the first line start that began a pass with the apply
pending, which after such line starts can be more than one line later than
Section 4.2 states. An apply can then be taken while a pass runs, and the
thresholds that this pass makes for the line after the one that took the
apply use the applied gains and offsets in every class. Flags and
differences of every other line follow this specification.

3. Function
===========

3.1 Neighbours
--------------

For each tap separately, the centre pixel C of a word on the pins in cycle n
is ``x[n]``, where ``x[k]`` is the tap's value of ``pix_data`` in cycle k.
The right neighbour is sampled at stream position n + D + thetaR and the left
neighbour at n - D - thetaL, where D is the integer pitch delay held by the
core and thetaR and thetaL are the tap's phase offsets for the column of the
word (Section 3.2).

Each offset is used through its clamp, theta' = min(max(theta, -2), 2 -
2^-16). Its integer part i = floor(theta') lies in -2 to 1, and the
interpolation phase p = floor(16 (theta' - i)) in 0 to 15. The offsets
themselves are not clamped.

3.2 Pitch-phase loop
--------------------

Each lane has two offsets, thetaR for the right neighbour and thetaL for the
left one. Each has its own step, and both steps advance by the lane's
curvature. All are reset from the lane's registers at each line start and
advance once for each following cycle of the line, whether or not the word is
valid.

.. table:: Table 3.1 Phase-loop quantities

   ==========  =========  =========================  ===============================
   quantity    bits       unit                       column 0, then from c to c + 1
   ==========  =========  =========================  ===============================
   thetaR      20 signed  2^-16 pixel                THETA_R0, + (stepR >>> 8)
   thetaL      20 signed  2^-16 pixel                THETA_L0, + (stepL >>> 8)
   stepR       24 signed  2^-24 pixel per column     STEP_R0, + CURV
   stepL       24 signed  2^-24 pixel per column     STEP_L0, + CURV
   curvature   16 signed  2^-24 pixel per column^2   CURV, constant in a line
   ==========  =========  =========================  ===============================

``>>>`` is an arithmetic shift (floor division). Additions wrap within the
width of the result. The theta of column c + 1 uses the step of column c,
and the step of column c + 1 is the step of column c plus CURV. So for
column c:

   thetaR(c) = THETA_R0 + sum over k < c of ((STEP_R0 + k CURV) >>> 8)

and thetaL alike. Because the distance to the left neighbour is the pitch at
column c - D, software computes THETA_L0 and STEP_L0 from the right values
shifted by one pitch. Start values outside -2 to 2 are legal and usual for
thetaL (Section 3.1 clamps only the value that selects the window).

A lane's sticky clamp bit in ``CLAMP`` is set when, for a compared pixel
(Section 3.5), thetaR or thetaL lies outside -2 <= theta < 2.

3.3 Interpolation
-----------------

With the tap set K and weights w_k(p) of Table 3.2, the neighbours of a
word in cycle n are

   R = clamp(( sum over k in K of w_k(pR) x[n + D + iR + k] + 64 ) >>> 7)

   L = clamp(( sum over k in K of w_k(pL) x[n - D - iL - k] + 64 ) >>> 7)

where clamp limits to 0 to 4095. The left window is the right window
mirrored, so both neighbours share one table.

.. table:: Table 3.2 Tap sets

   ======  =============  =========================================
   TAPS    K              kernel
   ======  =============  =========================================
   2       0, 1           linear
   3       -1, 0, 1       quadratic (Lagrange through -1, 0, 1)
   4       -1, 0, 1, 2    cubic convolution, a = -0.5
   ======  =============  =========================================

The weights are in units of 1/128. Each weight is 128 times the kernel at
t = p/16, rounded to the nearest integer (halves away from zero), and the
weight of tap 0 is then set so that the weights sum to 128. The resulting
tables follow.

.. table:: Table 3.3 Weights w_k(p), TAPS = 4 (k = -1, 0, 1, 2)

   ===  ====  ====  ====  ====
   p    -1    0     1     2
   ===  ====  ====  ====  ====
   0    0     128   0     0
   1    -4    127   5     0
   2    -6    123   12    -1
   3    -8    118   20    -2
   4    -9    111   29    -3
   5    -9    102   39    -4
   6    -9    93    50    -6
   7    -9    83    61    -7
   8    -8    72    72    -8
   9    -7    61    83    -9
   10   -6    50    93    -9
   11   -4    38    103   -9
   12   -3    29    111   -9
   13   -2    20    118   -8
   14   -1    12    123   -6
   15   0     5     127   -4
   ===  ====  ====  ====  ====

.. table:: Table 3.4 Weights w_k(p), TAPS = 3 (k = -1, 0, 1)

   ===  ====  ====  ====
   p    -1    0     1
   ===  ====  ====  ====
   0    0     128   0
   1    -4    128   4
   2    -7    126   9
   3    -10   124   14
   4    -12   120   20
   5    -14   116   26
   6    -15   110   33
   7    -16   104   40
   8    -16   96    48
   9    -16   88    56
   10   -15   78    65
   11   -14   68    74
   12   -12   56    84
   13   -10   44    94
   14   -7    30    105
   15   -4    16    116
   ===  ====  ====  ====

For TAPS = 2 the weights are w_0 = 128 - 8p and w_1 = 8p.

3.4 Double arbitration and output word
--------------------------------------

The differences are dL = C - L and dR = C - R, 13-bit signed, with
magnitudes mL and mR. Let T be the active threshold of the pixel's class
(Section 3.6). For a compared pixel (Section 3.5):

- the flag is 1 when mL > T and mR > T;
- the difference field is dL when mL <= mR, and dR otherwise, saturated to
  -2048 to 2047.

A pixel that is not compared has flag 0 and difference field 0.

3.5 Compared pixels and segment edges
-------------------------------------

A passed word of column c is compared in lane t when all of the following
hold:

- ``pix_valid`` was high for the word;
- the column is not masked in the active region table (code bit 3 is 0);
- every right tap lies in the segment: c + D + iR + kmax <= 255;
- every left tap lies in the segment: c - D - iL - kmax >= 0;

where kmax is the largest k of the tap set (1, 1 and 2 for TAPS = 2, 3 and
4). The taps' own ``pix_valid`` is not examined.

A pixel whose window leaves its segment is therefore never compared. With
TAPS = 2 the columns c < D + iL + 1 and c > 254 - D - iR are never compared.
At P = 64 and zero offsets that is columns 0 to 64 and 191 to 255, so only
126 of the 256 columns of each tap are compared (124 with TAPS = 4). The neighbouring taps'
pixels are not used, because the tap segments are read out independently.

3.6 Region table and statistics
-------------------------------

The active region table holds one 32-bit word for each column c; bits
4t+3 to 4t belong to lane t. Bit 3 of a code masks the column and bits 2:0
give its class. Two tables, A and B, are held in two macros. One is active
and is read by the datapath. The other is the shadow, written by software.
The active table changes only by an apply (Section 4.2).

For each class k, the block adds up, over one line, the count N_k and the
sum S_k of min(mL, mR) of every compared pixel of that class, in all lanes.
The statistics of line m are processed during line m + 1, unless they are
left out (Section 2.3), in this order for each class:

#. If N_k > 0, the line mean is Q = floor(256 S_k / N_k), a 12.8
   fixed-point value, and the running mean M_k (20 bits, 12.8) becomes
   M_k + ((Q - M_k + h) >>> alpha), with h = 2^(alpha - 1) for alpha > 0 and
   h = 0 for alpha = 0. If N_k = 0, M_k is kept.
#. The threshold for the next line is
   T_k = min(4095, OFFSET_k + ((GAIN_k M_k + 2048) >> 12)), where GAIN_k is
   unsigned 4.4 fixed point.

The thresholds so computed become active at the start of line m + 2. Line
m + 2 is therefore judged with the statistics of line m and earlier. Line
starts that the block does not accept (datapath stopped) do not start a
statistics pass. The statistics of the last line of a run are processed
during the first accepted line of the next run, unless a core reset comes
between. After a core reset M_k is 0. When the datapath starts
(Section 4.1), the active thresholds are computed from the current means
with the newly loaded gains and offsets, so that every line is judged with
thresholds that match its settings. Alpha is at most 8. Every class update
of a pass uses the ALPHA that the core holds when the pass begins, so the
pass begun by a line that took an apply uses the new value, and a pass that
an apply meets while it runs uses the old value for every class. Because
the mean holds eight fraction bits and the update is rounded, it settles within
2^(alpha - 1) / 256 of a steady line mean, half a count at alpha = 8, where
an integer mean would stall up to 2^alpha counts away.

A line start in cycle s on the pins that finds no pass running begins the
pass of the line before it in cycle s + D + 9. The pass takes 190 cycles,
updates M_k in cycle s + D + 39 + 21k and has ended by cycle s + D + 199,
before the thresholds of the next line are needed when line starts are 272
or more cycles apart. A line start that finds a pass running begins none.

4. Configuration and control
============================

Registers are listed in the interface description. Configuration registers
are in the ``aclk`` domain and are written freely, with the exceptions below.
The core copies them into its own registers only at a start (Section 4.1) or
an apply (Section 4.2), so that a line is never processed with a mix of old
and new values.

.. table:: Table 4.1 Settings and when the core takes them

   ====================================  ===================================
   settings                              taken by the core
   ====================================  ===================================
   PITCH (gives D)                       at a start only
   LANE registers, CLASS registers,      at a start or an apply
   ALPHA, TABLE_SEL
   ENABLE                                continuously (Section 4.1)
   ====================================  ===================================

4.1 Start and stop
------------------

The datapath is stopped after either reset. Writing ``CTRL.ENABLE`` = 1
requests a start and sets ``APPLY.PENDING``. Once the core is idle (no
accepted line in flight and no passed word left in the pipeline) and no
statistics pass is running, it copies
D, every LANE, CLASS, ALPHA and TABLE_SEL value, computes the thresholds from
its current means, clears ``APPLY.PENDING`` and sets ``STATUS.RUNNING``.
``STATUS.RUNNING`` reads 1 at most 64 cycles after the latest of the write's
response, the cycle in which the core becomes idle, and cycle s + D + 199 for
the last accepted line start in cycle s. The response cycle w is the ``clk``
cycle in which ``BVALID`` rises. ``STATUS`` shows the new D and
``ACTIVE_TABLE`` from the same cycle as ``STATUS.RUNNING``, and
``APPLY.PENDING`` reads 0 from the next ``aclk`` cycle. A start that a stop or
an AXI reset cancels before then leaves D and ``ACTIVE_TABLE`` unchanged. Line
starts that reach the west pins after ``STATUS.RUNNING`` reads 1 are accepted.

Writing ``CTRL.ENABLE`` = 0 stops the datapath: line starts that arrive more
than 8 cycles after the write's response are not accepted, the line in
flight completes with its fixed latency, and ``STATUS.IDLE`` reads 1 once its
last word has left the east pins. Line starts from the write's response up
to 8 cycles after it may or may not be accepted. A stop before the start has
been taken cancels it and clears ``APPLY.PENDING``. A stop also discards an
apply that is still pending, since the next start loads every setting. A
write of ``CTRL.ENABLE`` = 1 while the datapath is running changes nothing.

D is the integer pitch delay floor(P + 1/2), computed from PITCH
(P in 1/16 pixel) as (PITCH + 8) >> 4. It changes the latency, so the core
loads it only at a start, while disabled and empty. A PITCH write while
``CTRL.ENABLE`` is 1 completes with SLVERR, and an AXI reset never changes the
core's D.

4.2 Apply
---------

A write of 1 to ``APPLY.REQUEST`` while the datapath is running sets
``APPLY.PENDING``. The core then copies all LANE, CLASS, ALPHA and TABLE_SEL
values together at the start of an accepted line, swaps the region tables if
TABLE_SEL has changed, uses the thresholds computed with the new gains and
offsets for that same line, and clears ``APPLY.PENDING``. The copy is made
when the line start reaches the apply point, cycle s + D + 4 for a line that
starts on the pins in cycle s, and ``APPLY.PENDING`` and
``STATUS.ACTIVE_TABLE`` change in that cycle. While
``APPLY.PENDING`` is 1, writes to those registers and to either region table
complete with SLVERR and change nothing.

The thresholds for the new settings come from the statistics pass that runs
during the line before, which computes them for both the current and the
pending settings. An apply is therefore taken at line m + 1 when it became
pending before the statistics pass of line m - 1 began, and at line m + 2
otherwise. Measured from the response of the APPLY write in cycle w, with a
line m that starts on the pins in cycle s_m: the apply is taken at line m + 1
when w <= s_m + D - 28, and not before line m + 2 when w >= s_m + D + 36.
Between these bounds either outcome is legal.

A write of ``APPLY.REQUEST`` while ``APPLY.PENDING`` is 1 completes with OKAY
and changes nothing. While the datapath is stopped, a write of
``APPLY.REQUEST`` completes with OKAY and has no effect, because every start
loads all settings.

4.3 Region table access
-----------------------

Software reaches both tables through the AXI address windows TABLE_A and
TABLE_B, over port 0 of each macro. The datapath reads the active table over
port 1. Table 4.2 gives the outcome of each access.

.. table:: Table 4.2 Region table accesses

   ================================  ==========  ==========================
   access                            response    effect
   ================================  ==========  ==========================
   read of either table              OKAY        returns the stored word
   write of the shadow table         OKAY        bytes with WSTRB set
   write of the active table         SLVERR      none
   write while APPLY.PENDING is 1    SLVERR      none
   any access during a core reset    SLVERR      none, read data 0
   ================================  ==========  ==========================

Each access uses the macro that its address selected when it was accepted.
Because writes are refused while an apply is pending, a write always lands in
a table that stays the shadow until the write completes, and a swap never
happens in the middle of a line. A write that completes with OKAY has been
stored, and one that completes with SLVERR has changed nothing, also when a
core reset meets the access.

4.4 Requests that meet
----------------------

The slave handles one transaction at a time. When a write address and data
and a read address are presented in the same cycle, the write is taken
first. An apply is taken only at a line start, so no register write can meet
it inside the core. An AXI read of the active table and the datapath's read
of the same word meet on different macro ports and both return the stored
word. The write of a statistics result and an AXI read of ``MEAN`` in the same
cycle return the old or the new value; the order is free. ``THRESH`` shows
the active thresholds, which change only at a line start and read the new set
from cycle s + D + 8 for a line that starts on the pins in cycle s.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

``clk`` runs the datapath, the macros and the statistics. ``aclk`` runs the
AXI slave and the configuration registers. ``aclk`` is ``clk`` divided by two
outside the block, with rising edges aligned at the ports, so paths between
the domains are timed as synchronous paths and have no synchronizers.
Section 8 gives the port skew that integration must hold.

5.2 Resets
----------

Both resets are active low. Each is sampled by a two-flop synchronizer in
every domain that it affects, and the synchronizer outputs reset the
registers synchronously, so that assertion and release both happen on clock
edges and no register changes outside a timed edge. ``rst_n`` is synchronized
into ``clk`` and into ``aclk``; ``aresetn`` into ``aclk``. Registers that drive
macro inputs hold chip select and write enable inactive during reset.

.. table:: Table 5.1 Each reset alone

   ========  ==================================  ==================================
   item      core reset ``rst_n``                AXI reset ``aresetn``
   ========  ==================================  ==================================
   clears    datapath, pipeline flags, means,    every AXI register to its default
             thresholds, statistics, STATUS,     (datapath stopped), the AXI slave
             LINE_ERRORS, CLAMP,
             D and the core's copies to
             defaults, ``CTRL.ENABLE``,
             ``APPLY.PENDING``
   keeps     AXI registers other than ENABLE     the core's D, copies, means,
             and PENDING, region table contents  thresholds, LINE_ERRORS, CLAMP
                                                 and the line in flight
   pixels    not accepted                        line in flight completes, no new
                                                 line accepted
   AXI       live; core resources give SLVERR    ``AWREADY``, ``WREADY`` and
                                                 ``ARREADY`` low, no response
   minimum   4 ``aclk`` cycles                   4 ``aclk`` cycles
   ========  ==================================  ==================================

The core resources are the region tables and the registers STATUS,
LINE_ERRORS, CLAMP, MEAN and THRESH. ``CTRL.CORE_RESET`` reads 1 while the
AXI side sees the core in reset. The minimum lengths cover the two-stage
synchronizers of the slower clock and the clearing of every handshake between
the domains. Accesses to core resources are served again from the third
``aclk`` cycle after ``rst_n`` rises. The AXI slave accepts transfers again
from the third ``aclk`` cycle after ``aresetn`` rises. Both resets may be
asserted together or in any order, with any overlap.

5.3 Modes
---------

.. table:: Table 5.2 Modes

   =========  ================  ====================  =========================
   mode       ``scan_mode``     ``scan_en``           clocks
   =========  ================  ====================  =========================
   ``func``   0                 0                     75 MHz and 37.5 MHz
   ``shift``  1                 1                     both 25 MHz, in phase
   =========  ================  ====================  =========================

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind a wrapper) turn off the
clocks of the register file banks, the statistics accumulators and the lanes
while the datapath is disabled. In ``shift`` mode the synchronized resets are
bypassed by the reset ports, and the clock gates are held open by
``scan_en``. The scan chains are inserted
after synthesis: eight chains on ``clk`` and one on ``aclk``, so that no chain
mixes clocks and no lockup latch is needed. ``scan_out`` is 0 in the RTL.

6. Microarchitecture
====================

6.1 Units
---------

.. table:: Table 6.1 Units

   ========================  ================================================
   unit                      contents
   ========================  ================================================
   input stage               port registers, line tracking, right window
   delay ring                write pointer, stage 1 and stage 2 (three macros
                             each), write and capture registers, centre and
                             left windows, pipeline flags
   lanes (8)                 two pitch-phase loops, two interpolators,
                             double arbitration
   region statistics         region table (two macros), class sums, engine
                             (divider, running mean, thresholds)
   output stage              port registers
   configuration             AXI4-Lite slave, register file, core control,
                             reset synchronizers, clock gates
   ========================  ================================================

The delay ring writes each input word into stage 1 at a free-running 8-bit
pointer and reads the centre word back D + 4 cycles later. Stage 2 is written
with the centre word and read back for the left window. Both read delays lie
between about 1 and 130 cycles, well inside the 256 words, so a read never
meets the write to the same address. Ring bank b holds bits 32b + 31 to 32b
of the word; lanes 0 to 2 read bank 0, lanes 2 to 5 bank 1 and lanes 5 to 7
bank 2.

6.2 Latency
-----------

The right neighbour arrives last, so its pipeline sets L0. Table 6.2 counts
every register from pin to pin for TAPS = 4, with thetaR just under 2.

.. table:: Table 6.2 Latency budget

   ==============================================  =========
   step                                            registers
   ==============================================  =========
   last right tap (column c + D + 3) on the pins   3
   input port register                             1
   window select                                   1
   multiply                                        1
   tap sum, rounding and clamp                     1
   difference and magnitude                        1
   compare, arbitration and saturation             1
   output port register                            1
   L0                                              10
   ==============================================  =========

The left neighbour and the centre arrive earlier and are delayed to match.
Smaller TAPS values keep L0 = 10.

6.3 Size
--------

At the first synthesis the cells were counted for each value of ``TAPS`` with
the flow's synthesis settings (Table 6.3), and ``TAPS`` was set to the value
nearest the planned 38,000 cells. None of the three lies near it, because
the synthesis settings that meet the clock at the slow corner (the area
script of ABC, no adder map) give about twice the cells of the stock
mapping. ``TAPS`` = 2 is the nearest and ships, and the planned size is
corrected to 76,000 cells.

.. table:: Table 6.3 Synthesized cells by TAPS

   ====  =======  ===========  ==========  ==================
   TAPS  cells    logic cells  flip-flops  cell area (um2)
   ====  =======  ===========  ==========  ==================
   2     78,970   77,149       9,030       510,830
   3     107,087  104,867      9,814       651,536
   4     115,432  112,739      10,454      704,567
   ====  =======  ===========  ==========  ==================

Logic cells exclude buffers and ties, and the cell area excludes the macros.
The RTL keeps all three interpolators, selected by the parameter.

7. Floorplan and power
======================

7.1 Outline
-----------

``crowberry_acc`` is a rectangle 1.5 times as wide as it is high, long from
west to east. The eight SRAM macros stand in two rows of four, and every
read-data face looks into one central channel (A) that holds the datapath.
Pixels enter on the west edge and flags leave on the east edge, so the
datapath runs along channel A in the direction of the data.

The core is sized for a utilization of 46%, counted as the placer counts it:
the standard-cell area of the synthesized netlist plus the macro area, over
the core area. Each macro measures 479.78 x 397.5 um, so the eight take
1.526 mm2. With 0.40 mm2 of cells the core area is 1.926 / 0.46 = 4.19 mm2,
which at an aspect ratio of 1.5 gives about 2,510 x 1,670 um. The core is
sized this way from each netlist until the RTL is frozen. The RTL was frozen
at commit ``e42fc39``. Its netlist of 78,970
cells was sized by the flow at 46% utilization and a 1.5:1 aspect ratio, and
that outline is now fixed as a die of 2,597.21 x 1,738.225 um (4.515 mm2)
with the core at 10.12, 10.88 to 2,587.04, 1,727.2 um (2,576.92 x 1,716.32
um, 1.501:1). After freeze an RTL change needs a reason from a report, a
review or a failing test.

Release 1.7 is commit ``69ddd66``, built and checked by run ``release15``.
Its RTL, that of commit ``389a7c6``, was changed after freeze for three
faults of an apply taken while a statistics pass runs, which the testbench
now shows. The README gives its figures, and the open items (clock skew,
the clock trunk layers and the reserved tracks) stand with their figures in
the README and in the pending list of the sign-off configuration.

The channels follow from the macro rows, as listed in Table 7.1. The
heights of S and B and the widths of the west margin and the gaps are
fixed. Channel A and the east margin take what the core leaves. The netlist of
run ``trial`` (``TAPS`` = 2) has 78,970 cells and 0.51 mm2 of cells before
scan replacement, so its core is larger than planned.

.. table:: Table 7.1 Main sizes

   ===================  =============  =============  =====================================
   item                 plan (um)      trial (um)     contents
   ===================  =============  =============  =====================================
   core                 2,510 x 1,670  2,577 x 1,716  cells and macros at 46%
   channel S (south)    110            109.9          stage 1 write registers and write
                                                      bus, port 0 of region table B
   south macro row      397.5          397.5          stage 1 banks 0 to 2, region table B
   channel A (middle)   600            644.4          capture registers, lanes, output
                                                      stage
   north macro row      397.5          397.5          stage 2 banks 0 to 2, region table A
   channel B (north)    170            167.0          stage 2 write registers, port 0 of
                                                      region table A, AXI slave
   west margin          230            230.9          input port registers, right window,
                                                      turn of the stage 1 write bus into S
   gap between macros   70             68.5 to 72.2   port 0 and port 1 address drivers
   east margin          150            217.6          statistics engine, register file
   ===================  =============  =============  =====================================

Channel B is higher than S because the stage 2 write data comes from the
centre-word capture in channel A and must reach the north faces through the
gaps or round the west end of the north row. A gap of 70 um leaves the 60 um
between SRAMs that routed clean on this kit, with room for the drivers that
sit within 10 um of the address pins on the west and east faces. Both rows
are moved by less than 3.5 um so that each macro's top edge lies 0.8 um
above a multiple of 6.9 um from the die origin, the phase at which this SRAM
routed without overflow at its faces. A margin beside a macro is either 0 or
at least 14 um, because shorter rows get no well tap.

Soft placement blockages cover the six gaps between neighbouring macros of a
row. Global placement otherwise packs logic there and global routing
overflows at the mouths of the gaps. Repair and legalization may still put
buffers into a gap.

7.2 Macros
----------

Port 1 of the SRAM (``dout1``, ``clk1``, ``addr1[0]``) is the read port on
the north face of the macro as drawn, and port 0 (``din0``, ``dout0``,
``wmask0``, ``clk0``, ``addr0[0]``) is on the south face. The south row is
placed as drawn (R0) and the north row mirrored about the x axis (MX), so
both read faces look into channel A and both write faces look outward.

The macros are found by their master and by instance-name patterns that
accept both ``.`` and ``/`` as hierarchy separator. Their placement is
given in Table 7.2 for the frozen netlist (run ``final``, core 2,576.92 x
1,716.32 um, with its origin at 10.12, 10.88 um). The x positions do not
depend on the core size. The y position of the north row follows the core
height.

.. table:: Table 7.2 Macro placement

   ==========================================  ====  =====  ========  ========  =====  ========
   instance                                    ori.  row    x (um)    y (um)    dx     pins at
                                                                                (um)   reserved
   ==========================================  ====  =====  ========  ========  =====  ========
   ``u_ring/u_stage1_bank0/u_sram``            R0    south  240.58    120.80    0.46   33
   ``u_ring/u_stage1_bank1/u_sram``            R0    south  792.58    120.80    2.30   33
   ``u_ring/u_stage1_bank2/u_sram``            R0    south  1,340.90  120.80    0.92   33
   ``u_control/u_stats/u_table_b/u_sram``      R0    south  1,892.90  120.80    3.22   33
   ``u_ring/u_stage2_bank0/u_sram``            MX    north  240.58    1,162.70  0.46   33
   ``u_ring/u_stage2_bank1/u_sram``            MX    north  792.58    1,162.70  2.30   33
   ``u_ring/u_stage2_bank2/u_sram``            MX    north  1,340.90  1,162.70  0.92   33
   ``u_control/u_stats/u_table_a/u_sram``      MX    north  1,892.90  1,162.70  3.22   33
   ==========================================  ====  =====  ========  ========  =====  ========

Each macro first takes the slot that the west margin and the gaps give, on
the site grid. Within the next 3.68 um it is then moved, in steps of one
site (0.46 um), to the offset dx that puts the fewest of its 108 met4 signal
pins on a reserved track or within 0.40 um of one (Section 7.5.1). All eight
land at x = 1.38 um modulo 3.68 um from the die origin, where 33 pins are on
or beside a reserved track. The other seven offsets give 38 to 55.

7.3 Pins
--------

Every signal pin is on met3 on the west and east edges and on met2 on the
north and south edges, apart from the two clock pins. ``clk`` and ``aclk``
are met3 pins, 0.6 um wide and 1.0 um deep, in the macro lanes where their
trunks start, so that no clock net begins below met3. Each stands on a met4
track 7.36 um from the nearest met4 strap and 1.84 um from the nearest
reserved track, so the wire that leaves it on met4 is free. No block pin is
on met4. Within each group the pins
are spread evenly over the part of the edge that faces their logic, each on
the nearest free routing track, with bit 0 at the south or west end. The
groups are listed in Table 7.3.

.. table:: Table 7.3 Pin placement

   ========================================  =====  =====  ==========================================
   pins, in order                            edge   layer  span
   ========================================  =====  =====  ==========================================
   ``pix_data[0:95]``, ``pix_valid``,        west   met3   bottom of the south row to bottom of the
   ``pix_line_start``                                      north row
   ``flag_data[0:103]``, ``flag_valid``,     east   met3   channel A
   ``flag_line_start``
   ``aresetn``, then the write address,      north  met2   from 300 um west of region table A to
   write data, write response, read                        20 um short of the east end of the core
   address and read data channels
   ``scan_in[0:8]``, ``scan_en``,            south  met2   middle third of the edge
   ``scan_mode``, ``rst_n``,
   ``scan_out[0:8]``
   ``clk``                                   south  met3   x = 1,305.02 um, in the lane between the
                                                           second and third south macros
   ``aclk``                                  north  met3   x = 1,849.66 um, in the lane west of
                                                           region table A
   ``VDD``, ``VSS``                          west,  met5   the last 3.2 um of each met5 strap
                                             east
   ========================================  =====  =====  ==========================================

7.4 Power grid
--------------

The grid has met1 rails along the rows, vertical met4 straps and horizontal
met5 straps, as given in Table 7.4. The met5 straps run across the macros
and land by via4 on the met4 rings of each macro (``vccd1`` on ``VDD``,
``vssd1`` on ``VSS``). The met4 straps stop 2 um short of a macro. The block
is fed only at the west and east ends of the met5 straps, where its supply
pins are.

.. table:: Table 7.4 Power grid

   =======  ==========  =========  =============================================
   layer    direction   width      position
   =======  ==========  =========  =============================================
   met1     horizontal  0.48 um    on every row boundary
   met4     vertical    1.60 um    centres at 2.30 + 3.68k um from the die
                                   origin, 29.44 um between straps of one net,
                                   VDD 14.72 um east of VSS
   met5     horizontal  1.60 um    27.20 um between straps of one net, first
                                   13.60 um above the core, to the die edge
   =======  ==========  =========  =============================================

The static drop may be 3% per rail at most, 54 mV at 1.8 V, and the whole
of it is given to this level. Each macro is taken at 5 mW.

The met5 straps carry the whole current from the edges. With the current
drawn evenly along a strap that is fed at both ends, the largest drop on
met5 is at the middle of the die and is

   V5 = I Rs L / (8 N w)

with Rs = 0.0285 ohm per square, L = 2.7 mm, N = 65 straps per net and
w = 1.6 um. For P = 160 mW (I = 89 mA) this gives 8.2 mV (0.46%). The met4
straps carry current only between met5 straps 27.2 um apart, and the met1
rails only between met4 straps 29.44 um apart, and each adds a few
microvolts along its length. The vias between the layers are left out of
this estimate.

The grid analysis of the flow (``analyze_power_grid`` with the kit's
resistances, fed only at the strap ends) includes the vias and the real
spread of the cells. On the first legalized placement of the netlist it gave
a worst drop of 18.8 mV (1.04%) on VDD and 18.5 mV (1.03%) on VSS at
143 mW, of which 23 mW in the macros at their Liberty power and the rest at
the default activity. With 5 mW for each macro this becomes about 1.2%. The
drop grows in proportion to the power, so the budget of 3% is reached at
about 400 mW. Each strap end carries about 0.7 mA against the 16 mA that the
kit allows in a 1.6 um met5 strap.

The straps are therefore not sized by the drop. The met5 pitch is the kit's
usual one and puts about 14 straps of each net across every macro. The met4
width and pitch follow from the reserved tracks. A strap must fit between two
reserved tracks (at most 2.7 um), and any strap wider than about 0.9 um takes
all three free tracks between them, so 1.6 um costs no more routing than a
narrow strap. A pitch of 8 x 3.68 um takes a quarter of the free met4 tracks
in the core.

7.5 Manufacturability rules
---------------------------

The three rules below are applied by the flow on top of the kit. Each finds
its objects by query, so they hold for any netlist.

7.5.1 Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fourth met4 track carries the chip's north-south routes and no wire of
the block. The met4 tracks are at x = 0.46 + 0.92n um from the die origin,
and the tracks with n divisible by 4 (a pitch of 3.68 um) are reserved. A
met4 routing obstruction 0.30 um wide covers each reserved track over the
full height of the die, except over a macro outline, where the macro's own
met4 lies. Where a met4 pin of the macro lies on the reserved track or
within 0.40 um of it, the gap is extended by 3.0 um beyond that face. Such a
pin is reached by a met4 stub that leaves the macro before it drops to met3,
and in run ``trial2`` these stubs ended up to 2.25 um beyond the face and
closer than the met4 spacing to the obstruction (245 markers of the detailed
router, all at macro faces).

The router uses such an opening for other wires too, such as the met4 jog of
a pin that lies beside the track, not on it. The last route of the flow,
which checks the whole layout with no net held, therefore closes each
opening whose pins all lie beside the track, on one side of it, with a
temporary met4 obstruction along the far edge of the track, as wide as the
gap between the nearest pin and the track less 5 nm, so that the pin's stub
keeps the met4 spacing from it. A jog cannot cross the track past it. The
nets with met4 on the track there are routed again in the same route, and
the obstructions are removed after it; the flow stops if a routed shape lies
on one. An opening with a pin on the track, or with pins on both sides,
stays open. ``make selftest`` runs the closing on a case layout with a met4
jog across such an opening, which it takes, and the same case with the jog
drawn again after the closing, on which the flow stops.

For the fixed outline there are 706 reserved tracks, covered by 1,746
obstructions. The macros interrupt 1,040 track spans with 414,168 um of
reserved track, of which 768 um are face extensions at 216 spans (run
``final``). The list of interruptions (x, y span, macro and the pins at the
track) is written with every floorplan to ``reserved_tracks.rpt`` in the
flow's report folder for the integration
notes. The met4 straps of Section 7.4 lie between reserved tracks, and no
block pin is on met4.

7.5.2 Clock layers
~~~~~~~~~~~~~~~~~~

Every clock trunk net, from the root down to the last buffer above the leaf
registers, is routed on met3 and met4, apart from pin access. A trunk net
is a clock net with at least one load other than a register or macro clock
pin, so a net into a clock gate is trunk. Leaf nets, whose loads are only
register or macro clock pins, may use met1 and met2.

Pin access is a wire or via of a trunk net below met3 that lies within
2.0 um of a pin of the same net, that is inside the bounding box of the pin
grown by 2.0 um on every side. Every other shape of a trunk net must be on
met3 or met4. The compliance report counts the shapes beyond this reach.

The range is set with ``set_routing_layers -clock met3-met4``. The global
router applies that range only to clock nets that drive no register clock
pin, and it treats a clock gate's CLK pin as one, so most trunk nets were
routed on all layers (run ``trial2r``: 3,328 met1 and met2 shapes beyond pin
access on 477 of 535 trunk nets). After global routing the flow therefore
rewrites the guides of every trunk net. Each met1 or met2 gcell of its
route that holds no pin of the net moves to met3 and met4, and each gcell
that holds a pin gets guides from its pin layer up to met4, so the detailed
router, which keeps to the guides, climbs to met3 at the pin. The flow then
stops if a trunk net still has a met1 or met2 guide without a pin, or if
any clock guide lies above met4.

The detailed router does not keep to these guides inside the gcells that
hold a pin, where it runs met1 and met2 stubs of 2 to 10 um, and it rips up
and reroutes every regular net. The trunk nets are therefore routed before
any other net, alone, in groups whose pins lie at least 2.3 um apart, with
met1 and met2 blocked outside a window of 1.0 um around each pin of the
group. Each finished net is held as a special net, with its regular wire
detached and attached again after the router, while the next group and
then the rest of the block are routed, and it must come back shape for
shape. A trunk net left with a router marker against another net is routed
again alone with every other net held. The ECO changes clock nets and
routes them with the rest, and the post-route repairs of Section 8 route
new nets, so the trunk nets that they leave beyond pin access are routed
again in the same way after both. In that restore every
other net is routed and held, and a trunk net with a marker against a held
data net gets a second try after that data net's wires are taken, and a
third in windows of 1.7 um. Trunk nets still beyond pin access after three
tries, and the data nets taken, are routed with the rest while the trunk
stays held. A session sees the nets
that it holds only as special shapes, so the whole layout is then routed
once more with no net held, which checks and repairs the spacing between
nets of different sessions. The count of the release run is given in the
README.

Signal nets are routed on met1 to met4, and met5 carries only the power
grid. While met5 was open to signals, global routing put single segments of
clock nets on met5 in spite of the clock range (a root net and a leaf net
under the south row in trial runs). met5 offers about 3% of the routing
capacity of the block, so the limit costs little.

7.5.3 Placement padding
~~~~~~~~~~~~~~~~~~~~~~~

Every flip-flop and every cell with five or more signal pins keeps one free
site on each side. The masters are chosen from the libraries (a Liberty
timing arc of the kind register clock to output, or five signal pins in the
LEF), which gives 205 masters of sky130hd. ``sky130_fd_sc_hd__conb_1`` gets
the same padding, because it breaks npc.2 beside some cells. The padding is
set again before every step that legalizes (detailed placement, repair after
placement, clock tree synthesis and global routing with its repair), because
it lives only in the session. The global placer does not read padding by
master, so it pads every cell by one site.

7.6 Rows and taps
-----------------

Rows stop 4.0 um short of a macro side and three rows (8.16 um) short of a
macro face. Well taps are placed every 14 um in a checkerboard, so every
cell lies within 15 um of a tap along both of its wells, also in the single
row that borders a macro face. With the margins of Table 7.1 no row beside a
macro is shorter than 14 um.

7.7 Floorplan check
-------------------

The floorplan check (``scripts/check_floorplan.py``) reads a placed database
or DEF and holds it to the targets of Table 7.5, together with the macro
orientations, rows, faces and soft blockages of Sections 7.1 and 7.2, the
pin sides, layers and order of Section 7.3, the supply pins, the reserved
tracks and straps of Section 7.5.1, the padding of Section 7.5.3, the
routing layers of Section 7.5.2 and, once the chains are stitched, the nine
scan chains (0 to 7 on ``clk``, 8 on ``aclk``). It prints every item with its
measured value and fails on any miss and on any input that it cannot read.

.. table:: Table 7.5 Floorplan targets

   ======================================  ====================
   item                                    target
   ======================================  ====================
   core aspect ratio (width over height)   1.47 to 1.53
   utilization of cells and macros         40 to 56%
   channel S                               100 to 120 um
   channel B                               160 to 180 um
   channel A                               500 um or more
   west margin                             225 to 240 um
   gap between macros of a row             60 to 80 um
   east margin                             0, or 14 um or more
   met4 strap width                        2.7 um or less
   ======================================  ====================

8. Clocking and timing budgets
==============================

8.1 Clock trees
---------------

Both clock trees are laid out whole by the flow's clock-tree step, from the
port to every register and macro clock pin, and the tree builder is not
run. Every sink of a clock passes the same sequence of cells, listed in
Table 8.1 from the port down.

.. table:: Table 8.1 Clock tree levels

   ==========  =====================  ==============================================
   level       cell                   placement and load
   ==========  =====================  ==============================================
   trunk       ``clkbuf_16``          from the met3 port along the macro lane to the
                                      root, at most 900 um apart; two stages on
                                      ``clk``, three on ``aclk``
   top         ``clkbuf_16``          a binary tree of six levels (a root and 32
                                      bottom drivers); each branch point halfway
                                      between its two children, each bottom driver
                                      at the centroid of its regions
   region      ``sdlclkp_4`` clone    at the centroid of its leaves, about 0.035 pF
               or ``clkbuf_4``        on ``clk``; one leaf each on ``aclk``
   leaf        ``clkbuf_4``,          at the centroid of its registers, 0.040 pF on
               ``clkbuf_8`` or        ``clk`` and 0.016 pF on ``aclk``; the cell by
               ``clkbuf_16``          the leaf's own load
   ==========  =====================  ==============================================

A load is counted as its pins plus 0.18 fF/um of wire over a Steiner
estimate of 0.7 * sqrt(n * A) for n pins over an area A, at least the half
perimeter. The sinks behind one driver net (the port's net or a clock
gate's output) are cut into leaves of equal load by recursive bisection:
each cut runs across the longer side of the set, at the share of the
parts on either side, and every sink weighs its pin plus 0.7 times the
mean spacing of the sinks within 150 um around it, so that a leaf in a
sparse area holds fewer registers. A part over 1.2 times the target is
halved again, and a part of one or two registers joins the nearest part
of its set within 100 um. The sixteen SRAM clock pins weigh 6.9 fF each and
take their place among the free registers, so each sits on a leaf at the
same depth as the registers.

Each leaf driver is sized by its own estimated load: a ``clkbuf_4`` up to
0.030 pF, a ``clkbuf_8`` up to 0.045 pF and a ``clkbuf_16`` above. The
bisection bounds a leaf's load only from above, and the cap and the merges
leave leaves of up to 0.067 pF; behind a ``clkbuf_4`` such a leaf reached
244 ps at tt, against the 150 ps of the clock slew limit. A ``clkbuf_4``
at 0.030 pF gives at most about 140 ps at tt, and a ``clkbuf_8`` at twice
a ``clkbuf_4``'s load has about its delay, so the sizing also narrows the
spread of the leaf level.

The leaves of a clock gate are cut into regions of equal load in the same
way, each behind a clone of the gate that latches the same enable and test
enable, so the gated clock is unchanged. Free registers get a ``clkbuf_4``
in place of the gate. At the slow corner a ``clkbuf_4`` is 0.06 ns faster
than ``sdlclkp_4`` over the region loads, so every stand-in carries eight
unloaded ``clkbuf_1`` inputs (0.017 pF), which slow it by that amount.
Region drivers below the upper quartile of their level's load get unloaded
``clkbuf_1`` inputs up to it (at most eight). Leaf nets get no dummy load,
so that they stay nets of register pins only (Section 7.5.2).

The top cuts the region drivers of each clock into 32 parts of equal load,
each with a bottom driver at its centroid, and joins pairs of parts
upwards, each branch point halfway between its children, so the two
branches below it have the same length. Branches of one level still differ
in length from pair to pair, so every driver of a level is topped up to
the level's heaviest estimated load with unloaded ``clkinv_8`` inputs
(0.020 pF each, at most twelve). ``aclk`` has lighter regions and leaves
than ``clk`` (its gates drive eight registers each, on one leaf), and with
equal cell counts it arrived 0.78 ns early on the placement estimate, so
its trunk carries one more stage.

The expected delays at the slow corner follow from the loads that the
construction leaves, with a sensitivity of 1.3 ns/pF for ``clkbuf_16`` and
3.5 to 3.7 ns/pF for ``clkbuf_4`` and ``sdlclkp_4`` (2.0 ns/pF for
``clkbuf_8``), and are given in
Table 8.2. The placement estimate charges clock wire at the met3 value of
the platform and comes within 0.1 ns of the extracted insertion of the
routed tree, while global-route parasitics give about 40% less, so the
figures are on the placement estimate.

.. table:: Table 8.2 Expected delay and spread by level, ss, placement estimate

   ==========  ==================  ===============  ======================
   level       load left (pF)      delay (ns)       added spread (ns)
   ==========  ==================  ===============  ======================
   trunk       0.10 to 0.17        0.35 to 0.45     0
   top         0.13 to 0.22        0.45 to 0.60     0.03 to 0.07 a level
   region      0.029 to 0.042      0.45 to 0.55     0.05 to 0.10
   leaf        0.002 to 0.067      0.30 to 0.42     up to 0.12
   ==========  ==================  ===============  ======================

This gives an insertion delay of about 4.8 ns on ``clk`` and 4.9 ns on
``aclk`` on the placement estimate (about 2.8 ns on global-route
parasitics), and a skew of about 0.25 ns as a root-sum-square of the level
spreads, up to 0.5 ns in the worst case. The leaf level, whose loads the
construction bounds only from above, sets most of it. Against the
250 ps target the routed tree therefore still needs the level trim below.

The trim is made on the routed tree, in each round of the ECO stage, on the
parasitics extracted at the slow corner with the kit's maximum rules. Going
from the root down, each top, region and leaf driver gets the slowest
clock buffer of no greater width that keeps the latest register below it at
least 30 ps before the tree's latest arrival, with the output slew at most
0.19 ns where it drives register clock pins and 0.40 ns elsewhere. The
cells from fast to slow are ``clkbuf_16``, ``_8``, ``_4``, ``_2``, ``_1``
and the clock delay buffers ``clkdlybuf4s15`` to ``clkdlybuf4s50``; the
delay buffers, 3.68 um wide, fit only where a ``clkbuf_8`` or ``clkbuf_16``
stood, that is on the top. The trim adds no cell and no cell grows, so
every resized driver keeps its origin; the trunk stages and clock gates are
not trimmed. In the first ECO round, each register that is still more
than 0.42 ns (derated) before the tree's mean arrival moves to the nearest
leaf net within 60 um that has the same clock gate above it (or none), a
clock buffer as driver, a sink slew of at most 0.18 ns, fewer than 16
loads, and registers between that bound plus 0.1 ns and the latest arrival
less 30 ps. A driver left without loads is removed.

Every clock net drives either clock pins only (a leaf net) or buffers,
gates and dummy loads only (a trunk net). Before timing repair the cts
stage gives any clock pins that it finds on a trunk net a leaf buffer of
their own. The port budgets are computed from the mean clock arrival at the
port registers once the tree is built, and repair follows.

The repairs run on the ``func`` constraints, which take the reset ports out
of hold timing, since they are asynchronous there. ``shift`` mode times
them as inputs from the mean clock arrival, with a minimum delay of zero,
so the synchronizers' first stages have a hold requirement in that mode.
In each round of the ECO stage the reset ports are timed on those
constraints, a ``dlygate4sd3_1`` goes before every endpoint within the
hold margin (0.05 ns), and the ``func`` constraints are then set back.

8.2 Budgets
-----------

All budgets are at ss, 1.60 V, 100 C with 0.4 ns of setup uncertainty and a
5% derate on cells and nets (10% on the macros, which have only a typical
view). Table 8.3 gives what is left for the block's own logic.

.. table:: Table 8.3 Timing budgets

   ====================  ==============================  =========================
   path                  outside the block               left in the block
   ====================  ==============================  =========================
   west input            6.0 ns input delay              6.9 ns to the port register
   east output           5.3 ns output delay             7.6 ns from the port register
   AXI input, output     12.0 ns on a 26.67 ns clock     14.2 ns each way
   macro read            data 0.34 to 0.48 ns after the  about 5.5 ns to the capture
                         falling edge (typical, plus     register
                         10%)
   phase loop            none                            one cycle, 13.33 ns
   clk to aclk           0.15 ns port skew               0.55 ns setup and 0.20 ns
                                                         hold uncertainty
   ====================  ==============================  =========================

The macro address and mask pins carry a 0.04 ns slew limit in the SRAM's
Liberty that no cell meets (buf_12 gives about 42 ps at the bare pin at ss).
OpenSTA takes no slew limit on a pin from the constraints, so the flow's
run-time copy of the Liberty carries 0.1 ns on those pins in its place, and a
driver stands within 10 um of each of them. The slew at such a driver's
input carries into the pin, so a driver fed slower than 0.20 ns at ss gets a
second driver of the same cell beside it. Sign-off and the constraints hold
them to the design limit of 1.5 ns, and the slew at each of the 24 pins
against 0.1 ns is reported as a project figure.

The SRAM's Liberty gives the load limit of the data outputs, 27.56 fF, on
the ``dout0`` and ``dout1`` buses, and OpenSTA does not carry a bus limit to
its pins, so the timer-driven repairs do not see it. On the ECO's routed
result the flow therefore extracts the layout at maximum RC and gives each SRAM
output loaded above 90% of that limit a ``buf_4`` beside the pin. On the
same extraction, each address or mask pin above 0.095 ns at ss gets a
``buf_12`` between its driver and the pin. The rows along the mask pins of
table A are full, so such a buffer can land 40 to 50 um from its pin, where
a ``buf_4`` would leave the pin slower than before.

Both sign-off modes hold ``scan_en`` constant, but its nets are still held
to the design slew limit of 1.5 ns. The same stage times ``scan_en`` free,
splits the loads of each net above 1.35 ns into groups of at most 12
nearby pins, each behind a ``buf_8`` at the group's centre, with the
antenna diodes going with the pins beside them, and fails if a net is
still above 1.5 ns. A net that breaks the antenna rule after the stage's
route gets a diode beside each pin in violation and is routed again. These
repairs come before the trunk restore of Section 7.5.2, which routes again
every trunk net that their routes move beyond pin access.

9. Verification
===============

The bit-exact model in ``model/`` is written from this document and makes the
stimulus and expected results in ``tests/cases/``. The testbench in ``tb/`` is
written from this document and reads them. The verification plan lists the
runs and the design review finding that each covers.
