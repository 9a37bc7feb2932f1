# Reference Model

## 1 Design

The package `fhs_model` is a bit-exact model of the slice's IQ path, written for Python 3.11 with the standard library only. From a stimulus file and the testbench log it predicts every output frame: its departure slot, its bytes from header to CRC, and whether it ends with K29.7 or K30.7. It also keeps the counters that those frames produce.

The same package checks the Ethernet ports and the control traffic (sections 7 to 10). Those checks follow every Ethernet frame from the PHY pins to the link outputs, and every control frame from a link partner to the RGMII transmit pins, and they are exact wherever the design is synchronous.

The model takes from the log only what it cannot know in advance. These are the epoch of each core reset, the phase each link aligned to, the loaded time-base offset, the TX slot origin and the true pin time of every start symbol. Routing, release times, late and time-error handling, delay-line room, source changes, bank swaps, egress stamps and the incremental CRC all follow from the stimulus. A frame that arrived with a bad CRC leaves with a bad CRC, because the egress CRC is derived from the received CRC bytes and never recomputed.

## 2 Commands

The commands below are run from the repository root with `PYTHONPATH=tests/model`.

| Command | Result |
|---|---|
| `python3 -m fhs_model.compare STIM LOG` | one line per mismatch, the `record:` lines of an Ethernet case, then `N passed, M failed` |
| `python3 -m fhs_model.gen [NAME ...]` | stimulus files in `tests/cases/` |
| `python3 -m fhs_model.ideal STIM LOG` | the log of a faultless slice, for testing `compare` |
| `python3 -m fhs_model.crc` | CRC self-check against full recomputation |

`compare` exits with 0 only when every predicted frame was seen once with the right bytes, end symbol and departure, no other frame was seen, every read expectation held and no scheduler violation was logged. It exits with 1 on any failed check. It exits with 2 when the stimulus or log cannot be parsed or when the log lacks an epoch, txslot, rxphase, rx or offset record that the prediction needs, or, in an Ethernet case, every ethin, cfrx or rxcommit record.

A mismatch line names the output, the frame by its stimulus line (`stim:120`) or log line, the field, the expected value and the value seen. Each predicted frame, read expectation, unexpected frame and model issue counts as one check.

## 3 Stimulus Flags

The frame flags of a stimulus are read as shown in the following table. The testbench must drive them the same way, because the egress bytes depend on it.

| Flag | Line behaviour | Ingress status |
|---|---|---|
| `crc_err` | bit 0 of the first CRC byte is inverted | CRC |
| `code_err b` | byte b, counted from header byte 0, is sent as an invalid code group | CODE |
| `trunc n` | only the first n bytes after the start symbol are sent, then the end symbol | LEN |
| `abort` | the end symbol is K30.7 | TRUNC |

A byte sent as an invalid code group is not compared on egress. A truncated frame is compared only in its path, stamp and the payload bytes that were sent.

## 4 Timing Uncertainty

A host write lands at an instant that the model knows only to a window, and a frame reads its settings at an instant inside a window after its arrival. The windows are the `APPLY_*`, `DECIDE_NS`, `READ_AHEAD_NS`, `TB_LOAD_NS`, `SWITCH_GUARD_NS` and `RELEASE_GUARD_NS` constants in `constants.py`. Where a change and a frame that depends on it overlap, the model reports an `ambiguous` issue for that frame rather than guess, and the check fails. The generator keeps every scenario clear of such overlaps, and each generated case passes against its ideal log with no issue.

Frames whose end symbol could be cut by a core reset or by the end of the run are optional. They are matched if they appear and are not checked.

The testbench performs a relink or side reset event as a LINK_CTRL or CTRL write, which its host starts once the transfer before it has ended. The model lands the write like a host write from that start and takes the loss of alignment at the late end of the window. A control frame from a link partner that still has a fragment on the line inside the window may be reassembled or aborted, and its counts are left open.

## 5 RAM Error Injection

The model follows the INJECT register for the delay lines and the path tables. An injection hits the first write
of the named RAM after the INJECT write lands, or the first header-word write when header-only is set. The landing
window and the delay-line write times are in `constants.py` (`INJECT_*` and `WRITE_*`), measured on the design.
The outcomes that the model predicts are given in the following table.

