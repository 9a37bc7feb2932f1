=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
Slice Specification
-------------------------------------------------------

1 Design
========

The slice connects twelve backplane links, each one LVDS pair per direction at
500 Mb/s with 8b/10b coding. IQ frames are routed cut-through by the path
number in their header. Every output carries IQ from one configured input at a
time and holds each frame in its own delay line until a release time that
gives the path a programmed latency. Two RGMII ports carry management, timing
and control traffic, which is inserted into link gaps without ever making an
IQ frame wait. A host configures the slice and reads its counters over SPI.

The slice is built on the LFE5U-85F, speed grade 8, in the CABGA554 package.
Every internal clock comes from one PLL fed by the card's 25 MHz reference, so
the IQ path crosses no asynchronous boundary. Each link end is clocked from the
same reference, so links are frequency-locked and only their phase is unknown.
The receivers align bit phase and symbol boundary but never insert or delete
symbols.

The slice contains the IQ path, the time base and SYNC capture, the host port,
both RGMII MACs, the control-frame queues of the outputs, control-frame
reassembly in the receivers and timing-message correction (sections 4, 10 and
14). A path remap is prepared in a shadow configuration and swapped at a frame
boundary without losing a frame (section 16).

The resource plan is given in the following table. The LUT figures are
estimates and the RAM figures count DP16KD blocks.

============================  =====  ======  ====  ==========================================
Unit                          Count  LUTs    RAMs  RAM use
============================  =====  ======  ====  ==========================================
Link receiver                 12     13,200  12    control-frame reassembly, 2 KiB each
Link transmitter              12     7,200   0
Header router                 12     6,000   12    path table, two banks of 256 x 36
Delay line                    12     10,800  96    2048 x 72 bit, SECDED over 64 data bits
Output scheduler              12     4,800   12    control-frame queue, 2 KiB each
Ethernet MAC                  2      4,800   8     receive and transmit FIFO, 4 KiB each
Time base                     1      1,500   2     per-link delay records
Register port and statistics  1      2,500   2     counter RAM
Total (estimate)                     50,800  144   61 % of 83,640 LUT4, 69 % of 208 DP16KD
============================  =====  ======  ====  ==========================================

In the current RTL the per-link delay records are registers in the link
receivers, so the two time-base RAMs are not used.

2 Line Format
=============

One symbol is 10 bits at 500 Mb/s, so it lasts 20 ns and carries one byte.
A link therefore moves 50 MB/s, which is the 400 Mb/s of frame payload named by
the specification. Code groups follow IEEE Std 802.3, clause 36. The code is
{j,h,g,f,i,e,d,c,b,a} and bit a is sent first. Running disparity is negative
after reset.

The special symbols are listed in the following table.

======  =====  ==============================================================
Symbol  Value  Meaning
======  =====  ==============================================================
K28.5   0xBC   idle, comma
K27.7   0xFB   IQ frame start
K28.2   0x5C   control fragment start, first fragment of a control frame
K28.0   0x1C   control fragment start, continuation
K29.7   0xFD   end of an IQ frame or of a control fragment that is not the last
K23.7   0xF7   end of the last fragment of a control frame
K30.7   0xFE   end, frame aborted
======  =====  ==============================================================

At least one idle precedes every frame or fragment start, so a receiver sees a
comma at every frame boundary. A transmitter sends an idle in every slot that
carries nothing else.

3 IQ Frames
===========

3.1 Format
----------

An IQ frame is a start symbol, an 8-byte header, a payload of 64 to 2048 bytes
in whole 4-byte samples, a CRC-32 over header and payload, and an end symbol.
A frame with payload length L occupies L + 14 symbols and, with its idle,
L + 15 symbols (1,580 ns at 64 bytes, 41,260 ns at 2048 bytes).

The header fields are given in the following table. Fields are big-endian in
line order.

=====  =============  ==========================================================
Bytes  Field          Meaning
=====  =============  ==========================================================
0-1    path [15:0]    path number, this release uses [7:0]
2-5    stamp [31:0]   sender's time base in ns when the first bit of its start symbol left the pin
6-7    length [15:0]  payload length in bytes
=====  =============  ==========================================================

3.2 Ingress Checks
------------------

The link receiver reports one status code at the end of every IQ frame. When
several apply, the highest in the table wins (TRUNC over CODE over LEN over
CRC).

====  =====  ==================================================================
Code  Name   Condition
====  =====  ==================================================================
4     TRUNC  K30.7 received, or the link lost alignment inside the frame
3     CODE   code or disparity error, or an unexpected K symbol inside the frame
2     LEN    byte count after the start differs from length + 12, or more than 2,060 bytes without an end (the end is then forced, and the receiver ignores the symbols up to the next K symbol and counts none of them)
1     CRC    CRC residue wrong
0     GOOD   K29.7, residue correct, byte count matches the header
====  =====  ==================================================================

The router discards a frame, and counts it, when its length is outside 64 to
2048 or not a multiple of 4, when path [15:8] is not zero, when the path entry
is disabled or uncorrectable, or when the frame ends before its header is
complete. A discarded frame puts nothing on the crossbar. A frame with any
other ingress status is forwarded and leaves with K30.7.

4 Control Fragments
===================

A control frame is an Ethernet frame without preamble, with its FCS, cut into
fragments of 1 to 36 bytes. A fragment is its start symbol (K28.2 for the first,
K28.0 for the others), its bytes and its end symbol (K29.7, or K23.7 for the last
fragment). Fragments go only into gaps between IQ frames. A link carries at
most one control frame at a time, so fragments never interleave and reassembly
needs one buffer per receiver.

The link receiver already delimits fragments and reports each one's kind
(first, continuation, end, last end, abort). A fragment longer than 36 bytes or
with a code error is reported as aborted. The FCS travels end to end. It is
checked when a frame is reassembled and when it leaves a MAC, and it is only
ever updated incrementally, so an error picked up on a line or in a buffer is
never masked.

5 CRC-32
========

5.1 Check
---------

