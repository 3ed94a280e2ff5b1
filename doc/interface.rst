.. ----------------------------------------------------------------------
.. interface.rst
.. Ports and registers of crowberry_acc
.. ----------------------------------------------------------------------

==========================
Crowberry-ACC interface
==========================

1. Ports
========

Every pixel, flag and AXI port is registered next to its pin. The ports are
listed in Table 1.1.

.. table:: Table 1.1 Ports

   ======================  =====  =====  ======  ==========================================
   port                    dir    bits   clock   function
   ======================  =====  =====  ======  ==========================================
   ``clk``                 in     1      \-      core clock, 75 MHz
   ``rst_n``               in     1      \-      core reset, active low
   ``pix_valid``           in     1      clk     pixel word present
   ``pix_line_start``      in     1      clk     column 0 of a line
   ``pix_data``            in     96     clk     tap t in bits 12t+11:12t
   ``flag_valid``          out    1      clk     result word present
   ``flag_line_start``     out    1      clk     result of column 0
   ``flag_data``           out    104    clk     lane t in bits 13t+12:13t
   ``aclk``                in     1      \-      AXI clock, 37.5 MHz
   ``aresetn``             in     1      \-      AXI reset, active low
   ``s_axi_awvalid``       in     1      aclk    write address valid
   ``s_axi_awready``       out    1      aclk    write address ready
   ``s_axi_awaddr``        in     13     aclk    write byte address
   ``s_axi_wvalid``        in     1      aclk    write data valid
   ``s_axi_wready``        out    1      aclk    write data ready
   ``s_axi_wdata``         in     32     aclk    write data
   ``s_axi_wstrb``         in     4      aclk    write byte strobes
   ``s_axi_bvalid``        out    1      aclk    write response valid
   ``s_axi_bready``        in     1      aclk    write response ready
   ``s_axi_bresp``         out    2      aclk    OKAY (00) or SLVERR (10)
   ``s_axi_arvalid``       in     1      aclk    read address valid
   ``s_axi_arready``       out    1      aclk    read address ready
   ``s_axi_araddr``        in     13     aclk    read byte address
   ``s_axi_rvalid``        out    1      aclk    read data valid
   ``s_axi_rready``        in     1      aclk    read data ready
   ``s_axi_rdata``         out    32     aclk    read data
   ``s_axi_rresp``         out    2      aclk    OKAY (00) or SLVERR (10)
   ``scan_en``             in     1      \-      scan shift enable
   ``scan_mode``           in     1      \-      test mode, reset bypass
   ``scan_in``             in     9      \-      chain inputs (0 to 7 clk, 8 aclk)
   ``scan_out``            out    9      \-      chain outputs, 0 in the RTL
   ======================  =====  =====  ======  ==========================================

The pixel ports are on the west edge, the flag ports on the east edge, the
AXI ports with ``aclk`` and ``aresetn`` on the north edge, and ``clk``,
``rst_n`` and the scan ports on the south edge.

2. AXI4-Lite slave
==================

The slave follows AXI4-Lite with 32-bit data and no protection signals.
Addresses are byte addresses, and bits 1:0 are ignored. One transaction is
handled at a time; a write is taken first when a write and a read are
presented together. ``s_axi_awready`` and ``s_axi_wready`` are raised
together, once both address and data are valid. A response waits for its
ready. Responses are OKAY (00) or SLVERR (10). A read that gets SLVERR
returns zero data. An address outside Table 3.1 gets SLVERR.

3. Register map
===============

The registers are listed in Table 3.1. Access RW is read and write, RO read
only (a write gets SLVERR), W1C write one to clear. Shadowed registers are
copied by the core at a start or an apply. "Core" marks a core resource,
which gets SLVERR during a core reset.