| Injection | Outcome |
|---|---|
| single bit, delay line or path table | frame unchanged, corrected count of that RAM |
| double bit in the header word of a frame alone in its delay line | frame flushed (no tx record), ded and flush counted, fill back to 0 |
| double bit in payload word k | K30.7 at payload byte 8k, ded and aborted counted |
| double bit in a path entry | entry treated as disabled, uncorrectable counted |
| bit number above 71 | nothing |

A double error on a frame that is not alone in its delay line, or one whose write cannot be placed inside the
window, is reported as a model issue rather than guessed, so a scenario must avoid it.

## 6 Assumptions

The points below are not settled by the interface description. They are listed in `model.ASSUMPTIONS` and must be revisited when it settles them.

- A core reset returns every register and counter to its reset value, and the path entries keep theirs.
- The router checks the header length before the path entry.
- An output's sent counter counts aborted frames too.
- A default stamp uses the true pin time in whole ns, rounded down. Generated cases give every stamp explicitly.
- A frame cut by a relink ends after an unknown number of bytes.
- A side reset stops that side's transmitters for up to `SIDE_TX_DOWN_NS` from the early end of its landing window, so IQ frames leaving then are not judged. The Ethernet checks take the sinks' own decode windows instead (section 8.5).

## 7 Ethernet Formats

### 7.1 Frame Builder

The PHY models and the link partners send frames that both the testbench and the model build from a length N (DA through FCS), a seed S and the options below. Every byte k of the body that no option sets is `g(S, k) = (167 S + 13 k + 59 (k >> 8)) mod 256`, and the FCS is the CRC-32 of the body, least significant byte first. The fields are placed as given in the following table, and a field that falls beyond byte N - 5 is cut off.

| Option | Bytes | Value |
|---|---|---|
| `da HEX12` | 0 to 5 | the address, most significant byte first; without it g(S, k) with bit 0 of byte 0 cleared |
| `sa HEX12` | 6 to 11 | as `da`; without it bit 0 of byte 6 is cleared |
| `tag HEX4` | 12 to 15 | 0x8100 and the TCI; the EtherType then moves from byte 12 to byte 16 |
| `type HEX4` | EtherType | the value; without `type` or `ptp` it is 0x88B5 |
| `ptp T corr HEX16` | EtherType on | 0x88F7, then T, 0x02, 0x002C, four zero bytes and the 8-byte correctionField (bytes 22 to 29, or 26 to 33 behind a tag) |
| `fcs_err` | N - 4 | bit 0 inverted after the FCS is formed |

A message type T of 0 to 3 is an event message, whose correctionField the slice increases by the residence time in ns times 2^16, with the FCS updated incrementally. Other types pass unchanged.

### 7.2 Stimulus Lines

The Ethernet lines of a stimulus are listed in the following table. Times are simulation ns, as for the IQ lines.

| Line | Meaning |
|---|---|
| `phy P phase_ps X` | first RXC rising edge of port P at X ps (0 to 7999) |
| `phy P ppm_at T PPM` | RXC at 125 MHz x (1 + PPM 1e-6) from T, -200 to 200 ppm |
| `phy P stop T DUR` | RXC, RX_CTL and RXD low from T for DUR ns; a frame cut after its SFD is an RXC loss |
| `eth P T len N seed S [options] [rx_er B] [pre K] [gap G] [after_reset]` | a frame from the PHY of port P, at the first RXC edge at or after T that lies G byte times (12 or more) after the port's previous frame, with K preamble bytes (7); with `after_reset` at the first RXC edge after the port's receive reset has been seen and has ended |
| `cfrm ID len N seed S [options]` | the bytes of control frame ID, sent only by `frag` lines |
| `frag L T ID OFFSET COUNT first\|next more\|last\|abort [flip B] [code_err B]` | bytes OFFSET to OFFSET + COUNT - 1 of frame ID as one fragment on link L; `flip` inverts bit 0 of fragment byte B, `code_err` sends it as an invalid code group |