The IQ frame CRC is the CRC-32 of IEEE Std 802.3 (polynomial 0x04C11DB7,
reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the header and
payload. The result is sent least significant byte first, as the Ethernet FCS
is. A receiver runs the same register over header, payload and the four CRC
bytes and compares the register, before any final XOR, with the residue
0xDEBB20E3. This value is for the reflected register, which shifts right with
polynomial 0xEDB88320. The often quoted 0xC704DD7B is the same residue with its
bits reversed, for a register that shifts left, and must not be used with the
reflected form.

5.2 Incremental Update
----------------------

The CRC is never recomputed on the IQ path. When the stamp bytes 2 to 5 change
by the XOR difference d, the CRC bytes change by the XOR term::

  A = crc_linear(d followed by N zero bytes), with N = 2 + L

where crc_linear is the reflected register update from zero with no final XOR,
and the N bytes are the length field and the payload between the stamp and the
CRC. The term follows because CRC-32 is affine in the message. Two messages of
equal length that differ by an error pattern e give registers that differ by
crc_linear(e), and the zero bytes of e ahead of the stamp leave a zero register
unchanged. A is XORed into the four CRC bytes, least significant byte first.

The term takes L + 6 register steps, one per core_clk cycle. Payload bytes
arrive at 1.25 core_clk cycles each, so the term is ready before the first CRC
byte for every legal length. The update is applied twice. The writer changes
the stamp into the release time R, and the scheduler changes R into the egress
stamp. Because only an XOR term is applied, a payload error that arrived
remains a CRC error on egress.

6 Time Base and Arrival Time
============================

6.1 Local Count
---------------

The local count is a 32-bit count of ns on core_clk, advanced by 16 every cycle,
cleared by a core reset and never loaded. The epoch is the core_clk edge at
which it first reads 0 after a reset. Arrival times, release times and the
transmit slot grid all use it. Times are compared as 32-bit wrapping signed
differences, which are valid within 2.147 s of each other.

The time base is the local count plus a 64-bit offset, and it is used only to
convert the launch stamps of IQ frames. The offset is set by SYNC (section 15).
Loading it moves no queued release time. Timing messages use the local count
alone, because a residence time is a difference of two local-count times.

The value a core_clk edge loads into the local count is the time of that edge.
mac_tx_clk has a rising edge with every core_clk edge and one midway between
them, so its own copy of the count (mac_time) advances by 8 ns every cycle and
is reloaded as local count plus 8 on every midway edge, where the core_clk
value is 8 ns clear of changing. A midway edge is found from the core toggle
sampled on the falling edges two cycles before it, so after a core reset the
first reload comes one core_clk cycle late, and one extra reload follows the
last toggle before a reset.

6.2 Arrival Time
----------------

T_rx is the local-count time of the first bit of a start symbol at the receive
pin. The receiver measures its symbol phase once when the link aligns and then
counts symbols, so::

  T_rx = P0 + 20 ns x n

where P0 is the time of the first symbol after alignment and n is the number of
symbols delivered since. P0 is taken from the local count less the fixed receive
pipeline (56.7 ns from the simulation models, taking a local count value v as
the core_clk edge at epoch + v), less 2 ns per bit of gearbox age, less the
DELAYF delay, with the sum rounded up to whole bits, and it falls on the 2 ns
bit grid. T_rx therefore lies before the pin time of the start symbol's first
bit by the round-up (0 to 2 ns) plus the error of the pipeline figure and of the
trained sample point against the bit centre. In the simulation models it lies
0.4 to 2.6 ns before the pin time. The phase rx_phase = T_rx mod 20 (0, 2, ..
18) is reported per link. Slow phase wander never moves one frame against the
next, because no frame is stamped on its own.

A relink keeps the stored phase when the newly measured one is within one bit
(2 ns, modulo 20) of it. Otherwise the new phase is stored and counted (link
counter 7).

6.3 One-Way Delay Record
------------------------

After every frame with status GOOD, and while the time base is loaded, the
receiver records::

  D = T_rx - (stamp - offset[31:0])

as a 32-bit signed value and marks it valid. A relink, a loss of alignment or a
core reset clears the record. D is the measured one-way delay of the incoming
link, including any error of the two ends' time-base alignment.

7 Latency Model
===============

7.1 Release Time
----------------

Each output has a mode and a latency L. Both are per output, because an output
carries one input at a time and its frames must leave in arrival order. The
writer forms the release time once per frame, when the header is complete.

===================  ================  ======================================
Mode                 Release time R    Use
===================  ================  ======================================
0, pin-to-pin        R = T_rx + L      fixed latency from input pin to output pin
1, link-compensated  R = t_launch + L  fixed latency from the far end's launch
===================  ================  ======================================

In mode 1, t_launch is the sender's launch time on the local count (section
7.3), so R = T_rx - D + L. Programming the same L on the two directions of a
link pair makes both reach their targets whatever the asymmetry of the pair.
An output in mode 1 accepts no frame until the time base is loaded, and a frame
it refuses for that reason is counted (output counter 6).

Both R and T_rx are on the local count. The writer then applies the bounds
below, with R_min = T_rx + LAT_MIN.

==========================  ======  =============================
Condition                   R used  Counted as
==========================  ======  =============================
R - T_rx > SPAN (unsigned)  R_min   time error (output counter 5)
R - R_min < 0 (signed)      R_min   late (output counter 4)
otherwise                   R
==========================  ======  =============================

SPAN is 327,680 ns, the time a full delay line of 16 KiB takes at 20 ns per
byte. A release time beyond it comes from a wrong stamp, a far end whose time
stepped or a latency set beyond the span. Such a frame is sent at the bound, so
it can never block its output.

7.2 Departure
-------------

The start symbol leaves in the first transmit slot at or after
max(R, previous end slot + 40 ns). Slot pin times are TX_T0 + 20 ns x k on the
local count, one grid for all twelve outputs, fixed at reset and never moved.
TX_T0 is the epoch plus 60 ns. The egress stamp is the departure pin time plus
offset[31:0] (offset 0 while the time base is not loaded), and the CRC is
updated for it as in section 5.2.

Because T_rx is the aligned phase plus whole symbols and the grid is fixed, R
mod 20 is constant for a path, and the wait from R to its slot (0 to 19 ns for L
in whole ns) is the same for every frame. A path's pin-to-pin latency is
therefore L plus a constant below one symbol. That constant is the wait less the
distance of T_rx before the pin time (section 6.2), so in the simulation models
a mode-0 path's latency lies between L - 2.6 ns and L + 18.6 ns. Across a core
reset the epoch moves against the link partners, so that constant may change,
but the latency stays within one symbol of L.

7.3 Stamp Check
---------------

The router checks every launch stamp against the delay record of its input.
With stamp_local = stamp - offset[31:0], the effective launch time is::

  t_launch = T_rx - D   when D is valid and |stamp_local - (T_rx - D)| > 20 ns
  t_launch = stamp_local otherwise

and a replaced stamp is counted as a time error on that input (link counter 11).
D comes from the last GOOD frame. The reason is that a single line error in a
stamp otherwise moves that frame's R by any amount up to the span. Frames leave
in arrival order, so every later frame of the path would wait behind it. With
the check, one line error costs one counted replacement and the frames behind it
keep their slots. A genuine step of the far end's time is replaced on the first
frame after the step only, because that frame, if GOOD, updates D. The tolerance
of one symbol absorbs the quantization of T_rx and of the far end's slot grid.

7.4 Look-Ahead Bound
--------------------

All scheduler times are referred to the output pin. A header becomes visible to
the scheduler at V, and the scheduler needs::

  R >= V + H + P_OUT

with H = 960 ns (48 symbols) and P_OUT = 144 ns from the scheduler's decision to
the pin. The writer guarantees it through R >= R_min, because the header of
every frame becomes visible a fixed time after T_rx and LAT_MIN is chosen to be
at least that time plus H + P_OUT. Each output flags a violation of the bound
(rule_violation), and the testbench asserts on it at every output.

8 Minimum Latency
=================

The minimum pin-to-pin latency is the time from T_rx until a header can meet
the look-ahead bound of section 7.4. The stages are given in the following
table with the figures of the RTL pipeline. L in mode 0 is never taken below
LAT_MIN, and LAT_MIN must stay under the specification's 2 µs.

==============================================  ============  ==========================================
Stage                                           Time          Source
==============================================  ============  ==========================================
Pin to header byte 0 on the receiver's stream   up to 178 ns  receiver pipeline, 9 symbols of header
Router fixed delay to its lane                  192 ns        12 core_clk cycles
Crossbar, three registers                       48 ns         3 core_clk cycles
Header byte 7, word written and visible (V)     176 to 192    7 symbols plus 3 core_clk cycles
Pin time of the slot decided at V, plus a slot  80 to 92 ns   transmit path of 60 to 72 ns
Look-ahead H                                    960 ns        48 symbols
Total                                           1,640 ns      largest seen, late case
==============================================  ============  ==========================================

