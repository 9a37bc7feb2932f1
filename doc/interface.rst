=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
Interface Specification
-------------------------------------------------------

1 Ports
=======

The slice is seen through its device pins, its SPI register port and the
counters behind it. Frame formats and timing rules on the links are given in
the Slice Specification. The top-level ports of fhs_top are listed in the
following table. Each LVDS port names its true pad, and the complement pad is
implied (Pin and Bank Plan, section 2).

==================  ===  =====  ====  ============  ====================  ============================================================
Port                Dir  Width  Bank  I/O standard  Clock domain          Pins and notes
==================  ===  =====  ====  ============  ====================  ============================================================
ref_clk             in   1      6     LVCMOS25      clock                 W2, 25 MHz reference, PLL input
ref_clk_copy        in   1      3     LVCMOS25      clock                 W25, reserved, not connected inside
link_rx[5:0]        in   6      6     LVDS          eclk_left             K1 N3 P6 R6 U6 W5, 500 Mb/s
link_rx[11:6]       in   6      3     LVDS          eclk_right            K26 N24 P21 R21 U21 W22, 500 Mb/s
link_tx[5:0]        out  6      6     LVDS          eclk_left             L2 N1 P4 R4 V4 W4, 500 Mb/s
link_tx[11:6]       out  6      3     LVDS          eclk_right            L25 N26 P23 R23 V23 W23, 500 Mb/s
phase_pad_left      io   1      6     LVCMOS25      core_clk, eclk_left   T3, core_clk toggle looped back, unconnected on the board
phase_pad_right     io   1      3     LVCMOS25      core_clk, eclk_right  T24, as phase_pad_left
rgmii0_rxc          in   1      0     LVCMOS25      rgmii_rx_clk0         A12 (PCLKT0_0), 125 MHz
rgmii0_rxd[3:0]     in   4      0     LVCMOS25      rgmii_rx_clk0         C10 B10 A10 A11
rgmii0_rx_ctl       in   1      0     LVCMOS25      rgmii_rx_clk0         E10
rgmii0_txc          out  1      0     LVCMOS25      mac_tx_clk            A8, 125 MHz, edge-aligned with the data
rgmii0_txd[3:0]     out  4      0     LVCMOS25      mac_tx_clk            A9 B8 C8 E8, both edges
rgmii0_tx_ctl       out  1      0     LVCMOS25      mac_tx_clk            D8, TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
rgmii0_phy_reset_n  out  1      0     LVCMOS25      core_clk              D9, low until ETH_CTRL.enable is set
rgmii1_rxc          in   1      1     LVCMOS25      rgmii_rx_clk1         D13 (PCLKT1_0), 125 MHz
rgmii1_rxd[3:0]     in   4      1     LVCMOS25      rgmii_rx_clk1         B13 B14 A14 A15
rgmii1_rx_ctl       in   1      1     LVCMOS25      rgmii_rx_clk1         D16
rgmii1_txc          out  1      1     LVCMOS25      mac_tx_clk            B16, as rgmii0_txc
rgmii1_txd[3:0]     out  4      1     LVCMOS25      mac_tx_clk            C16 A16 A17 B17
rgmii1_tx_ctl       out  1      1     LVCMOS25      mac_tx_clk            C17
rgmii1_phy_reset_n  out  1      1     LVCMOS25      core_clk              D17
spi_sck             in   1      4     LVCMOS33      asynchronous          AA22, sampled by reg_clk
spi_cs_n            in   1      4     LVCMOS33      asynchronous          AA23, pull-up, sampled by reg_clk
spi_mosi            in   1      4     LVCMOS33      asynchronous          AB24, sampled by reg_clk
spi_miso            out  1      4     LVCMOS33      reg_clk               AA24, tristate, driven only while CS_N is low
irq_n               out  1      4     LVCMOS33      core_clk              AB25, low while any enabled alarm is set
sync_in             in   1      4     LVCMOS33      asynchronous          AA25, sampled by mac_tx_clk
reset_n             in   1      4     LVCMOS33      asynchronous          AE25, pull-up, low resets the whole slice
led[3:0]            out  4      4     LVCMOS33      core_clk              AD25 AF25 AE26 AD26, see below
==================  ===  =====  ====  ============  ====================  ============================================================