.. table:: Table 3.1 Register map

   ===============  ============  ======  ========  =====  =============================
   address          name          access  shadowed  core   function
   ===============  ============  ======  ========  =====  =============================
   0x0000           ID            RO      no        no     0xACC0_0100 + TAPS
   0x0004           CTRL          RW      no        no     enable, core reset status
   0x0008           APPLY         RW      no        no     apply request and pending
   0x000C           STATUS        RO      no        yes    running, idle, table, D
   0x0010           PITCH         RW      no        no     pitch P in 1/16 pixel
   0x0014           ALPHA         RW      yes       no     running-mean shift
   0x0018           TABLE_SEL     RW      yes       no     region table to make active
   0x001C           LINE_ERRORS   RO      no        yes    malformed-line events
   0x0020           CLAMP         W1C     no        yes    sticky clamp bit per lane
   0x0040 + 4k      CLASS[k]      RW      yes       no     offset and gain of class k
   0x0060 + 4k      MEAN[k]       RO      no        yes    running mean of class k
   0x0080 + 4k      THRESH[k]     RO      no        yes    active threshold of class k
   0x0100 + 32t     LANE[t]       RW      yes       no     five phase-loop registers
   0x1000 - 0x13FC  TABLE_A       RW      no        yes    region table A, word = column
   0x1400 - 0x17FC  TABLE_B       RW      no        yes    region table B, word = column
   ===============  ============  ======  ========  =====  =============================

k runs from 0 to 7 and t from 0 to 7. Unlisted bits read 0 and ignore
writes. The fields are given in Table 3.2. Signed fields are two's
complement and read back sign-extended to 32 bits.

.. table:: Table 3.2 Register fields

   ==============  =======  ===========  =========================================
   register        bits     default      field
   ==============  =======  ===========  =========================================
   CTRL            0        0            ENABLE: start (1) or stop (0) the datapath;
                                         reads 0 and ignores writes while CORE_RESET
   CTRL            8        \-           CORE_RESET (RO): the core is in reset
   APPLY           0        0            write: REQUEST; read: PENDING
   STATUS          0        0            RUNNING: lines are accepted
   STATUS          1        1            IDLE: stopped and empty
   STATUS          4        0            ACTIVE_TABLE: 0 for A, 1 for B
   STATUS          30:24    64           D held by the core
   PITCH           10:0     1024         P x 16, 128 to 1936 (8.0 to 121.0)
   ALPHA           3:0      4            alpha, 0 to 8
   TABLE_SEL       0        0            table to make active: 0 for A, 1 for B
   LINE_ERRORS     15:0     0            events of the specification, Section 2.3
   CLAMP           7:0      0            lane t in bit t
   CLASS[k]        11:0     4095         OFFSET_k
   CLASS[k]        23:16    0            GAIN_k, unsigned 4.4
   MEAN[k]         19:0     0            M_k, unsigned 12.8
   THRESH[k]       11:0     0            active T_k
   LANE[t] + 0x00  19:0     0            THETA_R0, signed, 2^-16 pixel
   LANE[t] + 0x04  19:0     0            THETA_L0, signed, 2^-16 pixel
   LANE[t] + 0x08  23:0     0            STEP_R0, signed, 2^-24 pixel per column
   LANE[t] + 0x0C  23:0     0            STEP_L0, signed, 2^-24 pixel per column
   LANE[t] + 0x10  15:0     0            CURV, signed, 2^-24 pixel per column^2
   TABLE_x word c  4t+3:4t  \-           lane t code of column c: mask, class
   ==============  =======  ===========  =========================================

LANE[t] + 0x14 to + 0x1C are unlisted and get SLVERR. Each register honours
the byte strobes; a value check applies to the register as it would be after
the write.

4. Write rules
==============

Table 4.1 lists every write that completes with SLVERR. Such a write changes
nothing.

.. table:: Table 4.1 Refused writes

   =============================================  ==================================
   write                                          reason
   =============================================  ==================================
   any RO register                                read only
   PITCH while CTRL.ENABLE is 1                   D changes the latency
   PITCH outside 128 to 1936                      pitch range
   ALPHA above 8                                  mean precision
   ALPHA, TABLE_SEL, CLASS, LANE while PENDING    a line never mixes settings
   TABLE_A or TABLE_B while PENDING               a swap never splits an access
   the active table                               the datapath reads it
   any core resource during a core reset          the core is not running
   an unlisted address                            decode
   =============================================  ==================================

A read of a core resource during a core reset gets SLVERR and zero data.
Reads of every other listed address get OKAY.

5. Resets
=========