The transmit path was measured in the link transmitter unit testbench. A symbol
decided in a strobe cycle reaches the pin 60, 64, 68 or 72 ns later, depending on
its place among the four slots of the 80 ns slot group, and the first slot
leaves at TX_T0 = epoch + 60 ns. The plan's budget of P_OUT = 144 ns for this
path therefore holds with 72 ns to spare, and the scheduler applies the bound
with the real pin time of the slot it decides.

The top-level testbench run of the late case with LAT_MIN = 1,560 ns showed
headers arriving 60 to 80 ns after the bound (rule_violation on outputs 0 and
6), which puts the largest T_rx to V + H + P_OUT distance at 1,640 ns. The
design constant is therefore LAT_MIN = 1,680 ns, which leaves 40 ns of margin
over that figure and 320 ns under the specification's 2 µs.

9 Delay Line
============

9.1 Words
---------

Each output has a delay line of 2048 words of 72 bits, 64 data bits with 8
SECDED check bits. Bytes are packed big-endian (the first byte in [63:56]). A
frame is one header word followed by ceil((L + 4) / 8) data words holding the
payload and the four CRC bytes, with zero padding in the last word. Every frame
starts on a new word, and no separate descriptor is stored.

The header word layout is given in the following table.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
[63]     closed      written back at frame end
[62]     error       the frame leaves with K30.7
[61]     late        R was raised to R_min
[60]     time error  R was beyond SPAN
[59]     spare       0
[58:56]  status      ingress status code (section 3.2)
[55:48]  path        path [7:0]
[47:16]  R           release time on the local count
[15:0]   length      header length when first written, true length after write-back
=======  ==========  ======================================================

The header word is written with status 0 as soon as the header is complete,
with the stamp already replaced by R. When the frame ends it is written back
with closed set, the error flag, the ingress status and the true payload length
(the byte count after the header less 4). The stored CRC bytes already carry
the correction from stamp to R.

9.2 Room
--------

At the header the writer needs 1 + ceil((L + 4) / 8) free words, taken from the
header's length. A frame that finds no room is dropped and counted (output
counter 3), and it raises the drop alarm. The writer never writes past a word
that the reader has not released. A frame longer than its header says is cut at
its allocation and closed with error, so it never misplaces the next frame.

9.3 End Record
--------------

The reader passes a header to the scheduler as soon as it is written, and with
L at its minimum a frame starts leaving long before it has arrived (a 2048-byte
frame lasts 41.26 µs against LAT_MIN of 1.56 µs). The reader has then used the
header's length before the true length is written back. To settle this, the
writer sends an end record in the cycle after the write-back reaches the RAM.
It holds the header address, the address of the next frame, the true byte count
and the error flag. A reader that holds a frame whose header was not yet closed
ends or aborts that frame by its end record and takes the next frame's address
from it. A reader that meets the write pointer inside an open frame sends K30.7,
counts an underrun (output counter 10) and resumes at the next frame address of
the end record.

9.4 Capacity
------------

The specification promises compensation up to 300 µs per path. The worst case
is a stream of the shortest frames at full load, with one idle per frame. The
following table gives the words that 300 µs of frames occupy at each payload
length.

=======  ===============  ============  ================  ==========================
Payload  Words per frame  Frame period  Frames in 300 µs  Words needed (of 2,048)
=======  ===============  ============  ================  ==========================
64       10               1,580 ns      189.9             1,899
68       10               1,660 ns      180.7             1,808
128      18               2,860 ns      104.9             1,889
256      34               5,420 ns      55.4              1,882
512      66               10,540 ns     28.5              1,879
1024     130              20,780 ns     14.4              1,877
2048     258              41,260 ns     7.3               1,876
=======  ===============  ============  ================  ==========================

Every legal length from 64 to 2048 bytes in steps of 4 was computed, and the
worst case is 64 bytes, at 1,899 of 2,048 words. The remaining 149 words (23.5 µs of 64-byte frames) cover the
lag between writer and reader. The out_port unit testbench (test full) ran this
load and reached a fill of 1,898 words with no frame dropped. A path set beyond
300 µs, up to SPAN, is accepted, but at full load of short frames it can run
out of room, and its frames are then dropped and counted.

10 Output Scheduler
===================

10.1 Slots
----------

The slot grid decides one symbol for every output in four of every five
core_clk cycles, so each output sends one symbol every 20 ns. Every output has
its own copy of the grid, placed next to its scheduler. The copies leave reset
together and step together, so all twelve outputs share one slot timing. In each slot the
scheduler sends, in this order of preference, the next symbol of the frame or
fragment in progress, the start of a due IQ frame, the start of a fragment that
fits (section 10.2), or an idle. After every end symbol one idle is forced.

The reader fetches the next header as soon as the frame ahead of it has
started, so a header waits for no other frame. While L and the mode of an
output stay constant, consecutive release times are at least one minimum frame
(1,580 ns) apart, which is more than H + P_OUT = 1,104 ns, so the next header
is visible in time.

10.2 Fragment Rule
------------------

A control fragment of n bytes may start in slot t only if its start symbol, its
n bytes, its end symbol and one idle, n + 3 slots in all, finish before the next
visible R and within t + H. A fragment is at most 36 bytes, so it takes at most
39 of the 48 slots of H, and the second condition always holds.

In a slot where no IQ frame is due and no idle is forced, and the output's
control-frame queue holds a frame, the scheduler starts a fragment of the
largest n with 1 <= n <= min(36, remaining bytes of the frame) and, when a next
header is visible, 20 (n + 3) <= R - t. So n = min(36, remaining) when no
header is visible or R - t >= 780 ns, and n = floor((R - t) / 20) - 3 otherwise,
and no fragment starts when R - t < 80 ns. The scheduler takes q = floor((R -
t) / 4) from the low ten bits of R - t and forms floor(q / 5) exactly as
3h + floor((h + l) / 5), with q = 16h + l, and registers the length in the
cycle after the start, before the second byte leaves. The fragment is the
frame's last when n equals the remaining bytes. Its end is then K23.7, or K30.7
when a word of the frame was read from the queue with bad parity (section
14.6). A fragment is started whenever the line is free, whether or not the
output's IQ enable is set.

10.3 Proof That an IQ Frame Never Waits
---------------------------------------

1. By the bound of section 7.4, a frame with R < t + H is visible at slot t.
2. A fragment started at t ends, idle included, before every visible R. Any R
   that is not visible lies at or beyond t + H, and the fragment ends by
   t + 39 x 20 ns, before it.
3. A fragment therefore never holds a slot at or after any R, and the start
   symbol of every IQ frame finds the line free of control traffic.

The only waits an IQ frame can have are behind the IQ frame before it on the
same output (the 40 ns rule of section 7.2) and the late and time-error bounds,
which are all counted or fixed by the path's own settings. The proof is this
argument together with the testbench assertion on every output.

10.4 Control Throughput at 90 % IQ Load
---------------------------------------