The status outputs are given in the following table. Each is registered on
core_clk and is high when its condition holds. When the PLL loses lock, which
stops core_clk, all four are cleared at once with the lock, irq_n is released
high and both PHY reset outputs are pulled low in the same way.

======  =========================================================
Output  Condition
======  =========================================================
led[0]  PLL locked
led[1]  both sides brought up
led[2]  every enabled link aligned
led[3]  time base loaded
======  =========================================================

In simulation every LVDS port is its true side only, single-ended with true
polarity.

2 SPI Register Port
===================

2.1 Protocol
------------

The host uses SPI mode 0 (SCK idles low, data sampled on the rising edge) with
the most significant bit first. A low CS_N frames one transfer, and all four
pins are sampled by reg_clk at 50 MHz. Addresses are word addresses, each of a
32-bit register. The two transfers are given in the following table.

=====  =======  ==============  ========================================  ====================================
Type   Command  Then            Data                                      Total
=====  =======  ==============  ========================================  ====================================
Write  0x02     address [15:0]  data [31:0] on MOSI                       56 bits
Read   0x03     address [15:0]  one dummy byte, then data [31:0] on MISO  64 bits
=====  =======  ==============  ========================================  ====================================

A write is executed after its 56th bit, and a write cut short by CS_N is
dropped. A read is requested after the 24th bit. MISO carries 0 outside the
read data and is released whenever CS_N is high or reg_clk is in reset. Any
other command is ignored, and bits beyond the end of a transfer are ignored.

2.2 Timing
----------

The timing limits are given in the following table. SCK is at most 5 MHz
because the port samples it with reg_clk and answers MISO two to three reg_clk
cycles after the falling edge.

=========================================  =============  ===============================================
Parameter                                  Limit          Note
=========================================  =============  ===============================================
SCK frequency                              5 MHz max      100 ns minimum high and low time
CS_N low to first rising SCK               100 ns min
Last rising SCK to CS_N high               100 ns min
CS_N high between transfers                100 ns min
MOSI setup and hold at rising SCK          40 ns min      the host changes MOSI on the falling edge
Falling SCK to MISO, logic                 40 to 60 ns    41 to 60 ns in the register unit testbench
Falling SCK to MISO, at the pins           60 to 80 ns    estimate, logic plus 20 ns of pad delay
Host setup margin for MISO at 5 MHz        20 ns          100 ns half period less 80 ns, before board delay
Read answer window at 5 MHz                1,700 ns       24th rising edge to the falling edge after the 32nd
Read answer from the register bus          1,280 ns max   bridge time-out, so the answer is always in time
Write in effect after the last rising SCK  100 to 200 ns  from the synchronizer depths
LOCAL_COUNT after the 24th rising SCK      108 to 144 ns  three reg_clk and four core_clk stages, pad delay not included
=========================================  =============  ===============================================

A read that is not answered in time returns 0xFFFFFFFF. This happens only when
the core is in reset (section 6) or when a path-table or counter read finds no
answer within 32 core_clk cycles.

3 Registers
===========

3.1 Map
-------

Every register lives in core_clk and is reached from reg_clk through a request
and acknowledge handshake. Unmapped addresses read 0 and ignore writes. The
register map is given in the following table.