The specification, Section 5.2, gives what each reset clears and keeps.
This section gives the cycles in which the ports show it. Each reset pin
reaches its registers through a two-flop synchronizer, so the ports react
at fixed edges after the first edge that samples the pin, and never between
edges. The edges are named in Table 5.1. In each name the number counts the
rising edges of that clock, so K3 is two ``clk`` cycles after K1, and A3 two
``aclk`` cycles after A1.

.. table:: Table 5.1 Reset edges

   ======  =======  =========================================================
   edge    clock    definition
   ======  =======  =========================================================
   K1      clk      first edge at which ``rst_n`` is sampled low
   R1      aclk     first edge at which ``rst_n`` is sampled low
   C1      aclk     first edge at which ``rst_n`` is sampled high again
   A1      aclk     first edge at which ``aresetn`` is sampled low
   B1      aclk     first edge at which ``aresetn`` is sampled high again
   ======  =======  =========================================================

In normal operation an idle slave raises ``AWREADY`` and ``WREADY`` (or
``ARREADY``) one edge after the first edge that samples the valids, so the
handshake is two ``aclk`` edges after that first sample. The response is
decided in the cycle that ends with the handshake.

5.1 Core reset
--------------

The AXI slave keeps running during a core reset. Table 5.2 gives what the
ports show.

.. table:: Table 5.2 Ports during a core reset

   ===============================  ==========================================
   port or access                   behaviour
   ===============================  ==========================================
   ``flag_valid``,                  as in normal operation up to K2, low after
   ``flag_line_start``              K3 until the datapath is started again
   ``flag_data``                    after K3 still the data of the word that
                                    was due, zero after K4
   core resources                   an access whose handshake is at R3 or
                                    later and before C3 gets SLVERR, with zero
                                    read data, and changes nothing
   core resources, other times      served as in normal operation; a table
                                    write that gets OKAY has been stored
   ``CTRL.CORE_RESET``              reads 1 in exactly the accesses that get
                                    SLVERR from a core resource
   other registers                  served as in normal operation
   ===============================  ==========================================

The specification serves core resources again "from the third ``aclk``
cycle after ``rst_n`` rises". That cycle is counted at the handshake, and
the third cycle is the one that ends with C3. An access whose valid is
presented in the first ``aclk`` cycle after ``rst_n`` rises is first
sampled at C1 or later, so its handshake is at C3 or later and it is
served.

5.2 AXI reset
-------------

Table 5.3 gives what the ports show during an AXI reset.

.. table:: Table 5.3 Ports during an AXI reset

   ===============================  ==========================================
   port or access                   behaviour
   ===============================  ==========================================
   ``AWREADY``, ``WREADY``,         as in normal operation after A1 and A2,
   ``ARREADY``, ``BVALID``,         so a response that is valid stays valid,
   ``RVALID``                       then low after A3 until the slave takes a
                                    transfer again
   registers                        every AXI register returns to its default
                                    at A3, which also clears ``CTRL.ENABLE``
                                    and ``APPLY.PENDING``
   transfers                        the slave samples valids again from B3 and
                                    takes them two edges later, so the
                                    earliest handshake is at B5
   flag ports                       unchanged, the line in flight completes
                                    with its fixed latency
   ===============================  ==========================================

AXI4 asks a slave to drive ``BVALID`` and ``RVALID`` low during reset. The
block does so from A3, two ``aclk`` cycles after the reset pin, because the
reset passes its synchronizer. A response already valid at A1 therefore
stays valid until A3. The master drives its valids low while ``aresetn`` is
low, as AXI4 requires, and ignores responses in that time. A transfer in
progress at A1 gets no response, and a table write cut this way may or may
not have been stored.

The specification accepts transfers again "from the third ``aclk`` cycle
after ``aresetn`` rises". That cycle is counted at the valid: the slave
first samples valids at B3. An access presented in the first ``aclk``
cycle after the release is held by the master until its handshake at B5.

An apply that is pending when ``aresetn`` falls is taken only when cycle
s + D + 4, in which its line start reaches the apply point (specification
Section 4.2), ends at or before A3, where the reset clears
``APPLY.PENDING``. The line is then processed with the new settings and
``STATUS.ACTIVE_TABLE`` shows the swapped table. An apply whose cycle
s + D + 4 begins at A3 or later is discarded: the
line in flight completes with the settings with which it started and the
active table is kept. Either way the datapath stops, no later line is
accepted, and the next start loads every setting again.