The specification requires IQ at 90 % of every link's payload. The load90 case
takes this as IQ payload bytes filling 90 % of the line's symbols, so a frame
of payload L is followed by a gap of P - (L + 14) symbols, where
P = ceil(L / 0.9) is the frame period in symbols. A 64-byte frame with its 14
other symbols and one idle carries at most 64 / 79 = 81 % payload, so 90 %
needs payloads of at least 135 bytes (L / (L + 15) >= 0.9).

Each gap first holds the forced idle. Every fragment then needs its bytes plus
3 symbols. The following table gives the control throughput left per link.

=======  ========  ===========  ==============  =============  ==============
Payload  Period P  Gap symbols  Full fragments  Control bytes  Control rate
=======  ========  ===========  ==============  =============  ==============
256      285       15           0               11             15.4 Mb/s
512      569       43           1               36             25.3 Mb/s
1024     1,138     100          2               90             31.6 Mb/s
1536     1,707     157          4               144            33.7 Mb/s
2048     2,276     214          5               195            34.3 Mb/s
=======  ========  ===========  ==============  =============  ==============

At most 36 / 39 of the free symbols carry control bytes, so a link at 90 % IQ
load never carries more than 36.9 Mb/s of control traffic. Both Ethernet ports
can offer far more, and control frames that find no gap are dropped and
counted.

11 Link Alignment
=================

11.1 Gearing
------------

Each side's gearing is brought up once per core or side reset by its own
sequencer, which reads the phase of the divided clock against core_clk and
repeats until the wanted phase is seen (Clock and Reset Plan, section 3). A
wrong phase is corrected by slipping the divider one edge-clock cycle with
CLKDIVF ALIGNWD, with the edge clock stopped around the pulse. A plain retry
would not help, because core_clk is exactly four edge-clock cycles, so the same
restart lands on the same phase. Only when the slip does not give the wanted
phase, or a measurement ends without an answer, is the whole sequence
restarted, with four attempts in all before the side reports a failure. A
relink of one link never stops an edge clock or resets a divider.

11.2 Eye Training and Comma Alignment
-------------------------------------

Each receiver sweeps its DELAYF over its 128 taps of 25 ps (3.2 ns, more than
one 2 ns bit), testing every fourth tap. At each tested tap it waits for the
delay to settle, searches for a comma, and on finding one checks an error-free
window. It then picks the centre of the widest run of good taps, which the
four-tap step places within two taps (50 ps) of the centre of the eye that the
sweep saw. A run cut off by either end of the tap range is centred half an eye
from its inner edge, with the eye taken as one bit less the widest error band.
The chosen tap is checked once more, and the link is declared aligned at the
next comma. A failed check starts a new sweep. The parameters are listed in the
following table.

=============  ==========  ==============================================
Parameter      Value       Meaning
=============  ==========  ==============================================
TAP_PS         25 ps       DELAYF step, 128 taps
SWEEP_STEP     4 taps      distance between tested taps, 32 tested taps
SETTLE_CYCLES  16 sclk     wait after each tap change
COMMA_WAIT     2,304 sym.  search for a comma at one tap, longer than a maximum frame and its idle (2,063 symbols)
TRAIN_SYMBOLS  128 sym.    error-free symbols that pass a tap
COMMA_LIMIT    4,096 sym.  symbols without a comma while aligned before loss
ERROR_WINDOW   256 sym.    window for the error count while aligned
ERROR_LIMIT    8           errors in one window before loss
=============  ==========  ==============================================

11.3 Realignment Time
---------------------

The following table bounds the time from a loss to a realigned link, with every
tested tap taking its longest path: a comma found only at the end of the search
and the error-free window passed. One attempt is the sweep, the move to the
chosen tap, its check and the comma search there.

===================================================  ===========
Step                                                 Worst case
===================================================  ===========
Loss detected (4,096 symbols without a comma)        81.9 µs
Sweep, 32 taps of (128 ns + 2,431 symbols + 136 ns)  1,564.3 µs
Move to the chosen tap, 127 steps of 40 ns           5.1 µs
Check of the chosen tap                              48.8 µs
Comma at the chosen tap                              46.1 µs
One attempt                                          1,664.3 µs
Loss and one attempt                                 1,746.2 µs
Loss and four attempts (three failed checks)         6,739.1 µs
===================================================  ===========

A link that realigns within four attempts therefore does so in 6.74 ms, which
leaves 3.26 ms under the specification's 10 ms limit, and five attempts still
take only 8.40 ms. A check fails only when the eye moved during the sweep or
the line has errors, so repeated failures mean a faulty link, which stays
unaligned and keeps retrying. The sweep tested all 128 taps before the MAC
release, which took 6.4 ms for one attempt and 12.7 ms with one failed check.

11.4 Exact Prior Latency
------------------------

A realigned link returns to its exact prior latency because every term of R and
of the departure slot is unchanged. This rests on the following conditions.

* The local count, the slot grid and the path's L and mode are untouched,
  because a relink resets nothing in core_clk.
* The side's gearing keeps its phase, because a relink stops no edge clock and
  resets no divider, and a side reset brings the gearing back to the same
  wanted phase.
* The new symbol phase is within one bit of the stored one, so the stored phase
  is kept. This holds while the far end's transmit phase has moved by less than
  one bit, which the slow wander of frequency-locked links allows.
* The DELAYF delay enters T_rx in whole bits, so a different tap after the
  new sweep moves the measured phase by at most one bit and is absorbed by the
  rule above.

When the phase has moved by more than one bit, the new phase is stored and
counted (link counter 7), and that path's latency moves by the same amount.
Frames cut by the loss end with TRUNC and leave with K30.7. No other link is
disturbed, because each receiver has its own DELAYF, gearbox and alignment
state.

12 RAM Errors
=============

Every RAM and its response to errors is given in the following table. A single
error is always counted, and corrected where the RAM carries SECDED.

===================  ===========  ======  ===================================================================
RAM                  Protection   Error   Response
===================  ===========  ======  ===================================================================
Delay line, payload  SECDED       single  corrected, output counter 7
Delay line, payload  SECDED       double  frame aborted with K30.7, output counters 8 and 2, reader skips to the frame end, DED alarm
Delay line, header   SECDED       single  corrected, output counter 7
Delay line, header   SECDED       double  line flushed to the writer's next frame start, output counters 8 and 9, DED alarm
Path table entry     SECDED       single  corrected at every lookup, link counter 12
Path table entry     SECDED       double  entry taken as disabled, frames of the path discarded, link counters 13 and 9, DED alarm
Counter RAM          byte parity  any     counter continues from the value read, global counter 8, parity alarm
MAC receive FIFO     byte parity  data    frame dropped in every queue, port counters 13 and 11
MAC receive FIFO     byte parity  header  FIFO flushed, port counter 10
Control-frame queue  byte parity  data    frame sent with K30.7 on its last fragment, link control counter 9 and output counter 13
Control-frame queue  byte parity  header  queue flushed, output counter 15
Reassembly buffer    byte parity  data    frame dropped at the copy into the MAC, link control counters 7 and 8
Reassembly buffer    byte parity  header  buffer flushed, link control counter 6
MAC transmit FIFO    byte parity  data    frame sent with TX_ER on its last byte, port counters 23 and 20
MAC transmit FIFO    byte parity  header  FIFO flushed, port counter 21
===================  ===========  ======  ===================================================================