Frames of one port, and the IQ frames and fragments of one link, are sent in the order of time and stimulus line, each after the one before it.

Two lines of the IQ format serve the domain resets. `event T pll_loss D` stops the reference clock for D ns, so the PLL drops LOCK and its outputs and the slice restarts as after RESET_N, and the model takes it as a core reset. A `host` line ending in `after_reset` waits from T until reg_clk has been in reset and lowers CS_N 0.1 ns after the reg_clk edge that ends the reset.

### 7.3 Log Records

The records that the testbench adds for the Ethernet side are listed in the following table. Times are local-count ns, as for `rx` and `tx`.

| Record | Written by | Meaning |
|---|---|---|
| `ethin P T LINE` | PHY model | SFD of stimulus line LINE at the receive pins, T is the RXC edge that carries its low nibble |
| `cfrx L T LINE` | link partner | start symbol of fragment line LINE at the pin |
| `ethtx P T PRE SFD LEN ER BYTES` | transmit capture | a frame on the transmit pins, T is the TXC edge that launches the SFD, ER is the index of the first byte with TX_ER from the first preamble byte, or -1 |
| `ethfault P T WHAT` | transmit capture | a line fault, WHAT `half` (half byte), `er_idle` (TX_ER while idle) or `txc` (TXC period) |
| `cftx O T first\|next N more\|last\|abort BYTES` | link capture | a control fragment on output O, T is its start symbol slot |
| `rxcommit P T LINE STAMP HEAD` | probe | the core_clk edge at which the receive FIFO shows the frame, with head[47:16] and head[15:0] |
| `align L T` | probe | written with every `rxphase` record |
| `macreset T R` | probe | CTRL.mac_reset asserted at the transmitters at T and released at R |
| `rxdown L T` | probe | link L lost alignment, T is the edge of its aligned flag |
| `txdown O T`, `txup O T` | probe | the sclk reset of output O's side asserted and released |
| `decode O T on\|off` | link capture | the sink of output O starts decoding (third comma on one boundary) or stops (held, or a line fault) |
| `qadmit O T P STAMP FREE A` | probe | queue O in the mask granted to port P for the frame with ingress stamp STAMP, T the core_clk edge that starts the copy, FREE the free count that the grant compared and A the admit bit |

The probes are taken at the receive clock crossing, at alignment, at each side's sclk reset and at the forwarder's grant. The crossing decides the ingress stamp (to a window, because the stamp passes a synchronizer on a drifting clock) and which frames a full receive FIFO refuses, and `rxcommit` names exactly the frames that were committed. The grant registers each queue's free count two cycles before it (three cycles before the copy starts), and `qadmit` logs that count with the decision. Nothing inside the queues, the scheduler, the reassembly buffers or the arbiter is probed.

## 8 Ethernet Checks

### 8.1 Exact Checks

The following checks allow no window. Each is one check in the count.

