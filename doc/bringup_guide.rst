=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
First-Board Bring-Up Guide
-------------------------------------------------------

1 Image
=======

1.1 Building the Bitstream
--------------------------

The image is built from a clean checkout with ``make bit``. It synthesizes the
slice, places and routes it on the committed seed (1) with the committed
floorplan, and packs the routed configuration with ``ecppack --compress``. The
bitstream is build/pnr/seed1/fhs_top.bit, and its user code names the commit.
The board log must name the user code and the bitstream's SHA-256 checksum.
In the release run of 7bd806a seed 5 met every clock (sclk 152.72 and 141.84
MHz, runs/r16-release), and its bitstream carries the user code 0x7bd806a0.
A build from a later commit carries that commit's user code.

The image uses ecppack's defaults for the configuration clock and the SPI read
mode. ``--freq`` and ``--spimode`` only shorten the load from flash and are not
set.

1.2 Loading
-----------

The device can be loaded in two ways. Both are described for the device in the
ECP5 and ECP5-5G sysCONFIG Usage Guide (sections on the configuration modes and
on the sysCONFIG pins), which was not read for this guide, so the
configuration-mode pin settings are taken from it and not repeated here.

* JTAG loads fhs_top.bit into the configuration SRAM. The image is lost at
  power-off, which suits the first board. A player that takes SVF needs
  ``ecppack --svf`` run on the same routed configuration
  (build/pnr/seed1/fhs_top.config).
* Master SPI boots the device from a flash on the bank 8 pins at power-up or
  on PROGRAMN. The bitstream is written to the flash from offset 0. The device
  database names AE2 as MOSI, AD2 as MISO and AA2 as CSSPIN, and the flash
  clock is the dedicated MCLK ball (Pin and Bank Plan, section 7).

After configuration the slice runs from RESET_N. The status LEDs give the
first sign of life, as listed in the following table.

======  ===============================  =======================================
Output  Lit when                         Expected after RESET_N rises
======  ===============================  =======================================
led[0]  PLL locked                       once ref_clk runs (known issue W-15)
led[1]  both sides brought up            within 58.5 µs of led[0], or a fail bit
led[2]  every enabled link aligned       within 6.74 ms of the far ends sending
led[3]  time base loaded                 after arming and the next SYNC edge
======  ===============================  =======================================

2 Register Access
=================

The host uses SPI mode 0 at no more than 5 MHz with the most significant bit
first, and every register is 32 bits wide at a word address (Interface
Specification, section 2). The two transfers are given in the following table.

=====  ===================================================  =======
Type   Bits on MOSI, then MISO                              Length
=====  ===================================================  =======
Write  0x02, address [15:0], data [31:0]                    56 bits
Read   0x03, address [15:0], one dummy byte, data on MISO   64 bits
=====  ===================================================  =======

RESET_N and a loss of PLL lock reset reg_clk with the core, so a transfer
that meets them is dropped and MISO is released (Interface Specification,
section 6). The first accesses of a new board prove the SPI wiring and are
given in the following table.

====  =======  ======  =============  ===============================
Step  Address  Access  Value          Expected
====  =======  ======  =============  ===============================
1     0x0000   read                   ID, 0x46485331
2     0x0001   read                   VERSION, 0x00010001
3     0x0006   write   0xA5C3F00F     SCRATCH
4     0x0006   read                   0xA5C3F00F
5     0x0003   read                   STATUS, bits 0, 1 and 2 set
====  =======  ======  =============  ===============================

3 Start-Up Sequence
===================

3.1 Paths and Latencies
-----------------------

Every link is enabled at reset (LINK_CTRL reset value 1), so the receivers
align as soon as their far ends send. A path is set up by writing its entry in
the router of its input link and then the control of each output it feeds. A
path entry lives at 0x1000 + 0x200 i + 0x100 b + p for input link i, bank b
and path number p, and holds the output mask in [11:0] and the enable in [12].
Bank 0 is active after configuration (STATUS bit 4). The sequence for one path
is given in the following table, with link 0 sending path 5 to output 6 in
pin-to-pin mode at L = 2,000 ns as the example.

====  =======  ============  ==========  ==================================================
Step  Address  Register      Value       Effect
====  =======  ============  ==========  ==================================================
1     0x1005   PATH 0, 0, 5  0x00001040  path 5 of link 0 enabled toward output 6
2     0x0261   OUT_LATENCY   0x000007D0  L of output 6, 2,000 ns
3     0x0260   OUT_CTRL      0x00000001  output 6 enabled, mode 0, source link 0
====  =======  ============  ==========  ==================================================