==============================  ==================  ======  ============  =========================================================
Address                         Name                Access  Reset         Fields
==============================  ==================  ======  ============  =========================================================
0x0000                          ID                  RO      0x46485331
0x0001                          VERSION             RO      0x00010001    [31:16] major, [15:0] minor
0x0002                          CTRL                WO      0             [0] tb_arm, [1] bank_swap (swap at once), [2] swap_at_time (swap at SWAP_TIME), [3] swap_cancel, [4] side_reset_left, [5] side_reset_right, [6] mac_reset, self-clearing, reads 0
0x0003                          STATUS              RO                    [0] pll_lock, [1] left_ready, [2] right_ready, [3] tb_loaded, [4] active_bank, [5] swap_pending, [6] left_fail, [7] right_fail, [8] left_phase_error, [9] right_phase_error, [10] swap_armed, [11] bank_protect, [27:16] aligned[11:0]
0x0004                          IRQ_STATUS          W1C     0             [0] drop, [1] ded, [2] sync error, [3] link down, [4] counter parity
0x0005                          IRQ_ENABLE          RW      0             as IRQ_STATUS
0x0006                          SCRATCH             RW      0
0x0007                          PHASE               RW      0             [1:0] left offset, [9:8] right offset, [23:16] left status (RO), [31:24] right status (RO), see section 3.4
0x0008                          TB_PROG_LO          RW      0             time-base value at the armed SYNC edge, [31:0]
0x0009                          TB_PROG_HI          RW      0             [63:32]
0x000A                          TB_OFFSET_LO        RO      0             offset [31:0]
0x000B                          TB_OFFSET_HI        RO      0             offset [63:32], snapshot taken when TB_OFFSET_LO is read
0x000C                          SYNC_LAST           RO      0             local count at the last SYNC edge
0x000D                          SYNC_PERIOD         RW      1,000,000     expected SYNC period in ns
0x000E                          INJECT              RW      0             see section 3.3
0x000F                          LOCAL_COUNT         RO      0             local count of the core_clk edge that takes the read, 108 to 144 ns after the 24th rising SCK (section 2.2)
0x0010                          SWAP_TIME           RW      0             local count value T of a timed swap, see section 3.2
0x0011                          SWAP_LAST           RO      0             local count of the last swap cycle
0x0100 + 16 i                   LINK_CTRL i         RW      0x00000001    [0] enable, [1] relink (self-clearing, reads 0), [2] eth_port, the port that sends the link's control frames
0x0101 + 16 i                   LINK_STATUS i       RO                    [0] aligned, [14:8] DELAYF tap, [20:16] rx_phase in ns
0x0102 + 16 i                   LINK_DELAY i        RO                    D, signed ns
0x0103 + 16 i                   LINK_DELAY_VALID i  RO      0             [0] D valid
0x0200 + 16 o + 8 b             OUT_CTRL o, b       RW      0             [0] enable, [1] mode (1 link-compensated), [11:8] source link
0x0201 + 16 o + 8 b             OUT_LATENCY o, b    RW      2,000         [31:0] L in ns, all 32 bits held (the SPAN bound of Slice Specification, section 7.1, covers any value)
0x0202 + 16 o                   OUT_STATUS o        RO      0             [11:0] delay-line fill in words, [26:16] control-frame queue fill in words
0x0300 + 16 p                   ETH_CTRL p          RW      0             [0] enable (PHY reset released, receive and transmit on), [1] rx_reset (self-clearing, reads 0)
0x0301 + 16 p                   ETH_FLOOD p         RW      0             [11:0] links that take broadcast and multicast frames from port p
0x0302 + 16 p                   ETH_STATUS p        RO                    [11:0] receive FIFO fill in words, [27:16] transmit FIFO fill in words, [31] RXC present
0x0303 + 16 p                   ETH_DELAY p         RW      0             [0] load, [1] move (both self-clearing, read 0), [2] direction, [8] limit (RO), [23:16] steps (RO), see section 3.5
0x0400 + 4 e                    ETH_DA_LO e         RW      0             address bytes 2 to 5, byte 5 in [7:0]
0x0401 + 4 e                    ETH_DA_HI e         RW      0             [15:0] address bytes 0 and 1, byte 0 in [15:8], [27:16] link mask, [31] valid
0x1000 + 0x200 i + 0x100 b + p  PATH i, b, p        RW      0 at config.  [11:0] output mask, [12] enable
0x4000 + n                      COUNTER n           RO      0             section 4, n from 0 to 1023
==============================  ==================  ======  ============  =========================================================

Link and output indices i and o run from 0 to 11, bank b is 0 or 1, port p is 0
or 1, address entry e runs from 0 to 15, and other values in the unit field read 0. STATUS
bits 6 to 9 come from the gearing bring-up of each side (Clock and Reset Plan,
section 3). pll_lock reaches STATUS through a two-flop synchronizer. IRQ_N is
low while any bit is set in both IRQ_STATUS and IRQ_ENABLE, one core_clk cycle
after the bit is set. An address entry reads back as it was written, with 0 in
the bits that are not stored.