| Check | Rule |
|---|---|
| receive class | good, FCS or RX_ER, runt (below 64), oversize (above 1522), from the stimulus; a committed frame must be good |
| receive head | HEAD of `rxcommit` is the length with the ptp and tagged bits of the frame's bytes |
| destination | DA table entry with the lowest index, flood mask for a group address, none for an unknown DA |
| queue admission | a frame is taken when the free count of its `qadmit` record is at least 3 + ceil(N / 2) words, and otherwise left out and counted; the admit bit must agree, a delivered frame needs a record, and a frame left out never leaves |
| granted mask | the queues of a frame's `qadmit` records are its destination mask, or none when it was never granted |
| transmit outage | every side reset has one `txdown` on each output of its side, from its landing window to two core_clk cycles after it, and the `txup` after it within `SIDE_TX_DOWN_NS` |
| fragments seen | every fragment on an output belongs to a forwarded frame, and a frame still open at the end of its segment has its next fragment due after that end; a frame whose fragments run into a window in which the sink did not decode must show the fragments outside it (section 8.5) |
| fragment length | in a free slot t, the largest n with 1 <= n <= min(36, remaining) and 20 (n + 3) <= R - t for the next IQ frame's release R |
| continuation slot | every fragment after the first starts in the first slot where the rule allows one after the fragment before and its idle |
| link fragment bytes | the frame's bytes with the correctionField increased by (first start slot - ingress stamp) x 2^16 and the FCS XOR-ed with the CRC of the change |
| end symbol | K23.7, or K30.7 after a queue RAM error |
| reassembly | sequence, FCS, length, abort and link loss of the partners' fragments; the stamp is T_rx of the first fragment |
| transmit bytes | the reassembled frame with the correction for (SFD pin time - stamp), 7 preamble bytes, SFD 0xD5, no TX_ER unless a transmit FIFO error is injected |
| order | a port's frames leave its queues in receive order, a link's frames leave the port in reassembly order |
| round robin | a frame ready on one link never leaves after a later frame of a link that the arbiter served before it |
| inter-frame gap | at least 12 byte times on the transmit pins |
| RAM errors | the frame an injection lands on, and whether it is flushed, dropped at the next FCS check, sent with K30.7 or TX_ER, or only counted |
| path latency | every frame of a path has one latency within a segment, across a relink of its link unless the stored phase changed, and across every other disturbance |
| realignment | each alignment comes within 10 ms of its relink or side reset |
| mac reset | every CTRL.mac_reset write has one `macreset` record, asserted within 0 to 32 ns after its landing window and 128 ns long |
| cut frame | a frame on the transmit pins when the reset asserts ends within 16 ns, is a proper beginning of its bytes (no FCS, no TX_ER), is not counted as sent and never leaves again; without a `macreset` record every frame that spans the landing window must be cut |
| restart | no frame starts before the SFD time R + 96 ns, and the first frame after the reset has its SFD exactly at R + 96 ns (decision in the first cycle after the release) when it was surely ready in the transmit FIFO by then, as section 8.2.3 decides |
| first frame after a receive reset | a frame marked `after_reset` is taken whole and committed |

### 8.2 Window Checks

The following checks use the windows in `constants.py` (section "Ethernet ports and control frames"). The ingress stamp and the forwarding and queue latencies are derived from the design below; the other windows are still first estimates, to be replaced by figures seen in the top-level runs.

| Check | Window |
|---|---|
| ingress stamp | within (-4, +4] ns of the `ethin` time, widened by 2.4 ps of drift on each side, with no grid |
| receive commit | 8 to 400 ns after the last byte, on a core_clk edge |
| first fragment | no earlier than the copy of the frame into its queue can end, and no later than the first allowed slot at or after the latest of the three bounds of section 8.2.2 |
| transmit start | no earlier than reassembly, the copy into the transmit FIFO and its start latency allow, and every ns of waiting taken by other frames of the port |
| copy start | T of each `qadmit` record at least 48 ns after the forwarder's earliest start and no later than its latest start (section 8.2.2) |
| queue free count | FREE of each `qadmit` record within the free space that the fill bounds of section 8.3 leave, wherever they are defined |
| first frame after a MAC reset | when the restart is not decided, the first preamble byte no later than the frame's copy-end bound plus `TX_IDLE_START_NS` (section 8.2.3) |

#### 8.2.1 Ingress Stamp

The stamp window is that of the specification (section 14.5) with DELAYG at 0, as in simulation. The SFD flag changes three RXC periods after the edge that carried the SFD, the next mac_tx_clk edge takes it 0 to 8 ns later, and the stamp is mac_time of the following edge less 36 ns. The stamp therefore lies within (-4, +4] ns of the true pin time, and a clock 100 ppm off moves the three periods by 2.4 ps. The stamps fall on one phase of the 8 ns mac_tx_clk grid, which the check does not rely on. The ideal log writes the one stamp of that grid phase inside the window.

#### 8.2.2 Forwarding and Queue Latency

The latencies are counted in core_clk cycles of 16 ns from the edge that `rxcommit` names (cycle E), with D = ceil(N / 2) data words and the forwarder, the queue and the output idle. The steps are listed in the following table.