OUT_LATENCY o is at 0x0201 + 16 o and OUT_CTRL o at 0x0200 + 16 o in bank 0
(bank 1 adds 8), with the enable in [0], the mode in [1] (1 for
link-compensated) and the source link in [11:8]. In mode 0 an L below LAT_MIN
(1,680 ns) is raised to it and each such frame is counted as late. An output in
mode 1 takes no frame until the time base is loaded (section 3.2). Until the
first swap after configuration the active bank is written directly, as above.
Later changes go through the shadow bank and a swap (section 3.5).

3.2 Time Base
-------------

The time base is loaded from the first SYNC edge after it is armed. The
sequence is given in the following table for a SYNC pulse every 1 ms and a
time-base value T at that pulse.

====  =======  ============  ============  ==========================================
Step  Address  Register      Value         Effect
====  =======  ============  ============  ==========================================
1     0x0008   TB_PROG_LO    T [31:0]      time-base value at the armed edge
2     0x0009   TB_PROG_HI    T [63:32]
3     0x000D   SYNC_PERIOD   0x000F4240    1,000,000 ns between edges
4     0x0002   CTRL          0x00000001    tb_arm, self-clearing
5     0x0003   STATUS        read          bit 3 (tb_loaded) set after the next edge
====  =======  ============  ============  ==========================================

After loading, global counter 2 (time-base loads, 0x4182) reads 1, counter 0
(SYNC edges, 0x4180) steps once per pulse and counter 1 (SYNC errors, 0x4181)
stays at 0. An edge more than 8 ns from its expected time counts as a SYNC
error.

3.3 Ethernet Ports
------------------

Each RGMII port keeps its PHY in reset until it is enabled. Its sequence is
given in the following table for port p and destination-address entry e.

====  ==============  ============  ====================================================
Step  Address         Register      Value
====  ==============  ============  ====================================================
1     0x0400 + 4 e    ETH_DA_LO e   address bytes 2 to 5, byte 5 in [7:0]
2     0x0401 + 4 e    ETH_DA_HI e   bytes 0 and 1 in [15:0], link mask in [27:16], [31] set
3     0x0301 + 16 p   ETH_FLOOD p   links that take broadcast and multicast frames
4     0x0100 + 16 i   LINK_CTRL i   [0] set and [2] = p, for each link whose control frames go to port p
5     0x0300 + 16 p   ETH_CTRL p    0x00000001, PHY reset released, receive and transmit on
6     0x0302 + 16 p   ETH_STATUS p  read, [31] set once RXC runs
====  ==============  ============  ====================================================

An address entry that is in use is changed by clearing its valid bit first,
because its two words are written one after the other.

3.4 Interrupts
--------------

IRQ_ENABLE (0x0005) set to 0x0000001F lets every alarm drive IRQ_N low. The
host reads IRQ_STATUS (0x0004) and writes back the bits it has handled, which
clears them.

3.5 Remapping Paths
-------------------

A running configuration is changed without a hit by writing the shadow bank
and swapping it at a time T between the far ends' last old frame and first new
frame (Slice Specification, section 16). The first swap turns on the bank
protection, and from then on the active bank refuses writes. The time base
must be loaded and D valid on every link whose paths change. The sequence is
given in the following table, with the shadow bank b = 1 - STATUS[4].

====  ===============  ==============  ==================  ============================================================
Step  Address          Register        Value               Effect
====  ===============  ==============  ==================  ============================================================
1     0x0003           STATUS          read                [5] swap_pending and [10] swap_armed clear, [4] names the active bank
2     0x1000 + ...     PATH i, b, p    new entry           every entry of bank b that differs from the new configuration, unused ones disabled
3     0x0201 + 16 o    OUT_LATENCY o   L                   bank b (+ 8 b), all twelve outputs, unchanged ones with their active values
4     0x0200 + 16 o    OUT_CTRL o      enable, mode, link  bank b (+ 8 b), all twelve outputs
5     0x4183           COUNTER 387     read                refused writes, unchanged from before step 2
6     0x0010           SWAP_TIME       T                   local count of the swap, derived below
7     0x0002           CTRL            0x00000004          swap_at_time, must reach the slice before T
8     0x0003           STATUS          read                until [5] swap_pending is clear, at most 41.6 µs after T
9     0x0011           SWAP_LAST       read                no later than T + 31 ns
10    0x42A0 + o       COUNTER 672+o   read                remap counter of every changed output, unchanged
====  ===============  ==============  ==================  ============================================================