RAM contents are never scrubbed. An error in a path entry stays until the host
rewrites the entry, so it is corrected and counted at every lookup. The INJECT
register inverts one chosen bit, or two neighbouring bits, of the next word
written to a chosen RAM, so error handling can be exercised on hardware as well as
in simulation (Interface Specification, section 3.3).

13 Resets
=========

13.1 Domain Resets
------------------

The following table gives what a reset of each domain alone does in
mid-traffic.

========================  ==================================  ==================================================================
Domain                    Source                              Effect when reset alone
========================  ==================================  ==================================================================
PLL and reference         PLL lock loss                       As RESET_N, because every internal clock stops or moves. The lock loss resets core_clk, mac_tx_clk and reg_clk together.
core_clk                  RESET_N, PLL lock loss              Whole slice. Registers and counters return to their reset values, outputs are disabled, both sides are brought up again, every link realigns, the time base must be re-armed and frames in flight are lost. Path-table RAM keeps its contents. The RGMII receive delays are loaded with their built-in value in the first cycle after the reset.
sclk of one side          CTRL.side_reset, core reset         The six links of that side lose alignment, cut frames end with TRUNC, the side is brought up to the same phase and the links realign. The other side, the delay lines and the slot grid run on, so departures resume in the same slots. The output schedulers and control-frame queues of the reset side are not stopped or flushed. A control frame whose fragments are in progress when the reset lands is lost on the line, its remaining fragments leave as continuations that the link partner drops as out of sequence, and the next frame starts with a first fragment.
one link's alignment      loss, LINK_CTRL relink or enable    That link realigns within the specification's 10 ms and returns to its prior latency (section 11.4). Other links are untouched.
mac_tx_clk                CTRL.mac_reset, RESET_N, PLL lock   Both RGMII transmitters stop at once, one mac_tx_clk cycle after the reset reaches the mac_tx_clk side, because it passes a registered copy for each transmitter. A frame in progress is cut short without its FCS, so the PHY's receiver drops it, and it is not sent again. A frame counts as in progress from its first preamble byte, so one whose start was only decided when the transmitter's copy of the reset asserted stays whole in the FIFO. A reset that lands after the first preamble byte but before the first frame byte leaves one to seven preamble bytes, or the preamble and the SFD, on the pins, and that burst is the cut frame. The frames committed behind it stay in the transmit FIFOs, and the first of them starts in the first cycle after the transmitter's copy of the reset is released, its SFD 96 ns after the release at the mac_tx_clk synchronizer. The SYNC edge search pauses until the capture window holds only samples taken after the reset, so no false edge is seen and an edge inside that time is not captured. The local count of mac_tx_clk is reloaded at the next midway edge.
rgmii_rx_clk of one port  ETH_CTRL.rx_reset, RXC loss         The receive state machine of that port returns to idle, a partial frame is dropped and counted (port counter 4), and frames already committed to the receive FIFO are forwarded. Nothing is accepted from the pins until the reset ends. The other port and every link run on.
reg_clk                   RESET_N, PLL lock loss              SPI port and register bus return to idle, MISO is released and a transfer in progress is dropped. Configuration in core_clk is kept. The slice offers no reset of reg_clk alone.
========================  ==================================  ==================================================================

The mac_tx_clk reset request is held for eight core_clk cycles and taken into
mac_tx_clk through two flops. RXC loss is no RXC edge for 64 mac_tx_clk cycles.
The slice offers no reset of reg_clk alone, because it would serve no purpose.
A register that reset reg_clk would be written through the very port it
resets, and the host already returns that port to idle from any state by
raising CS_N, since a transfer cut short by CS_N is dropped. reg_clk holds no
configuration, and the bridge answers every request that core_clk leaves
unanswered within its time-out, so no reg_clk state can stay stuck. The
reg_clk reset therefore comes only with RESET_N or a PLL lock loss. The
register unit testbench still applies it alone, in mid-transfer and with an
access in the first cycle after it (Interface Specification, section 6).

13.2 Transfers in Reset
-----------------------

No port accepts a transfer while the logic behind it is in reset. A receiver
delivers no symbol while its side or the core is in reset. The router, the
crossbar and the writer hold their valid and start flags clear in a core reset.
A transmitter whose core side is in reset accepts no symbol and its line side
drains whole symbols, then holds the pad low. The register bridge answers a
host access that arrives during a core reset at once, with read data
0xFFFFFFFF and the write dropped, and it never executes a request that was left
open across a core reset. The access rules in the first cycle after a reset are
given in the Interface Specification, section 6.

14 Ethernet and Timing Messages
===============================

14.1 Ports
----------

Each MAC runs RGMII at 1000 Mb/s only, and the PHY adds the RGMII clock delays
(an assumed PHY mode). RXC reaches the IOLOGIC through the primary clock tree,
so every receive data input and RX_CTL passes a DELAYF and an IDDRX1F clocked
by RXC. The DELAYF starts at the built-in value of its SCLK_CENTERED mode and
can be moved by the host (ETH_DELAY, External Interface Timing, section 5.2).
The rising edge carries the low nibble and RX_DV, the falling edge the
high nibble and RX_DV xor RX_ER. The receiver takes any number of preamble
bytes and the SFD (0xD5), then frame bytes until RX_DV falls. The transmitter
sends seven preamble bytes, the SFD and the frame through ODDRX1F cells on
mac_tx_clk, with TXC forwarded by an ODDRX1F, and keeps at least 12 idle byte
times between frames. It sends exactly the length in the frame's header and
never pads. A frame under 64 bytes cannot reach it, because the reassembly
drops it (section 14.4). A port is enabled by ETH_CTRL.enable, which also
releases the PHY reset pin.

A received frame is checked as it arrives. A frame with an FCS error or RX_ER,
a runt (under 64 bytes from destination address through FCS) or an oversize
frame (over 1,522 bytes, the maximum with one 802.1Q tag) is dropped and
counted. A good frame is committed whole to the port's receive FIFO of 4 KiB,
which crosses into core_clk as an asynchronous FIFO and delivers 16 bits per
core_clk cycle, because a byte per cycle (62.5 MB/s) is only half of line
rate. A frame that meets a full receive FIFO is dropped and counted.

14.2 Control-Frame Record
-------------------------

The receive FIFOs, the control-frame queues, the reassembly buffers and the
transmit FIFOs hold whole frames in 18-bit words. Bits 15 to 0 carry two frame
bytes (the even byte in bits 7 to 0) and bits 17 and 16 their even parity. A
frame is three header words followed by its bytes from the destination address
through the FCS, and an odd length leaves the last upper byte 0. The header
fields are given in the following table.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
10-0     length  bytes from the destination address through the FCS
11       ptp     IEEE 1588 event message (section 14.5)
12       vlan    the message follows one 802.1Q tag
13       port    receiving RGMII port, in the control-frame queues only
47-16    stamp   ingress time, local count in ns at the pin (section 14.5)
=======  ======  ==============================================================

A frame is written first and committed with its header, so a reader never sees
a partial frame. Every reader checks the parity of each word it reads. A data
word with bad parity is counted, and the frame is marked bad at that reader
(section 14.6). A header word with bad parity empties the whole RAM, counted,
so a reader never loses its place.

14.3 Forwarding
---------------