3.2 Path Table
--------------

Each router has two banks of 256 entries, and each output has two banks of
OUT_CTRL and OUT_LATENCY. A frame uses the bank that was active at its first
header byte, and host accesses use the bank named in the address. The path
entries are block RAM. They read 0 (disabled) after configuration and keep
their contents through a core reset. A read returns the entry corrected by its
SECDED code. The output banks are registers and return to their reset values
in a core reset. The addresses of bank 0 are those of release 1.0.

CTRL.bank_swap swaps the banks at once. CTRL.swap_at_time arms a swap at the
local count value in SWAP_TIME, and CTRL.swap_cancel disarms it before it is
taken. STATUS.swap_armed is set from the arming write until the swap.
STATUS.swap_pending is set from the swap until every router has ended its
frame of the old bank and every output serves the new bank, after which the
old bank is the shadow. STATUS.bank_protect is set by the first swap command
after a core reset. While it is set, a write to the active bank, or to either
bank while a swap is armed or pending, a SWAP_TIME write while a swap is armed or
pending, and a swap command while a swap is armed or pending are refused and
counted (global counter 3). The swap, its timing and
the remap procedure are given in the Slice Specification, section 16.

3.3 Error Injection
-------------------

INJECT arms one injection into the next word written to one RAM. Its fields
are given in the following table.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
[6:0]    bit     bit to invert, 0 to 71 in a delay line, 0 to 35 in a path table, 0 to 17 in a control-frame RAM
[7]      double  also invert the next bit (71 wraps to 0 in a delay line, 35 to 0 in a path table, 17 to 0 in a control-frame RAM)
[8]      header  delay line and control-frame RAMs, wait for the next header-word write
[15:12]  unit    router, output or link 0 to 11, or port 0 to 1
[18:16]  target  0 delay line of output unit, 1 path table of router unit, 2 control-frame queue of output unit, 3 reassembly buffer of link unit, 4 receive FIFO of port unit, 5 transmit FIFO of port unit
[31]     arm     set by the host, cleared when the injection is done
=======  ======  ==============================================================

A path-table injection applies to the next host write of an entry in that
router. A delay-line or control-frame RAM injection applies to the next word
the writer stores, or to the next header word when [8] is set. Bits 16 and 17
of a control-frame RAM word are its byte parity bits.

3.4 Gearing Phase
-----------------

Each side's bring-up decides the gearing phase from the toggle position less
the reference position of its phase detector, each the mean over 64 edges,
taken against a window (Clock and Reset Plan, section 3.2). The window is PHASE_WINDOW_LEFT or PHASE_WINDOW_RIGHT of
fhs_clocks (7 in this release) plus the side's PHASE offset read as a signed
number, so offsets 0, 1, 2 and 3 move it by 0, +1, -2 and -1 bits of 2 ns and
the reset value 0 keeps the built-in window. An offset is quasi-static. The
detector takes it only while it is held, before each measurement of a
bring-up, so a write to a ready side changes nothing and raises no
phase_error until the next bring-up of that side, which CTRL.side_reset_left
or right starts. A core reset returns both offsets to 0, so the bring-up after
a core reset always uses the built-in window. The offsets read back as
written.

The status byte of each side reaches PHASE through two core_clk flops, with
the fields given in the Clock and Reset Plan, section 3.2. It reads 0 while
the detector is held, which is from a core or side reset, a slip or a retry
until the next measurement starts, and during a measurement it follows the
detector.

3.5 RGMII Receive Delay
-----------------------

The data and RX_CTL inputs of each port pass a DELAYF in SCLK_CENTERED mode,
which starts at the 39 taps that nextpnr writes for that mode (External
Interface Timing, section 5.1). ETH_DELAY steps these delays one tap at a
time, so the receive window can be centred on the board. Its fields are given
in the following table.