T is derived from received times. With E the launch time, on the local count,
of the end of the last old frame of each changed path and D the delay of its
link, T is at least the largest E + D plus 160 ns. Each new source sends its
first new frame at T - D of its own link or later. Where the release time of an
output falls, the far end adds a gap of the fall, counting D for a change from
mode 0 to mode 1. After step 8 link counter 9 of each changed source and output
counter 6 are read as well, and unchanged counts confirm that nothing was lost.
A remap that misses the timing loses only frames of the changed paths, and the
remap counters and link counter 9 count each one.

4 Status
========

4.1 Bring-Up and Alignment
--------------------------

The state of both sides and every link is read from the registers in the
following table.

=============  ==================  =====================================================================
Address        Register            Fields read at bring-up
=============  ==================  =====================================================================
0x0003         STATUS              [0] pll_lock, [1] left_ready, [2] right_ready, [3] tb_loaded, [6] left_fail, [7] right_fail, [8] left_phase_error, [9] right_phase_error, [27:16] aligned
0x0101 + 16 i  LINK_STATUS i       [0] aligned, [14:8] DELAYF tap chosen by training, [20:16] rx_phase in ns
0x0102 + 16 i  LINK_DELAY i        D, the one-way delay of the incoming link in signed ns
0x0103 + 16 i  LINK_DELAY_VALID i  [0] D valid
0x0202 + 16 o  OUT_STATUS o        [11:0] delay-line fill, [26:16] control-frame queue fill, in words
0x0302 + 16 p  ETH_STATUS p        [11:0] receive FIFO fill, [27:16] transmit FIFO fill, [31] RXC present
=============  ==================  =====================================================================

A side that sets its fail bit has tried four times without seeing the wanted
phase. A phase_error bit means that the toggle edge moved two bits or more from
its locked bit after the side was ready. Either is cleared by CTRL.side_reset
of that side (bit 4 left, bit 5 right), which brings the side up again.

4.2 Gearing Phase
-----------------

PHASE (0x0007) holds the window offset and the detector status of each side.
Its fields are given in the following table.

=======  ============  ======  ==============================================================
Bits     Field         Access  Meaning
=======  ============  ======  ==============================================================
[1:0]    left offset   RW      moves the left window by 0, +1, -2 or -1 bits, reset 0
[9:8]    right offset  RW      as the left offset, for the right side
[23:16]  left status   RO      reference bit, toggle bit, decision and valid flag, left side
[31:24]  right status  RO      as the left status, for the right side
=======  ============  ======  ==============================================================

The bit positions inside each status byte are those of the Clock and Reset
Plan, section 3.2, and a status byte reads 0 while its detector is held. An
offset is taken only when its side's detector is held, so it takes effect at
the next bring-up of that side, and a write to a ready side leaves it running.

4.3 Errors and Counters
-----------------------

Counter n is read at 0x4000 + n. The index bases are 16 i for link i, 192 + 16
o for output o, 384 for the global counters, 400 + 16 i for the control frames
of link i and 608 + 32 p for port p (Interface Specification, section 4.2).
The counters that a first board watches are given in the following table.

================  ===================  ==================================================
Index             Counter              A rising count means
================  ===================  ==================================================
16 i + 0, 1       link GOOD frames     frames are decoded and pass their CRC
16 i + 4          link code errors     bit errors on the line or a wrong gearing phase
16 i + 6          link alignment lost  the eye moved or the line failed
192 + 16 o + 3    output drops         the delay line was full
192 + 16 o + 4    output late frames   L in mode 0 below the path's minimum
384 + 1           SYNC errors          SYNC moved more than 8 ns
384 + 8           counter parity       a counter RAM bit flipped
608 + 32 p + 0    port good frames     RGMII frames received whole
608 + 32 p + 4    port FCS errors      RGMII receive timing or line errors
================  ===================  ==================================================

5 First-Board Measurements
==========================

5.1 Overview
------------

The settings below rest on figures that the open tools cannot give for the
device. Each is measured on the first board, and the register or build setting
that changes it is given in the following table.

===================================  ====================================  ======================================================
Measurement                          Seen at                               Changed by
===================================  ====================================  ======================================================
Gearing phase window (5.2)           PHASE status, 20 side resets          PHASE offsets, then PHASE_WINDOW_LEFT and _RIGHT
RGMII receive timing (5.3)           port FCS errors while stepping        ETH_DELAY p, written by the host after every core reset
RGMII transmit timing (5.4)          TXC and TXD at the PHY pins           the PHY's transmit delay, or TXC_DELAY_TAPS of rgmii_tx
IDDRX2F and ODDRX2F bit order (5.5)  link_tx waveform, link alignment      gearbox bit order in link_rx.v and link_tx.v
IDDRX1F nibble pairing (5.6)         port good frames and FCS errors       byte assembly in rgmii_rx.v and rgmii_tx.v
EHXPLLL zero phase (5.7)             phase pad against rgmii0_txc          CPHASE values in fhs_clocks.v
===================================  ====================================  ======================================================