Each port has its own forwarder in core_clk, which reads its receive FIFO at
16 bits per cycle. A frame whose destination address has the I/G bit set
(broadcast and multicast) goes to the port's flood mask (ETH_FLOOD). Any other
frame goes to the link mask of the lowest valid entry of the 16-entry address
table (ETH_DA) that holds its destination address, and a frame that matches no
entry is dropped and counted. A frame whose flood mask or address-entry link
mask is empty also counts as having no destination (port counter 8).

A forwarder takes all the queues of its mask at once, or waits until none of
them is being written by the other port's forwarder, so neither can hold one
queue while waiting for another. When both want a queue in the same cycle, the
one that did not win last time goes first, so the order between the ports is
free. A queue whose free space is below the frame's three header words and
ceil(length / 2) data words is left out and counts a drop, and a frame that no
queue takes is counted at the port. The frame is then written to every taken
queue in parallel while its FCS is checked, and a frame whose check fails is
dropped in every queue and counted.

14.4 Control-Frame Queues and Reassembly
----------------------------------------

Every output has a control-frame queue of 2 KiB, one DP16KD, next to its
scheduler. The queue presents its head frame byte by byte, and the scheduler
cuts it into fragments by the rule of section 10.2.

Every receiver reassembles the control fragments of its link in a buffer of
2 KiB. K28.2 opens a frame and K28.0 continues it. A continuation without an
open frame, or a K28.2 while a frame is open, is a fragment out of sequence,
and the open frame is dropped. At K23.7 the FCS residue and the length are
checked, and a good frame is committed with the arrival time of its first
fragment's start symbol as its stamp. A frame under 64 bytes or over 1,522
bytes from the destination address through the FCS is dropped and counted (link
control counter 2), so a short frame from a link is never padded or forwarded.
A fragment without bytes opens, continues and ends no frame. A frame ended by
K30.7 or by a loss of alignment, a bad frame and a frame larger than the free
space are dropped and counted.

LINK_CTRL.eth_port names the port that sends the control frames of a link. The
transmit arbiter of each port serves the reassembly buffers of its links in
round-robin order, one whole frame at a time, and moves each at 16 bits per
cycle into the port's transmit FIFO of 4 KiB once the FIFO has room for the
whole frame. The frame's FCS is checked during the copy, and a frame that fails
is dropped and counted.

14.5 Timing Messages
--------------------

An IEEE 1588 event message over Ethernet has EtherType 0x88F7, directly after
the source address or after one 802.1Q tag, and a messageType of 0 to 3 (Sync,
Delay_Req, Pdelay_Req, Pdelay_Resp). Its correctionField (frame bytes 22 to 29,
or 26 to 33 behind a tag, big-endian, ns times 2^16) is increased on egress by
the residence time, and the FCS is updated incrementally for the change. The
residence time is the egress time less the stamp in the frame's header, both
in local-count ns at the pins, added as an unsigned 32-bit value.

The four time points are given in the following table.

===============  ==================================================  ==========
Point            Event at the pin                                    Resolution
===============  ==================================================  ==========
Link ingress     first bit of the first fragment's start symbol      exact, on the 2 ns bit grid (section 6.2)
Link egress      first bit of the first fragment's start symbol      exact, the slot time
RGMII egress     TXC rising edge that launches the SFD's low nibble  exact, mac_tx_clk is synchronous to the local count
RGMII ingress    RXC rising edge that carries the SFD's low nibble   8 ns, see below
===============  ==================================================  ==========

RGMII receive events are carried into mac_tx_clk, which runs on the local
count (mac_time, section 6.1), so an RGMII ingress stamp is resolved to one
mac_tx_clk period. The SFD is flagged in RXC, the flag crosses into mac_tx_clk
through two flops, and the stamp is mac_time at its arrival less a fixed
latency. The stamp then returns to RXC through a handshake and is written into
the frame's header at commit. The SFD flag changes two RXC periods after the
RXC edge that carried the SFD, the first mac_tx_clk edge takes it 0 to 8 ns
later, and the stamp is mac_time of the following edge less 29 ns, which is
28 ns and the built-in DELAYF delay (39 taps, 975 ps) rounded to whole ns. The
stamp therefore lies within (-4, +4] ns of the true pin time, plus 1.6 ps of
drift at 100 ppm over two periods. On the device a fixed bias b from the
routed delay of the flag, the 25 ps of that rounding and any difference
between the RXC insertion delay and the built-in delay moves the window to
(-4 + b, +4 + b] ns. Taps moved by the host are not followed by the stamp, and
the host accounts for them (External Interface Timing, section 5.3). The
testbench has no RXC insertion, so there the window is (-5, +3] ns. The worst
error of a residence time
is the ingress error, because the other three points are exact.

The correction is made in an eight-byte window on the frame's byte stream, in
the control-frame queue for link egress and in the transmitter for RGMII
egress. When the last correctionField byte enters the window, all eight are
replaced by their sum with the residence time, and the XOR difference is run
through a CRC register that starts from zero. The register's value is XORed
into the FCS bytes as they leave, which is the incremental update of section
5.2, so an error already in the frame is never masked.

14.6 Error Checks
-----------------

The FCS travels end to end and is checked where a frame enters the slice, at
RGMII receive and at link reassembly. Inside the slice every RAM word carries
byte parity, and a frame in which any data word is read with bad parity is
marked at the next point where that is possible, so the far end drops it. The
FCS is never recomputed, so an error that parity misses (two bits in one byte)
still fails the far end's FCS check. The checks and their outcomes are given in
the following table.

========================  ======================  ==========================================================
Check                     Where                   Failed frame
========================  ======================  ==========================================================
FCS, RGMII receive        receiver, before FIFO   dropped, port counter 4
FCS, link reassembly      receiver, at K23.7      dropped, link control counter 1
Parity, receive FIFO      forwarder               dropped in every queue, port counters 13 and 11, also when an address word fails and the frame finds no destination or queue
Parity, queue             queue                   sent with K30.7 on its last fragment, link control counter 9 and output counter 13
Parity, reassembly        transmit arbiter        dropped, link control counters 7 and 8
Parity, transmit FIFO     transmitter             sent with TX_ER on its last byte, port counters 23 and 20
========================  ======================  ==========================================================

A frame that arrived with a bad FCS and is forwarded (for example a control
frame that another slice sent with K23.7) keeps its bad FCS through the
incremental update.

14.7 Throughput
---------------

Each forwarder, queue write port, arbiter and FIFO moves 16 bits per core_clk
cycle, 125 MB/s, which is more than the 123.4 MB/s of frame bytes that a port
delivers with 1,522-byte frames at the minimum gap and more than the 95.2 MB/s
of 64-byte frames, whose three header words take the forwarder 35 cycles
(560 ns) against an arrival every 672 ns. A forwarder therefore keeps pace with
its port except while it waits for a queue held by the other port, which lasts
at most one maximum frame (764 cycles, 12.2 µs). The receive FIFO of 4 KiB
holds that wait. The links take control traffic only in their gaps (section
10.4), so at full IQ load the queues fill and frames are dropped and counted
at the queues, as the requirements allow.

15 SYNC Capture
===============

SYNC is sampled by an IDDRX1F on mac_tx_clk, which gives four samples per
core_clk period, so its rising edge is located to 4 ns. The samples are handed
to core_clk through a window that is reloaded on the mac_tx_clk edge midway
between core_clk edges. The time of the edge is the local count less the
capture pipeline, and it is taken as the end of the 4 ns sample interval in
which the edge fell.