=======  =========  ======  ===================================================================
Bits     Field      Access  Meaning
=======  =========  ======  ===================================================================
[0]      load       W       return the port's delays to the built-in 39 taps and clear steps
[1]      move       W       step the delays by one tap in the direction of [2]
[2]      direction  RW      0 increases the delay, 1 decreases it, as DIRECTION of the DELAYF
[8]      limit      RO      the DELAYF's CFLAG, 1 while the delay is at the end of its range in the direction of [2]
[23:16]  steps      RO      signed taps moved since the last load, two's complement
=======  =========  ======  ===================================================================

The move pulse is high in the eighth core_clk cycle after the edge that takes
the write, so a direction written together with a move reaches the DELAYF and
its limit flag first and applies to that move. A move that finds limit at 1 is
ignored by the DELAYF and is not counted, so the delay is always 39 plus steps
taps. The DELAYF taps run from 0 to 127, so steps stays within -39 to 88. A
core reset clears direction and steps, and the register file loads the delays
in the first core_clk cycle after the reset, because the DELAYF is not reset
with the core.

3.6 Identification
------------------

VERSION reads 0x00010001 in this release (1.1), with the major number in
[31:16] and the minor number in [15:0].

The bitstream carries a 32-bit USERCODE that names the source it was built
from. ``make bit`` passes it to ecppack. Bits [31:4] are the first seven hex
digits of the commit hash, and [3:0] is 0 when the working tree matched that
commit and 1 when it held changes or untracked files. For example, 0x4760e250
is commit 4760e25 built from a clean tree. The host reads the USERCODE through
JTAG with the USERCODE instruction (READ_USERCODE, code 0xC0) given in the ECP5
and ECP5-5G sysCONFIG Usage Guide, among its configuration commands. The
section that lists the code was not confirmed against the guide for this
document.

4 Counters
==========

4.1 Access
----------

Counters are 32 bits and wrap, except the two 64-bit counters per unit, which
take the indices k0 (low word) and k1 (high word). Reading a low word also
takes a snapshot of its high word, and a read of the high word returns that
snapshot. The snapshot register is shared by every 64-bit counter, so the high
word must be read before the low word of another 64-bit counter. Counters are
cleared by a core reset. The counter RAM is cleared in the first 540 core_clk
cycles after it, and a read in that time returns the events counted since the
reset. Spare indices read 0. A read is answered within 28 core_clk cycles.

The counters live in two DP16KD of 512 words of 72 bits, each word holding an
even and an odd counter with even parity per byte. Every event strobe steps its
own 4-bit LFSR, and a one-hot ring of 12 positions copies and clears the LFSRs
of one position in each of 23 groups every cycle. The twelve copies of a group
are gathered by OR, and the group adds the gathered counts to a 10-bit pending
sum per counter. The sums of a group sit in a 16-word distributed RAM, one
word per ring position, read and rewritten at that position in the same cycle.
A sum that a flush or a core reset has cleared is read from one of the four
words that are never written and hold zero. The ring's
revolutions alternate between flushing one whole group into the RAM through one
read-modify-write pipeline and serving host reads at their counter's position,
so every counter reaches the RAM every 552 cycles. A strobe in every cycle
therefore brings at most 552 events against the sum's limit of 1,023, and no
event is lost at any rate, a stuck RAM bit that raises a parity strobe on every
word included. Events strobed while the core reset is asserted are not counted,
and every event from the first cycle after it is. The four byte counters add
frame lengths in 20-bit accumulators that are flushed the same way. They lose
nothing while less than 1,048,576 bytes reach one of them in any 552 cycles,
which is far above the 1,104 bytes that a 1 Gb/s port can bring in that time.

4.2 Index Map
-------------

A counter index is n = base + k. The bases are 16 i for link i, 192 + 16 o for
output o, 384 for the global counters, 400 + 16 i for the control frames of
link i, 608 + 32 p for Ethernet port p and 672 + o for the remap counter of
output o. The link counters are given in the
following table.