Every build setting in the table is a Verilog parameter or constant, so a
change needs a new image and a new run record.

5.2 Gearing Phase Window
------------------------

Each side decides its gearing phase from the bit at which the core_clk toggle
on its phase pad lands, less the bit at which an sclk reference lands on the
same pad, taken against a window (Clock and Reset Plan, section 3.2). The
built-in window (PHASE_WINDOW_LEFT and PHASE_WINDOW_RIGHT of fhs_clocks, 7 in
this release) comes from the simulation models, which give a launch skew D of
-0.31 ns, and it holds while sclk reaches the fabric 0 to 2 ns after core_clk.
The board's skew is unknown (known issue W-2). The window is checked as
follows.

1. Load the image with both PHASE offsets at 0 and let both far ends send idle.
2. Write CTRL.side_reset of one side 20 times, at least 100 µs apart. After
   each, read STATUS and PHASE.
3. Every bring-up must end with the side ready, no fail or phase_error bit,
   and the valid flag and the wanted decision set. The toggle bit less the
   reference bit less the window is noted each time, and it must stay in one
   class, 0 or 1, or 4 or 5 (modulo 8).
4. Under full load on the six links of that side, link code errors (counter
   16 i + 4) must stay at 0, and with the time base loaded at both ends
   LINK_DELAY of each link must repeat to the bit after every side reset.
5. Repeat for the other side.

A ready side always shows a difference in the wanted class, so the class
itself proves nothing. Within a class the value can move by one bit from one
bring-up to the next, because the status gives the whole bits of a mean that
can lie near a bit boundary. A class that changes from one bring-up to the
next, or a bring-up that raises phase_error or side_fail, means that D lies
near or beyond an end of the window, where a bring-up can slip into the late phase and
be taken there (Clock and Reset Plan, section 3.3). The 20 resets are then
repeated with the offset at 1 and at 3, each written before a side reset so
that the detector takes it, and the offset under which the difference stays
constant and step 4 passes is kept. The offset found is added, as a signed
number, to PHASE_WINDOW_LEFT or PHASE_WINDOW_RIGHT for the production image,
so that PHASE reads 0 there. A bring-up that needs a retry after a measurement
without an answer (Clock and Reset Plan, section 3.2) takes about 10 µs
instead of 3.2 µs and is not a fault.

Note that both phases of the divider give a stable bit difference, two bits
apart, so a window placed on the late phase passes steps 2 and 3 as well. In
the late phase the handoff between sclk and core_clk has about 0 ns of margin
(Clock and Reset Plan, section 2), so step 4 under full load and over
temperature is the only witness on the board. The offset that keeps the
window nearest to the simulated skew is taken unless step 4 fails there.

The phase pads T3 and T24 must not be probed while PHASE is read. The pad
delay cancels in the difference, but the probe's load slows the pad's edges
and widens the spread of each edge, which the decision needs under 2 ns (Clock
and Reset Plan, section 3.3).

5.3 RGMII Receive Timing
------------------------

The PHY is assumed to delay RXC by about a quarter period (RGMII-ID). Each data
and control input passes a DELAYF in SCLK_CENTERED mode, which starts at the
39 taps (975 ps) that nextpnr writes for that mode and stands for the RXC
insertion (External Interface Timing, section 5.1, known issue W-12). The
window is measured and centred per port by the procedure of External
Interface Timing, section 5.2, through ETH_DELAY p (0x0303 + 16 p), with the
PHY receiving line-rate frames of mixed lengths from a tester or a second
board and port counters 0 and 4 read at each setting.

The two step counts at the last error-free settings bound the window. Its
width in taps times 25 ps is the eye at the capture registers, and the budget
expects at least 1,398 ps (55 taps) there (External Interface Timing, section
5.1). A limit reached before any error means that the eye extends past the
delay range in that direction. Direction 0 adds delay in the project's DELAYF
model, so after a load the limit flag must first read 1 after 88 moves with
direction 0 and after 39 with direction 1. Other counts show that the device
differs from the model.

The image has no build setting for this delay, because rgmii_rx gives the
DELAYF no DEL_VALUE. A core reset returns the taps to 39, so the host writes
the centred step count of each port again after every core reset. The ingress
stamp does not follow moved taps, and the host adds n x 25 ps to the ingress
latency of a port set to n steps (External Interface Timing, section 5.3).