| Edge | Event | Unit |
|---|---|---|
| E + 1 | first header word read from the receive FIFO | frame_buf, read side |
| E + 5 | header complete (rd_head_valid) | frame_buf |
| E + 8 to E + 10 | three address words taken | eth_fwd_port |
| E + 11 to E + 13 | lookup key, compare, result | eth_fwd |
| E + 14 | grant, copy starts (queue free count sampled at E + 11) | eth_fwd |
| E + 14 + D | last data word in the copy register | eth_fwd_port |
| E + 15 + D | commit to the queue | eth_fwd |
| E + 19 + D | three header words written, frame visible | frame_buf, write side |
| E + 23 + D | header loaded at the queue's reader | frame_buf, read side |
| E + 32 + D | eight bytes in the correction window, cf_avail | ctl_queue |

The slot decided in a cycle whose local count is L leaves the pin at L + 60 + 4 p, p being the slot's phase 0 to 3 (slot_grid), so the first slot that can carry the fragment is the first slot at or after L + 60, with L the local count of the cf_avail cycle. From `rxcommit` to that point it is 572 + 16 D ns.

The model splits this path into the constants of the following table, each a worst case.

| Constant | Value | Derivation |
|---|---|---|
| `FWD_START_EARLY_NS` | 176 ns | E + 11, the first sample of the queue's free count |
| `FWD_START_LATE_NS` | 240 ns | E + 14, and one cycle when both ports ask for the lookup together |
| `FWD_COMMIT_NS` | 48 ns | E + 19 + D less 16 (D + 3) from the start, and one cycle when port 1 defers its commit |
| `QUEUE_READY_NS` | 268 ns | 13 cycles from the frame visible to cf_avail, and the 60 ns pin lead |
| `FWD_FRAME_GAP_NS` | 64 ns | a port's next frame starts 9 cycles after the last data word of the one before (its header is read behind that word), so 4 cycles after it is visible, one of them a lookup tie |
| `FWD_HANDOVER_NS` | 48 ns | a queue that the other port released is taken 3 cycles after its frame is visible (settle count and two cycles of wr_ready) |
| `QUEUE_NEXT_NS` | 100 ns | the queue's reader returns to WAIT after the last byte, loads the next header and fills the window, 10 cycles, so the next frame's first slot is 160 ns after the last byte's slot, 100 ns after the end of the fragment and its idle |

A frame's latest start is the latest of its `rxcommit` plus `FWD_START_LATE_NS`, the port's previous frame visible plus `FWD_FRAME_GAP_NS`, and a frame of the other port in a common queue visible plus `FWD_HANDOVER_NS` where the forwarder can be waiting for it. A frame of the other port that was committed later is bounded the same way, behind the frames of its own port and any copy of this port granted before it, because it can itself wait for those (in `ethbasic` stim:58 waited for stim:70 and so held stim:72 until 408,272 ns). The arbitration lets a port wait for one such frame only, which lasts at most one maximum frame (775 cycles, Interface Description). A frame is visible in its queues `FWD_COMMIT_NS` after the last of its 3 + D words has passed the copy at 16 ns a word. Its first fragment must leave in the first allowed slot at or after the later of that visibility plus `QUEUE_READY_NS` and the end of the queue's previous frame plus `QUEUE_NEXT_NS`. The earliest first fragment is checked against `FWD_START_EARLY_NS` and the copy alone, which is looser than the design.

Each allowance is used in the CI cases. Without the lookup tie and the deferred commit `ethrate` has 142 late first fragments. With `QUEUE_READY_NS` one slot shorter it has 18, and the five cases have 732 once the two single-cycle allowances are also removed. With `QUEUE_NEXT_NS` one slot shorter the five cases have 73.

#### 8.2.3 Transmit Arbiter and Restart

A port's transmit arbiter copies frames into the transmit FIFO in the order they leave on the pins, so the model bounds the end of each copy from the copy before it. A copy end is taken, as in the other transmit checks, as the first data word plus 16 ns for each of the frame's 3 + D words, one core_clk cycle after the commit. The constants of the following table are in `eth.py`. They were counted in the RTL and seen in ethcutsat and ethcut, run on the RTL of da13bf2 with arbiter and transmitter probes in a copy of it (864 and 768 copies).