=====  =========================================================================
k      Link event
=====  =========================================================================
0, 1   frames received GOOD (64 bit)
2      frames with status CRC
3      frames with status LEN
4      symbols with a code or disparity error while aligned
5      frames with status TRUNC
6      alignment lost without a relink request or disable, a side reset included
7      relink stored a new phase
8      control fragments received
9      frames discarded for their path (unknown, disabled or uncorrectable entry)
10     frames discarded at the header (length out of range, or ended inside the header)
11     time errors, launch stamp replaced by T_rx - D
12     path entry corrected
13     path entry uncorrectable
14-15  spare
=====  =========================================================================

The output counters are given in the following table.

=====  =========================================================================
k      Output event
=====  =========================================================================
0, 1   frames sent with K29.7 (64 bit)
2      frames sent with K30.7
3      frames dropped, no room in the delay line
4      late frames, R raised to R_min
5      time errors, R beyond SPAN
6      frames not accepted, mode 1 without a loaded time base
7      delay-line single-bit errors corrected
8      delay-line double-bit errors detected
9      delay-line flushes after a header double-bit error
10     underruns
11     control fragments sent
12     control frames sent with K23.7
13     control frames sent with K30.7, a data word read from the queue with bad parity
14     control frames dropped, no room in the queue
15     queue flushes after a header-word parity error
=====  =========================================================================

The global counters are given in the following table.

===  =========================================================================
k    Global event
===  =========================================================================
0    SYNC edges
1    SYNC errors (edge more than 8 ns from its expected time)
2    time-base loads
3    host writes and swap commands refused by the bank protection
4-7  spare
8    counter RAM parity errors
9    spare
===  =========================================================================

The remap counter of output o (index 672 + o) counts the frames that output
loses across a swap: starts addressed to it that its selector blanks, starts
tagged with the new bank and addressed to it that pass on the new source's lane
while the selector still serves the old one, and starts that its writer does not
accept. It also counts every frame that leaves more than one symbol after its R,
with or without a swap (a lower L under a queued frame included). Each lost
start also raises the drop alarm (Slice Specification, section 16.6). Events of
one output that come in one cycle reach its counter one per cycle, so a read can
miss events of the last two cycles before it.

The control-frame counters of each link are given in the following table.

=====  =========================================================================
k      Link control-frame event
=====  =========================================================================
0      frames reassembled with a good FCS and length
1      frames dropped, FCS error
2      frames dropped, runt or oversize
3      frames dropped, ended by K30.7 or by loss of alignment
4      fragments out of sequence
5      frames dropped, no room in the reassembly buffer
6      reassembly buffer flushes after a header-word parity error
7      reassembly buffer parity errors in data words
8      frames dropped at the copy into the MAC transmit FIFO, a data word with bad parity
9      parity errors in data words of the control-frame queue of output i
10-15  spare
=====  =========================================================================

The Ethernet port counters are given in the following table. The byte counts
cover the frame from the destination address through the FCS.

=======  =======================================================================
k        Port event
=======  =======================================================================
0, 1     frames received good (64 bit)
2, 3     bytes received in good frames (64 bit)
4        frames with an FCS error or RX_ER
5        runts, shorter than 64 bytes
6        oversize frames, longer than 1,522 bytes
7        frames dropped, receive FIFO full
8        frames dropped, no destination
9        frames dropped, no queue had room
10       receive FIFO flushes after a header-word parity error
11       frames dropped in the forwarder, a receive FIFO data word with bad parity
12       timing messages received
13       receive FIFO parity errors in data words
14       frames forwarded to at least one queue
15       spare
16, 17   frames sent (64 bit)
18, 19   bytes sent (64 bit)
20       frames sent with TX_ER, a transmit FIFO data word with bad parity
21       transmit FIFO flushes after a header-word parity error
22       timing messages sent with an updated correction field
23       transmit FIFO parity errors in data words
24-31    spare
=======  =======================================================================

5 Concurrent Requests
=====================

The outcome wherever two requests can meet on one address or resource is given
in the following table. Where the table says the order is free, either outcome
can be seen and both are correct.