5.4 RGMII Transmit Timing
-------------------------

TXD, TX_CTL and TXC leave edge-aligned from ODDRX1F cells on mac_tx_clk, and
the PHY's internal delay is assumed to put its capture edge 1,500 to 2,500 ps
after each TXC edge (External Interface Timing, section 5.4). The skew between
TXC and each of TXD[3:0] and TX_CTL is measured at the PHY's pins, on both
edges, with the port sending line-rate frames. The setup margin is then the
PHY's delay less that skew less the PHY's setup time, which the budget puts at
266 ps on each side with the assumed PHY figures (known issue W-13). A board
that fails the budget either changes the PHY's transmit delay setting or takes
a build with TXC_DELAY_TAPS of rgmii_tx at 80, which delays TXC by about
2,000 ps in the pad's output delay, with the PHY's transmit clock delay turned
off. No register moves TXC, and the build with the TXC delay was not
simulated. The link partner's count of good frames from the slice is the
functional check.

5.5 IDDRX2F and ODDRX2F Bit Order
---------------------------------

The simulation models take IDDRX2F Q0 as the earliest bit received and send
ODDRX2F D0 first (known issue W-4), and the technical note text that confirms
this was not found. The transmit order is seen directly. A differential probe
on an idle link_tx pair must show K28.5 as 0011111010 and 1100000101 in turn,
first bit on the left, with its run of five equal bits. Any other bit pattern
with the same period means the order within each four-bit word differs. The
receive order is confirmed once the transmit order is, by wiring a checked
link_tx to a link_rx, or by a far end that is known to be right. The link must
align within 6.74 ms, and its code error counter must stay at 0. A reversed
receive order finds no comma, so the link never aligns. Either order is
corrected in the gearbox of rtl/link_tx.v or rtl/link_rx.v, and no register
changes it.

5.6 IDDRX1F Nibble Pairing
--------------------------

Each received RGMII byte is formed from the nibble captured on a rising RXC
edge (Q0, low nibble and RX_DV) and the one captured on the following falling
edge (Q1, high nibble and RX_DV xor RX_ER). If the device pairs Q1 with the
falling edge before Q0's edge, every byte mixes two bytes, so no frame passes
its FCS. With frames from the PHY, port counter 0 must count every frame and
counter 4 must stay at 0. The transmit side is checked by the link partner,
which must receive every frame from the slice with a good FCS. A wrong pairing
is corrected in rtl/rgmii_rx.v or rtl/rgmii_tx.v, and no register changes it.

5.7 PLL Zero Phase
------------------

Every PLL output uses CPHASE = DIV - 1 as zero phase (Clock and Reset Plan,
section 1), which was not confirmed against the device documentation (known
issue W-3). An error in this convention moves an output by whole VCO periods of
2 ns. Between CLKOP and core_clk it shows only as one bit in the toggle less
reference difference of section 5.2, which the PHASE offset absorbs. Between
core_clk and mac_tx_clk it is measured at the pins. Once the side is ready, T3
carries the core_clk toggle. With a low-capacitance probe on T3 and another on
rgmii0_txc, every second rising TXC edge must coincide with a T3 edge to within
the difference of the two output paths, which is well under 2 ns. An offset of
2 ns or more is corrected by the CPHASE values in rtl/fhs_clocks.v and the
clock plan table. reg_clk is treated as asynchronous, so its phase needs no
measurement.

6 Build Settings
================

The settings that a first board may change are given in the following table,
with their values in this release.

============================  =================  =======  ======================================
Setting                       File               Value    Set from
============================  =================  =======  ======================================
PHASE_WINDOW_LEFT             rtl/fhs_clocks.v   7        section 5.2, left side
PHASE_WINDOW_RIGHT            rtl/fhs_clocks.v   7        section 5.2, right side
TXC_DELAY_TAPS                rtl/rgmii_tx.v     0        section 5.4, one value for both ports
CLKOS, CLKOS2, CLKOS3 CPHASE  rtl/fhs_clocks.v   7, 3, 9  section 5.7
DIFFRESISTOR on link_rx       constraints        OFF      Pin and Bank Plan, section 6.3
============================  =================  =======  ======================================

Both RGMII transmitters take the default TXC_DELAY_TAPS, because fhs_core
sets only their PORT parameter. A build with a TXC delay on one port alone
needs the value passed per port there. The receive delay has no build setting
and is set per port through ETH_DELAY (section 5.3).
