.. ----------------------------------------------------------------------
.. floorplan.rst
.. Floorplan, power grid and layout rules
.. ----------------------------------------------------------------------

======================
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
sized this way from each netlist until the RTL is frozen. The outline of
that netlist is then fixed as a die and core area.

The channels follow from the macro rows, as listed in Table 7.1. The
heights of S and B and the widths of the west margin and the gaps are
fixed. Channel A and the east margin take what the core leaves. The current
netlist has 113,500 cells and 0.78 mm2 of cells after scan replacement,
nearly twice the planned area, so its core is larger than planned.

.. table:: Table 7.1 Main sizes

   ===================  =============  =============  =====================================
   item                 plan (um)      current (um)   contents
   ===================  =============  =============  =====================================
   core                 2,510 x 1,670  2,692 x 1,792  cells and macros at 46%
   channel S (south)    110            109.9          stage 1 write registers and write
                                                      bus, port 0 of region table B
   south macro row      397.5          397.5          stage 1 banks 0 to 2, region table B
   channel A (middle)   600            720.3          capture registers, lanes, output
                                                      stage
   north macro row      397.5          397.5          stage 2 banks 0 to 2, region table A
   channel B (north)    170            167.3          stage 2 write registers, port 0 of
                                                      region table A, AXI slave
   west margin          230            230.9          input port registers, right window,
                                                      turn of the stage 1 write bus into S
   gap between macros   70             68.5 to 72.2   port 0 and port 1 address drivers
   east margin          150            332.6          statistics engine, register file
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
given in Table 7.2 for the current netlist (core 2,691.92 x 1,792.48 um,
with its origin at 10.12, 10.88 um). The x positions do not depend on the
core size. The y position of the north row follows the core height.

.. table:: Table 7.2 Macro placement

   ==========================================  ====  =====  ========  ========  =====  ========
   instance                                    ori.  row    x (um)    y (um)    dx     pins on
                                                                                (um)   reserved
   ==========================================  ====  =====  ========  ========  =====  ========
   ``u_ring/u_stage1_bank0/u_sram``            R0    south  241.04    120.80    0.92   12
   ``u_ring/u_stage1_bank1/u_sram``            R0    south  793.04    120.80    2.76   12
   ``u_ring/u_stage1_bank2/u_sram``            R0    south  1,341.36  120.80    1.38   12
   ``u_control/u_stats/u_table_b/u_sram``      R0    south  1,889.68  120.80    0.00   12
   ``u_ring/u_stage2_bank0/u_sram``            MX    north  241.04    1,238.60  0.92   12
   ``u_ring/u_stage2_bank1/u_sram``            MX    north  793.04    1,238.60  2.76   12
   ``u_ring/u_stage2_bank2/u_sram``            MX    north  1,341.36  1,238.60  1.38   12
   ``u_control/u_stats/u_table_a/u_sram``      MX    north  1,889.68  1,238.60  0.00   12
   ==========================================  ====  =====  ========  ========  =====  ========

Each macro first takes the slot that the west margin and the gaps give, on
the site grid. Within the next 3.68 um it is then moved, in steps of one
site (0.46 um), to the offset dx that puts the fewest of its 108 met4 signal
pins on a reserved track (Section 7.5.1). All eight land at x = 1.84 um
modulo 3.68 um from the die origin, where 12 pins are on reserved tracks.
The other seven offsets give 17 to 27. The 12 pins are ``dout1[2]``,
``dout1[6]``, ``dout1[19]``, ``dout1[22]`` and ``dout1[25]`` on the read
face, and ``din0[18]``, ``din0[23]``, ``dout0[12]``, ``dout0[22]``,
``dout0[24]``, ``dout0[25]`` and ``addr1[6]`` on the write face.

7.3 Pins
--------

Every signal pin is on met3 on the west and east edges and on met2 on the
north and south edges. No block pin is on met4. Within each group the pins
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
   ``aclk``, ``aresetn``, then the write     north  met2   from 300 um west of region table A to
   address, write data, write response,                    20 um short of the east end of the core
   read address and read data channels
   ``scan_in[0:8]``, ``scan_en``,            south  met2   middle third of the edge, ``clk`` next
   ``scan_mode``, ``clk``, ``rst_n``,                      to the centre
   ``scan_out[0:8]``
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
met4 lies. Where a met4 pin of the macro overlaps the obstruction, the gap is
extended by 1.0 um beyond that face, because such a pin can only be reached
with met4 on the track.

For the current outline there are 737 reserved tracks, covered by 1,777
obstructions. The macros interrupt 413,496 um of reserved track, of which
96 um are face extensions. The list of interruptions (x, y span, macro and
the pins on the track) is written with every floorplan to
``reserved_tracks.rpt`` in the flow's report folder for the integration
notes. The met4 straps of Section 7.4 lie between reserved tracks, and no
block pin is on met4.

7.5.2 Clock layers
~~~~~~~~~~~~~~~~~~

Every clock net, from the root down to the leaf nets at the register and
macro clock pins, is routed on met3 and met4, apart from pin access. This is
stricter than the rule, which covers the trunk down to the last buffer above
the leaf registers and counts a net into a clock gate as trunk. The range is
set with ``set_routing_layers -clock met3-met4``, is held in the database and
steers global routing, whose guides the detailed router follows. After
global routing the flow stops if any guide of a clock net lies above met4.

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

Rows stop 4.0 um short of a macro side and one row (2.72 um) short of a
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