The host writes TB_PROG and sets CTRL.tb_arm. The first SYNC edge after that
loads offset = TB_PROG - t_sync and sets tb_loaded. An edge in the same cycle as
the arming write is taken as having reached the pin before the write and is not
used. Every edge after the first since a core reset is compared with the edge
before it plus SYNC_PERIOD, whether or not the time base is armed or loaded, and
a difference beyond 8 ns counts a sync error (global counter 1) and raises the
sync alarm. Edges never reload the offset unless the time base is armed again.

The sync pulse is assumed to be launched from the reference at both ends of
every link. The following table gives the budget for the alignment of the two
ends' time bases, and figures marked assumed are not the slice's own.

======================================  ===========  =====================
Term                                    Value        Status
======================================  ===========  =====================
Capture quantization, each end          0 to 4 ns    design
SYNC board skew between the two ends    +/- 2 ns     assumed
Input pad and IDDRX1F delay difference  not yet set  release run record
Alignment error of the two ends         +/- 6 ns     assumed, sum of the above
Stamp check tolerance                   20 ns        design
Sync error threshold                    8 ns         design
======================================  ===========  =====================

The alignment error enters every delay record D as a false asymmetry, and it
stays well inside the stamp check's one symbol. The sync error threshold of
8 ns leaves 4 ns for board skew drift above the 4 ns quantization.

16 Hitless Path Remap
=====================

16.1 Shadow Configuration
-------------------------

Everything that decides where a frame goes and when it leaves is held in two
banks, and one bit (STATUS.active_bank) names the bank in use. A remap is
written into the other bank, the shadow, and takes effect at one swap. The
banked fields are given in the following table, and their addresses are in the
Interface Specification, section 3.

==========================  ===============================  ==============================================
Field                       Where it lives                   Used for
==========================  ===============================  ==============================================
Path entry (mask, enable)   router path table, 256 per bank  outputs of a frame, looked up at its path byte
Output enable               register file, per output        whether the writer accepts the frame
Output source link          register file and crossbar       the lane the output's selector takes
Output mode                 register file, per output        R formula of section 7.1
Output latency L            register file, per output        R formula of section 7.1
==========================  ===============================  ==============================================

After configuration and after a core reset, bank 0 is active, both banks of
every output hold their reset values and the path-table RAM keeps its contents.
Until the first swap command after that, a host write to either bank is taken
as in release 1.0, and a write to the active bank changes the running
configuration with the outcomes of the Interface Specification, section 5. The
first swap command turns on the bank protection (STATUS.bank_protect), which
stays on until the next core reset. From then on a write to the active bank,
or to either bank while a swap is armed or pending, is refused, so the running
configuration changes only at a swap.

16.2 Swap
---------

A swap is commanded at once (CTRL.bank_swap) or at a time T of the local count
(SWAP_TIME, then CTRL.swap_at_time). A timed swap is taken at the end of the
first core_clk cycle whose local count v satisfies (v - T) mod 2^32 < 2^31,
from the cycle of the arming write on, so a T already passed when the command
arrives is taken at the end of that write's cycle. An immediate swap is taken
at the end of the cycle in which the write reaches the register file, and a
write that sets both bank_swap and swap_at_time swaps at once.
CTRL.swap_cancel disarms a timed swap that has not been taken, and has no effect
in the cycle of the swap or later. A cancel that reaches the register file in
the cycle whose end would take the swap wins. A core reset disarms it too.
SWAP_LAST holds the local count of the last swap cycle, so the host can see
whether a timed swap came at T or later. The local count moves in steps of
16 ns, so a timed swap taken on time has SWAP_LAST from T + 16 to T + 31 ns.

The first cycle in which STATUS.active_bank holds the new bank is the swap
cycle. Every router sees the change SWAP_ROUTER cycles after it, in cycle s. A
frame whose first header byte reaches the router's input register in cycle s or
later uses the new bank, and one whose first header byte arrived earlier uses
the old bank to its end. The router samples the bank once per frame, as release
1.0 does. A frame is in progress at s when its first header byte came before s
and its end comes in s or later.

Each frame carries its bank on its lane with every beat. An idle beat carries
the router's bank input delayed by the lane latency, so the bank on a lane
changes once per swap. A beat that a router takes in cycle c reaches the
crossbar's selection stage in cycle c + 13. The swap marker reaches the
selection stage in cycle s + 12, with the beats that the routers took in cycle
s - 1, one cycle ahead of the first beat that can carry the new bank.

=============  =========  ====================================================================
Figure         Value      Meaning
=============  =========  ====================================================================
SWAP_ROUTER    2 cycles   from the swap cycle to the routers' bank input, cycle s
Lane latency   13 cycles  from the router's input register to the selection stage
Marker         s + 12     cycle in which the marker is at the selection stage
Completion     41.6 µs    longest time from the swap cycle to swap_pending clear (section 16.4)
=============  =========  ====================================================================

16.3 Selection and Release Across a Swap
----------------------------------------

An output is unchanged when its source link is equal in both banks. Its
selector keeps its lane and takes every frame start on it, whatever the
frame's bank. The writer takes the frame's enable, mode and L from the frame's
own bank, so a latency or mode change on an unchanged source needs no change of
lane. An output whose four settings are equal in both banks sees no change at
all.

An output is changed when its source link differs between the banks. In the
marker cycle its selector applies the release 1.0 between-frames test to the
old lane's beat of that cycle. When no frame addressed to the output (its own
mask bit set) is in progress on the old lane, it serves the new lane from the
next cycle. Otherwise it stays on the old lane until that frame has ended and
moves in the cycle after the end. A frame on the old lane that is not addressed
to the output never holds the selector. When such a frame is open on the output
as the selector moves, it is ended there with an abort, which the writer
ignores because the frame does not carry its mask bit. On the new lane it takes the first
start tagged with the new bank. A start on the new lane tagged with the old
bank and addressed to the output is blanked. A frame is therefore routed,
selected and timed wholly under one configuration.

The writer accepts a start in the cycle after an end, because two lanes give no
idle gap between one frame's end and the next one's start. On one lane an end,
an idle and a start keep three cycles apart. The selector emits only whole
frames and no start while a frame it emitted is open, so the writer is always
ready for a start. A writer that is not is a fault, which the writer's lost
start strobe and a simulation assertion show.

16.4 Completion
---------------

STATUS.swap_pending is set in the swap cycle. It is cleared when every router
has ended the frame it had in progress at s, every output serves the new bank,
and the last old-bank frame's last header byte has reached its writer, so the
old bank is not released while a writer can still read it. The register file
clears it in the fifth cycle after both the routers' old frames have reached
their lanes and every output serves the new bank, which covers the three
crossbar stages and the writer's copy of its settings. A router with no
frame in progress is done at once. A frame is ended by its end symbol, by the
length limit of section 3.2 (2,060 bytes, 41.2 µs at 50 MB/s) or by a loss of
alignment, so swap_pending clears at most 41.6 µs after the swap cycle. When it
clears, the old bank becomes the shadow and can be written again.

16.5 Refused Writes and Commands
--------------------------------

While STATUS.bank_protect is set, the following are refused. A refused write
changes nothing and a refused command has no effect. Each is counted by global
counter 3 (Interface Specification, section 4.2). Reads are never refused.