| Constant | Value | Derivation |
|---|---|---|
| `ARB_TURN_NS` | 160 ns | a busy arbiter starts its next copy 10 cycles after the copy end (three header writes and five HOLD cycles after the commit, then PICK, LOAD and WAIT), so it commits every 16 (D + 13) ns, as seen on every back-to-back copy |
| `TX_FIRST_START_NS` | 128 ns | least copy end to first preamble byte (header writes, pointer synchronizer, three header reads at one every other mac_tx_clk cycle, start), seen no lower than 168 ns |
| `TX_IDLE_START_NS` | 232 ns | most copy end to first preamble byte with the transmitter idle, one cycle above the worst phase of the commit pointer's round trip, seen as 168, 184, 200 and 216 ns |

A frame's copy ends by its words after the latest of the previous copy end plus `ARB_TURN_NS`, its reassembly end plus `REASM_DONE_LATE_NS` and `ARB_START_NS`, and room in the transmit FIFO, which frames ahead free `TX_FREE_LAG_NS` after their last byte. A frame of the port's links that never left is counted whole in every copy it can precede, which is every copy after the last frame of its link that left before it. The first preamble byte of a frame that left bounds its own copy end by `TX_FIRST_START_NS`, which keeps the bounds from drifting.

The transmitter is idle after the release, and a frame already visible to the FIFO's read side is loaded as head within the reset. The first frame after a reset must therefore have its SFD exactly at R + 96 ns when its bound plus `TX_IDLE_START_NS` is no later than R + 40 ns, the restart's first preamble byte. Otherwise its first preamble byte must come by that sum, and the exact time is counted as undecided. A frame committed 16 ns before the reset asserted was seen to restart 32 ns late, because its commit had not yet crossed to the read side, so the rule cannot rest on the commit alone. On commit f161e1b the rule decides 15 of the 48 restarts of ethcutsat and 13 of the 64 of ethcut, each at 96 ns. With `ARB_TURN_NS` one cycle shorter the ethcutsat log fails 5 checks, and a copy of rgmii_tx.v that restarts one cycle late fails 15.

### 8.3 Accounting Checks

Where the order of two asynchronous events decides a frame's fate, the check is an accounting check. A frame must then either be delivered intact or be counted as a drop, and it may be dropped only when the model shows that the buffer can be full. The following table lists them.

| Drop | Allowed when |
|---|---|
| receive FIFO full | both ports fed a common queue in the preceding 65 us; otherwise a good frame without `rxcommit` fails |
| queue full | the frame has no `qadmit` record for the queue and the fill bounds below leave its admission undecided, and the words of every frame that can be in the queue at admission exceed 1024; a frame that a later frame of the queue overtook was surely dropped |
| reassembly buffer full | the frames of the link still in the buffer exceed 1024 words |
| around a port receive reset, a PHY stop, a core reset or a side's transmitter outage | the frame may be delivered, counted or lost |

Every admission with a `qadmit` record is decided from the record's free count. The fill bounds then check that count. The upper bound counts every earlier frame that can still hold words, less the words that its fragments on the line show surely read, and every frame of the other port whose admission can come first. The lower bound counts only the frames surely admitted earlier, less every byte of a fragment that can have started and less the `QUEUE_PREFETCH_WORDS` that the reader can hold ahead of the line. The free count must lie between the free space that the two bounds leave. Around a queue flush, a receive FIFO flush, a transmitter outage or a destination that a register write makes uncertain the bounds are not defined, so only the record decides. In resets20 every one of the 12,312 admissions has its record, and the bounds alone would decide 5,853 of them. A frame without a record for a queue of its mask was never granted, and the bounds decide it where its size lies outside their spread, or else only the accounting check above applies.

Each counter read at the end is compared with the count of the outcomes seen, as an exact value or as an interval where some outcome was uncertain. A counter read is judged only when it starts at least `ETH_DRAIN_NS` after the last Ethernet record of its segment.

### 8.4 Record Lines

