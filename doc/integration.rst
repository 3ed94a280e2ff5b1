.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for crowberry_acc
.. ----------------------------------------------------------------------

===============================
Crowberry-ACC integration notes
===============================

1. Block
========

``crowberry_acc`` is a flat hard block with eight SRAM macros, four of which
stand in the chip, one for each eight-tap group of the 8,192-pixel line
sensor. Its pixel input faces the sensor interface block on the west, its
flag output faces the defect-record block on the east, and its AXI4-Lite
slave and ``aclk`` enter from the north. ``clk``, ``rst_n`` and the scan
ports enter from the south.

The outline was fixed at RTL freeze. The die measures 2,597.21 x
1,738.225 um (4.515 mm2), with the core at 10.12, 10.88 to 2,587.04,
1,727.2 um. The figures below come from run ``final`` of that outline.

2. Pin order
============

Block pins on the west and east edges are on met3, and those on the north
and south edges on met2. No block pin is on met4, because every fourth met4
track is reserved for the chip. Table 2.1 gives the order of the pins along
each edge, with y measured from the die's south edge and x from its west
edge. Within a bus, bit 0 is at the first coordinate and the bits follow in
order.

.. table:: Table 2.1 Pin order

   =====  ====================  ============  =================  ==============
   edge   pins                  count         from (um)          to (um)
   =====  ====================  ============  =================  ==============
   west   ``pix_data[95:0]``    96            y = 126.1          y = 1,135.9
   west   ``pix_valid``         1             y = 1,146.8
   west   ``pix_line_start``    1             y = 1,157.7
   east   ``flag_data[103:0]``  104           y = 521.2          y = 1,147.5
   east   ``flag_valid``        1             y = 1,153.6
   east   ``flag_line_start``   1             y = 1,159.7
   north  ``aclk``,             2             x = 1,597.3        x = 1,606.1
          ``aresetn``
   north  ``s_axi_*``           108           x = 1,614.8        x = 2,562.4
   south  ``scan_in[8:0]``      9             x = 888.5          x = 1,200.8
   south  ``scan_en``,          4             x = 1,239.9        x = 1,357.2
          ``scan_mode``,
          ``clk``, ``rst_n``
   south  ``scan_out[8:0]``     9             x = 1,396.3        x = 1,708.7
   =====  ====================  ============  =================  ==============

The sensor interface block drives tap t on ``pix_data[12t+11:12t]``, so its
east pins should follow the same south-to-north order. The defect-record
block receives lane t on ``flag_data[13t+12:13t]`` in the same order. The
north pins follow the AXI channel order (write address, write data, write
response, read address, read data).

3. Clocks and resets
====================

``aclk`` must be ``clk`` divided by two, with rising edges aligned at the
block's ports. The paths between the two domains are timed as synchronous
paths, and the constraints add 0.15 ns of port skew to the uncertainty
between them in both directions. The chip must hold the skew between the
``clk`` and ``aclk`` ports within 0.15 ns at every corner. In ``shift`` mode
both clocks run at 25 MHz in phase.

Both resets are asynchronous and active low. Each must stay low for at
least four ``aclk`` cycles with both clocks running. They may be asserted in
any order and with any overlap. The block drives no reset outward.

4. Port timing
==============

Table 4.1 gives the budgets that the block is signed off against. They are
counted from the mean clock arrival at the port registers.

.. table:: Table 4.1 Port budgets

   ================  =====  ==============================  ==================
   ports             clock  outside the block               driver and load
   ================  =====  ==============================  ==================
   ``pix_*``         clk    6.0 ns input delay              buf_4, 10 fF
   ``flag_*``        clk    5.3 ns output delay             buf_4, 10 fF
   ``s_axi_*``       aclk   12.0 ns input and output delay  buf_4, 10 fF
   ================  =====  ==============================  ==================

5. Reserved met4 tracks
=======================

Every fourth met4 track, at x = 0.46 + 3.68k um from the die origin, is
reserved for the chip's north-south routes. The block carries no wire, via
or pin on those tracks, except where a macro interrupts them. Each macro
interrupts the reserved tracks that cross it over its own outline. Where one
of its met4 pins lies on the track or within 0.40 um of it, the span goes on
3.0 um beyond that face, so the chip's wire must stop there too. The macros
interrupt 1,040 track spans with 414,168 um of reserved track in all, 216 of
them extended at a face. The flow writes every interrupted span (x, y from,
y to, macro and the pins at the track) to ``reserved_tracks.rpt`` in its
report folder at each floorplan, and ``runs/reserved_tracks_final.rpt`` holds
the copy of run ``final``.

6. Power
========

The block's supply pins are met5 straps, ``VDD`` and ``VSS``, ending on the
west and east edges, where the chip feeds them. The block's static IR-drop
budget is the whole 3% per rail, so the chip grid must bring the supply to
those pin ends with no drop of its own counted against the block.