=====================================================  =======================================
Request                                                Refused when
=====================================================  =======================================
PATH, OUT_CTRL or OUT_LATENCY write to bank b          b is the active bank
PATH, OUT_CTRL or OUT_LATENCY write to either bank     a swap is armed or pending
SWAP_TIME write                                        a swap is armed or pending
CTRL.bank_swap or CTRL.swap_at_time                    a swap is armed or pending
=====================================================  =======================================

A swap command while bank_protect is clear is never refused, because no swap
can then be armed or pending. An error injection armed for a path-table write
waits for the next write that is taken.

16.6 Hitless Rule
-----------------

An output takes one lane at a time, at up to 62.5 MB/s against 50 MB/s per
lane, so it cannot receive the old source's last frame and the new source's
first frame at once. A remap is hitless when the far ends' frames meet the
three conditions of the following table at every router and output that the
remap changes. A path changes when its entry differs between the banks or when
an output in its mask changes its source, mode or L.

===  ==========================================================================================
No.  Condition
===  ==========================================================================================
1    Every frame sent for the old configuration on a changed path reaches its router before s, and one addressed to a changed output has also ended there before s.
2    Every frame sent for the new configuration on a changed path reaches its router at s or later.
3    On every output whose source, mode or L changes, the first new-bank frame's R is at least 40 ns after the end symbol's slot of the last old-bank frame.
===  ==========================================================================================

Condition 3 is the departure rule of section 7.2 seen from the new frame. Where
R falls, the far end leaves a gap of at least (L_old - m_old D_old) -
(L_new - m_new D_new) before its first new frame, with m the mode (0 or 1) and
D of the frame's source link, so a change from mode 0 to mode 1 counts as a
fall of D. The slice guarantees the following, and the remap testbenches check
each statement frame by frame against the reference model:

- A path that the remap does not change loses no frame, and each of its frames
  leaves in exactly the slot it would have taken without the remap.
- A changed output sends only whole frames, each from one source and at the
  release time formed from its own bank's mode and L.
- A remap that meets the three conditions loses no frame and delays none.
- A remap that breaks them loses or delays only frames of the paths it changes,
  and each such frame is counted. A frame of the old configuration that meets
  the new bank, or the reverse, is discarded for its path and counted by link
  counter 9 when its entry is disabled there. A start lost at a changed output
  is counted by that output's remap counter and raises the drop alarm. A lost
  start is one that the selector blanks, or one tagged with the new bank and
  addressed to the output that passes on the new lane while the selector still
  serves the old one. A frame that leaves more than one symbol after its R,
  because its R fell inside the frame ahead (section 7.2), is counted by the
  same remap counter.

16.7 Remap Procedure
--------------------

The far ends of the links must stop the old paths and start the new ones so
that the swap falls between them at every router. The timed procedure needs
the time base loaded and D valid on every old and new source link. A router
takes a frame's first header byte 149 to 168 ns after the frame's start symbol
reaches the receive pin, and a frame's end symbol no later than 168 ns after
it reaches the pin. These figures come from the top-level simulation runs of
release 1.0, and the reference model places each frame's cycle s from them.
Launch
times on the far end's time base are converted to the local count by
subtracting offset[31:0], as the stamp check does. The procedure is the
following sequence of register accesses.

1. Read STATUS and wait until swap_pending and swap_armed are clear.
2. Write the shadow bank b (the bank that STATUS.active_bank does not name) so
   that it holds exactly the new configuration. This is every path entry of
   every router that differs from the new configuration, disabling the entries
   it does not use, and OUT_CTRL and OUT_LATENCY of bank b for all twelve
   outputs, because the shadow still holds the configuration of two swaps ago.
   An output meant to stay unchanged gets the values of the active bank. A full
   rewrite of every entry takes 34.4 ms at 5 MHz (3,072 writes of 11.2 µs).
3. Read back the shadow entries if wanted. A refused write shows in global
   counter 3.
4. Agree with the far ends on the launch time E of the end of each changed
   path's last old frame, on the local count. Then T is at least
   max over the old sources of (E + D) + 160 ns, and each new source starts its
   first new frame at the far end at T - D or later, with D of its own link.
   The routers see a swap taken at T between T + 48 and T + 64 ns, after the
   16 ns quantization of the local count, the swap cycle and SWAP_ROUTER. The
   old end reaches its router by E + D + 20 + 168 ns, with 20 ns of error in D,
   which is 20 ns ahead of T + 48. The new start's first header byte reaches
   its router no earlier than T - 20 + 149 ns, which is 65 ns after T + 64.
   For equal D the least spacing
   between the old end and the new start at the far ends is 160 ns, which fits
   the idle gap of about 173 ns between 64-byte frames at 90 % load. Where R
   falls, the gap of condition 3 is added.
5. Write SWAP_TIME = T, then CTRL.swap_at_time. The arming write must reach
   the slice before T, and two SPI writes take 22.4 µs at 5 MHz. For a remap with
   no traffic on the changed paths, CTRL.bank_swap swaps at once.
6. Read STATUS until swap_pending is clear. Then read SWAP_LAST, which must not
   be later than T + 31 ns (section 16.2), the remap counter of every changed
   output, link counter 9 of every changed source, output counter 6 and global
   counter 3. Unchanged counts confirm a hitless remap.

A frame of a changed output's new source appears at the output pin at its own
R, which is later than T by about L.

16.8 Cases Around a Swap
------------------------

The outcome of each event that can meet a swap is given in the following table.

==========================================  ==============================================================================
Event                                       Outcome
==========================================  ==============================================================================
Swap in the cycle of a first header byte    The frame whose first header byte reaches the router's input register in cycle s uses the new bank, and one in s - 1 the old bank.
Second swap before the first completes      Refused and counted (section 16.5). The first swap completes normally.
Shadow write while a swap is pending        Refused and counted. The host writes after swap_pending clears.
Cancel racing the timed swap                A cancel that reaches core_clk before the swap cycle disarms the swap. One in the swap cycle or later has no effect, and swap_pending shows the swap.
Core reset                                  An armed swap is disarmed and a pending one is abandoned. Bank 0 is active, bank_protect clears, both banks of every output return to their reset values and the path-table RAM keeps both banks.
Side reset while armed                      The swap stays armed and is taken at T. The side's links realign and their frames after the swap use the new bank.
Side reset while pending                    The routers of that side end their frames in progress with TRUNC, which ends them for completion, and the swap completes.
reg_clk reset                               An armed or pending swap is kept, because the configuration lives in core_clk. A transfer cut by the reset is dropped, as in release 1.0.
Relink of the old source                    The old source's frame in progress ends with TRUNC, so the changed output moves to the new source. The truncated frame is counted by link counter 5 and not as a remap loss.
Relink of the new source                    The changed output moves at the marker as usual and waits on the new lane until the link sends its first new-bank frame. swap_pending does not wait for that frame.
Remap into mode 1 while D is not valid      Taken. Frames in mode 1 use their unchecked stamp until D is valid (section 7.3), as in release 1.0.
Remap into mode 1, time base not loaded     Taken. Every frame of the output is refused and counted by output counter 6, not by the remap counter.
Single-bit error in a shadow path entry     A host read returns the corrected entry. After the swap each lookup of it is corrected and counted (link counter 12), as in the active bank.
Router that never sees another frame        A router with no frame in progress is done at once. A frame in progress ends by its end symbol, the length limit or a loss of alignment, so completion never waits on a link's next frame.
==========================================  ==============================================================================