======================  ==============================================================================
Requests                Outcome
======================  ==============================================================================
Path write and lookup   The router reads the entry once, when the frame's path byte arrives. A write that reaches the RAM first is used, and a write in the same cycle holds the read one cycle so that it returns the new entry. The frame sees the old or the new entry whole, never a mix, and which one is free. Writing the shadow bank and swapping it removes the choice, and once the bank protection is set a write to the active bank is refused.
Path read and lookup    Lookups go first. The host read waits and is answered within 32 core_clk cycles.
Bank swap and frame     A frame uses the bank that its router sees at its first header byte, and a first header byte in the cycle the router sees the swap takes the new bank. Its output, enable, mode and L all come from that bank.
Swap cancel and swap    A cancel that reaches core_clk before the swap cycle disarms the swap. In the swap cycle or later it has no effect, and STATUS.swap_pending shows the swap.
SWAP_TIME and swap      A SWAP_TIME write while a swap is armed or pending is refused and counted, so the armed time never moves.
Counter read and event  The read returns every event strobed before the read reaches the counter RAM. Later events appear in the next read. No event is lost or counted twice.
Alarm and IRQ clear     The alarm wins and the bit stays set.
INJECT write and done   The host write wins.
tb_arm and SYNC edge    An edge in the cycle of the arming write is not used. The next edge loads the offset.
Source change, queue    The crossbar changes source only when the output is between frames, and it ignores the new lane up to that lane's next frame start. Queued frames keep their release times and leave as planned.
Latency or mode, queue  Queued frames keep their release times. A frame takes its acceptance from the setting at its first header byte and its R from the setting at its last header byte. A lower L can put a new R inside the frame ahead, and the new frame then leaves 40 ns after the end of the one ahead.
Two MACs, one queue     Each port's forwarder takes all the queues of its frame at once or waits. Whole frames are written one at a time, and when both ports want a queue in the same cycle the port that did not win last goes first, so the order between the ports is free. A wait lasts at most one maximum frame of the other port (775 core_clk cycles).
Address entry, lookup   A lookup reads the whole table in one cycle. An entry written while frames arrive is used from the next lookup on, and an entry whose two words are written one after the other can match with one old and one new word in between, so an entry is changed by clearing its valid bit first.
Relink or side reset    A relink request during alignment, or CTRL.side_reset during bring-up, starts that sequence again.
======================  ==============================================================================

6 Resets and the First Access
=============================

No port accepts a transfer while the logic behind it is in reset. The host
sees the outcomes in the following table for an access that meets a reset,
including one that arrives in the first cycle after the reset ends.

============================  ==============================================================================
Reset                         Host access
============================  ==============================================================================
core_clk (RESET_N, PLL lock)  RESET_N and PLL lock loss also reset reg_clk, so a transfer in progress is dropped as for a reg_clk reset and MISO is released (the host reads the board's idle level, 0x00000000 in the testbench). The refusal of the bridge (a read returns 0xFFFFFFFF, a write is dropped) applies only to a core reset that reg_clk does not share, which no pin can cause in this release. An access whose CS_N falls 60 ns or more after RESET_N rises, or after the PLL locks again, is executed. A request left open across the reset is never executed.
reg_clk                       A transfer in progress is dropped and MISO is released. CS_N passes a two-flop synchronizer that runs through the reset, so a transfer is accepted when its CS_N falls less than one reg_clk cycle (20 ns) before the reset ends or later. A transfer whose CS_N fell earlier is ignored until CS_N rises, however many bits follow, and MISO stays released. Configuration is kept.
sclk of one side              Registers stay accessible. LINK_STATUS.aligned reads 0 for the six links of the side until they realign.
one link's alignment          Registers stay accessible. LINK_DELAY_VALID reads 0 until the next GOOD frame after alignment.
============================  ==============================================================================

The register unit testbench applies the reg_clk and core_clk resets in
mid-transfer and reads at eight offsets across the end of a core reset. It
lets CS_N fall at six points from four reg_clk cycles before the end of a
reg_clk reset to one after it, and it keeps CS_N low across the end of a
reset while the bits that follow form a whole write or read. In the run on the
RTL of commit 0850296 one of the eight reads was served and seven were
refused. The transfers whose CS_N fell half a cycle before the end or later
were executed, those whose CS_N fell one and a half cycles or more before it
and both transfers under way were ignored, and the testbench passed.