An Ethernet case prints `record:` lines ahead of the count. They give each port's offered and committed rate, each port's transmit rate, the control frames delivered into each link, the control frames that started while their sink was held, the drop counts per segment, the queue admissions decided from their records, from the fill bounds alone and those left to the accounting check, the transmit outages of the side resets, the latency of every path by alignment, the worst realignment time per link and the number of checks that no slot could decide.

### 8.5 Side Resets and the Sinks

A side reset stops the transmitters of its side, while every output's scheduler and control queue run on. Each sink is held from the reset's CTRL write until both sides are ready again, and it decodes again only after three commas on one symbol boundary, which a long IQ frame can delay by tens of microseconds. The `decode` records give these windows, and the Ethernet checks use them in place of `SIDE_TX_DOWN_NS`.

A fragment whose end symbol comes before a window, less the 30 ns a sink takes to decode a symbol, or whose start symbol comes after it, is logged. The fragment rule is applied to a frame from its first fragment through any window, because the scheduler does not see the outage. Every fragment that it gives must be seen in its slot with its bytes, unless it reaches into a window. A frame cut by a window is named by the bytes seen before it. The line after such a frame is known from the rule, so the first fragment of the next frame is judged as well when the `qadmit` records show that the next frame admitted was the next one seen. A frame can also end inside a window while the next frame admitted to its queue starts there, so the sink sees only continuations of the next frame after the window. These are checked as the next frame's fragments, with every free slot from its earliest start to its deadline tried as its first slot. A slot fits when every fragment before the seen ones reaches into the window and the seen ones come in their slots with their lengths, and the bytes are then checked at their offsets. A frame with no fitting slot fails. Where no slot fits and the line is uncertain, or every fragment of the next frame could have fallen into the window, the continuations are skipped. Fragments of any other frame whose first fragment fell into a window cannot be placed and are still skipped.

## 9 Ethernet Cases

The cases in the following table are written by `gen`. The first five run in CI, `domains` is run alone with `tb/run_cases.sh`, and the last two run with `make sim-full`.

| Case | Simulated | Content |
|---|---|---|
| `ethbasic` | 0.81 ms | both ports, minimum gap, FCS, RX_ER, runt, oversize, unknown DA, broadcast, tagged 1522 bytes, short preamble, control frames to both ports |
| `ethptp` | 0.78 ms | event and general 1588 messages both ways, tagged and not, a line error and a code error in timing messages from links, the drop counters of two full queues |
| `ethdrift` | 0.67 ms | both RXC between -100 and +100 ppm with steps, at line rate |
| `ethrate` | 0.69 ms | both ports at line rate into free links, 120 us of 64-byte frames with the receive FIFO fill read in mid-burst |
| `ethram` | 1.10 ms | single, parity, double and header injections into both receive and transmit FIFOs, all twelve queues and all twelve reassembly buffers |
| `domains` | 1.30 ms | two CTRL.mac_reset with both ports transmitting (SYNC high and SYNC low), a receive reset of each port with a frame in the first RXC cycle after it, the SYNC edge and error counts, a PLL lock loss under IQ traffic with a write in the first reg_clk cycle after it and realignment, RESET_N with a read in the first reg_clk cycle after it |
| `ethload` | 3.0 ms | 2 ms of 90 % IQ on every link, both ports at line rate with 64 to 1522 bytes and timing messages, control frames from every partner |
| `resets20` | 26.1 ms | twenty core resets, twenty of each side reset with a relink on the other side, forty port receive resets, 90 % IQ and both ports at line rate |

Every case passes against its ideal log with no failed check. The ideal log of an Ethernet case comes from `ethsim.py` with the NOMINAL figures of `constants.py`, and the checks themselves decide its classes and RAM errors, so it tests the formats and the consistency of the checks, never the design.

## 10 Ethernet Assumptions

The points below are listed in `eth.ASSUMPTIONS`.

- A frame with an FCS error or RX_ER and a length fault counts in either of the two counters.
- Port counter 14 counts a frame that at least one queue took.
- Link-control counter 0 counts every frame reassembled good, also one dropped later at the copy.
- A continuation fragment without an open frame counts one out-of-sequence event and is discarded.
- The residence time is added to the correctionField as an unsigned 32-bit value.
- A frame cut on the transmit pins by CTRL.mac_reset is lost, and the transmit FIFO keeps only the frames behind it.


## 11 Hitless Remap

### 11.1 Banks and Swaps

Every output keeps OUT_CTRL and OUT_LATENCY in two banks, and the path entries are kept per bank as before, through core resets too. Host writes of the banked registers, of SWAP_TIME and of the swap commands are applied in order, with the bank protection of specification section 16.5. A refused write changes nothing and is counted by global counter 3 at the time it lands. A timed swap is taken at the end of the first cycle whose local count reaches T, so its swap cycle, SWAP_LAST and the routers' cycle s are known exactly. A timed swap whose T has passed when its arming write lands, and an immediate swap, are taken somewhere in the write's landing window. Before the first swap command a write to bank 0 changes the running configuration as in release 1.0.

A swap stays pending until the last frame that a router had in progress at s has ended, plus `PENDING_TAIL_NS` for its header to reach the writer. A host write whose landing window meets a change of the protection, the active bank, the armed state or the pending state is an issue, so a case keeps its writes clear of them.

### 11.2 Cycle s and the Swap Window

A frame takes the bank in force when its router takes the first header byte, on the router's fr_* input. The model places symbol k of a frame in the first cycle whose local count is at least T_rx + 20 k + X, with X in (148, 152] ns (`RX_ROUTER_EARLY_NS`, `RX_ROUTER_LATE_NS`). The window was fitted to every frame of the load90, smoke, resets3 and framing runs on the release 1.0 RTL, whose T_rx phases were all 0 mod 4. For those phases the window names one cycle. For a T_rx of 6 mod 16 it names two, because the 4 ns of X reach across a cycle boundary, so such a frame whose two cycles are s - 1 and s is undecided. An immediate swap leaves every frame whose cycle falls inside its landing window undecided as well.

An undecided frame is predicted under both banks. When its router, selector and writer outcomes are equal in both, nothing is left open. Otherwise the frame is given each permitted departure with its own egress stamp and CRC, and possibly no departure at all when one bank does not send it to the output. compare accepts the record that matches any one of them and reports, on a `record:` line, how many frames were undecided and how many of those it matched. A frame whose banks would differ in its routing, its mode 1 refusal, or a changed output's selection is an issue instead, and the generator keeps frames out of that place.

### 11.3 Selection and Release

An output whose source link is equal in both banks takes every frame on its lane, each with the mask, enable, mode and L of its own bank. A changed output stays on the old lane while a frame addressed to it by the old bank is in progress there at s, and serves the new lane from the cycle after that frame's end, or from s. Every start on the new lane that carries the new bank and the output's mask bit before then is a lost start on the remap counter (672 + o). A frame that leaves more than 20 ns after its R, because the frame ahead holds the line, is a held frame on the same counter. Lost starts and held frames are counted with their time, so a counter read gets the count up to its own time.

### 11.4 Remap Cases

The cases in the following table are written by `gen` from `remapcases.py`. The generator places frames on exact router cycles by assuming the testbench epoch of the release 1.0 runs (5,180 ns, and 1,036 ns after a core reset) and partner phases below 1 ns. The model itself takes the epoch from the log.

| Case | Simulated | Content |
|---|---|---|
| `remap` | 1.45 ms | three swaps at 70 % load, two sources crossing the die with the new start one and two cycles after the old end, multicast, latency up and down, mode 0 to 1, a first header byte in cycle s, starts in each of the 12 cycles before s, T by the procedure, a second swap and a shadow write refused while pending, an immediate swap |
| `remapfull` | 12.4 ms | 22 timed swaps in which pairs of outputs trade sources under 90 % IQ on every link, both ports at line rate, four core resets, side resets, relinks, MAC and receive resets, one swap inside a 2,048-byte frame of the old source |

The latency check takes each frame's mode and L from the bank its router saw, and it leaves out the frames whose banks differ at s and the frames that the model holds behind the frame ahead.
