# ----------------------------------------------------------------------------
# constants.py  Timing, symbol and register constants of the slice
# ----------------------------------------------------------------------------
"""Constants of the slice, each given once.

Times are in ns unless the name says otherwise.  LAT_MIN and the TX slot
origin are the two figures expected to move after the first measured build;
LAT_MIN must follow FHS_LAT_MIN_NS in rtl/fhs_defs.vh, and the slot origin is
always taken from the log (txslot record), never assumed.
"""

from fractions import Fraction

# ----------------------------------------------------------------------------
# Line and core timing
# ----------------------------------------------------------------------------
SYMBOL_NS       = 20            # one 8b/10b symbol at 500 Mb/s
BIT_NS          = 2
BIT_PS          = 2000
CORE_STEP_NS    = 16            # local count advance per core_clk cycle
LOOKAHEAD_NS    = 960           # H, 48 symbols
P_OUT_NS        = 144           # scheduler decision to pin
LAT_MIN_NS      = 1680          # pin-to-pin floor, rtl/fhs_defs.vh FHS_LAT_MIN_NS
SPAN_NS         = 327680        # delay-line span for release times
IDLE_GAP_NS     = 40            # previous end slot to next start slot
STAMP_TOLERANCE_NS = 20         # stamp against one-way delay record
COUNT_MASK      = 0xFFFFFFFF    # local count and stamps are 32 bit

# ----------------------------------------------------------------------------
# Symbol codes, K = 1
# ----------------------------------------------------------------------------
K_IDLE          = 0xBC          # K28.5
K_IQ_START      = 0xFB          # K27.7
K_CF_FIRST      = 0x5C          # K28.2
K_CF_NEXT       = 0x1C          # K28.0
K_END           = 0xFD          # K29.7
K_END_LAST      = 0xF7          # K23.7
K_ABORT         = 0xFE          # K30.7

# ----------------------------------------------------------------------------
# Ingress status codes
# ----------------------------------------------------------------------------
ST_GOOD         = 0
ST_CRC          = 1
ST_LEN          = 2
ST_CODE         = 3
ST_TRUNC        = 4
STATUS_NAMES    = {0: "GOOD", 1: "CRC", 2: "LEN", 3: "CODE", 4: "TRUNC"}

# ----------------------------------------------------------------------------
# Frame limits, bytes
# ----------------------------------------------------------------------------
HEADER_BYTES    = 8
CRC_BYTES       = 4
PAYLOAD_MIN     = 64
PAYLOAD_MAX     = 2048
PAYLOAD_ALIGN   = 4
FRAGMENT_MAX    = 36
RUNAWAY_BYTES   = HEADER_BYTES + PAYLOAD_MAX + CRC_BYTES

# ----------------------------------------------------------------------------
# CRC-32 of IEEE 802.3, reflected
# ----------------------------------------------------------------------------
CRC_POLY_REFLECTED = 0xEDB88320
CRC_INIT        = 0xFFFFFFFF
CRC_XOROUT      = 0xFFFFFFFF
CRC_RESIDUE     = 0xDEBB20E3    # register before the final XOR, reflected
# A stimulus crc_err flag inverts bit 0 of the first CRC byte on the line.
CRC_ERROR_XOR   = 0x00000001

# ----------------------------------------------------------------------------
# Delay line and links
# ----------------------------------------------------------------------------
LINKS           = 12
OUTPUTS         = 12
LEFT_LINKS      = range(0, 6)
RIGHT_LINKS     = range(6, 12)
DELAY_WORDS     = 2048
DELAY_WORD_BITS = 72            # 64 data and 8 SECDED check bits
WORD_BYTES      = 8
PATHS           = 256
BANKS           = 2

# ----------------------------------------------------------------------------
# Host port
# ----------------------------------------------------------------------------
SPI_BIT_NS      = 200           # SCK at 5 MHz
SPI_WRITE_BYTES = 7
SPI_READ_BYTES  = 8
SPI_WRITE_NS    = SPI_WRITE_BYTES * 8 * SPI_BIT_NS
SPI_READ_NS     = SPI_READ_BYTES * 8 * SPI_BIT_NS

# A host write lands somewhere in [start + APPLY_EARLY_NS, start + APPLY_LATE_NS]
# because the register bus handshake into core_clk is not cycle exact.
APPLY_EARLY_NS  = SPI_WRITE_NS - 200
APPLY_LATE_NS   = SPI_WRITE_NS + 800
LANDING_SPREAD_NS = APPLY_LATE_NS - APPLY_EARLY_NS

# ----------------------------------------------------------------------------
# Error injection and delay-line writes
# ----------------------------------------------------------------------------
# The testbench starts every transfer on its 20 ns SCK grid, 100 ps after a
# grid point, so the last rising SCK of a write comes 11,100 ns later.
SPI_GRID_PS     = 20000
SPI_PHASE_PS    = 100
SPI_LAST_RISE_NS = (SPI_WRITE_BYTES * 8 - 1) * SPI_BIT_NS + SPI_BIT_NS // 2

# After its last bit the host holds SCK low for half a bit and CS_N high for
# 200 ns before it starts the next transfer
SPI_TAIL_NS     = SPI_BIT_NS // 2 + 200

# INJECT arms its output 148 to 160 ns after the last rising SCK in the
# top-level testbench, over every core_clk phase. The window adds 16 ns on
# each side. The general APPLY window is far too wide to say which word of a
# frame an injection hits.
INJECT_EARLY_NS = SPI_LAST_RISE_NS + 132
INJECT_LATE_NS  = SPI_LAST_RISE_NS + 176

# Write cycles of a frame's words after the true pin time of its start
# symbol. The header word was seen at 598 to 612 ns on all twelve outputs.
# Full data words follow at fixed steps because eight bytes take exactly ten
# core_clk cycles. The last partial word and the header write-back come
# with the end symbol, 20 (L + 5) ns after the header word.
WRITE_HEADER_EARLY_NS = 590
WRITE_HEADER_LATE_NS  = 620
WRITE_FIRST_DATA_NS   = 144
WRITE_WORD_NS         = 160
WRITE_TAIL_NS         = 32

# ----------------------------------------------------------------------------
# Prediction guard windows
# ----------------------------------------------------------------------------
# A frame reads its router and writer settings somewhere in
# [T_rx, T_rx + DECIDE_NS] and its egress offset in
# [departure - READ_AHEAD_NS, departure].  A setting that changes inside such
# a window makes the outcome unpredictable, so the model reports it.
DECIDE_NS       = 600
READ_AHEAD_NS   = 1400
TB_LOAD_NS      = 300           # SYNC edge to tb_loaded
SWITCH_GUARD_NS = 100           # source switch against a new lane's start
RELEASE_GUARD_NS = 1000         # delay-line words freed near the pin end
ABORT_TAIL_NS   = 400           # reader wait for a short frame's end record
DEPARTURE_TOLERANCE_NS = 1      # logged pin time rounding
RX_MATCH_EARLY_NS = 2           # rx record against the stimulus time
RX_MATCH_LATE_NS  = 30
MATCH_WINDOW_NS = 2000          # tx record against a predicted departure
SYNC_CAPTURE_NS = 4             # SYNC edge resolution
SYNC_ERROR_NS   = 8
OFFSET_TOLERANCE_NS = 4

# ----------------------------------------------------------------------------
# Swap timing, in core_clk cycles of 16 ns
# ----------------------------------------------------------------------------
# Symbol k of a frame (k = 0 the start symbol) is taken by the router's
# input register (it is on fr_*, as in section 16.2) in the first cycle
# whose local count is at least T_rx + 20 k + X, with X somewhere in
# (EARLY, LATE]. Every frame of the load90, smoke, resets3 and framing runs
# on the release 1.0 RTL (1c44e4d) fitted one X in that window, the register
# showing the byte one cycle later. Those runs only had T_rx of 0 mod 4, for
# which the window names one cycle, so other phases can leave two open.
RX_ROUTER_EARLY_NS = 148
RX_ROUTER_LATE_NS  = 152
SWAP_ROUTER_CYCLES = 2          # swap cycle to cycle s, when the routers see it
LANE_CYCLES     = 13            # router input register to the selection stage
HELD_NS         = SYMBOL_NS     # a frame leaving later than R plus this is held
# swap_pending clears after the last old frame's end at its router once
# its header has reached the writer and the status has passed its
# registers. The model knows the end only at the router, so it keeps
# host writes clear of this much time after it.
PENDING_TAIL_NS = 800

# ----------------------------------------------------------------------------
# Register map, word addresses
# ----------------------------------------------------------------------------
REG_ID          = 0x0000
REG_VERSION     = 0x0001
REG_CTRL        = 0x0002
REG_STATUS      = 0x0003
REG_TB_PROG_LO  = 0x0008
REG_TB_PROG_HI  = 0x0009
REG_TB_OFFSET_LO = 0x000A
REG_TB_OFFSET_HI = 0x000B
REG_SYNC_PERIOD = 0x000D
REG_INJECT      = 0x000E
REG_LINK_BASE   = 0x0100
REG_OUT_BASE    = 0x0200
REG_PATH_BASE   = 0x1000
REG_SWAP_TIME   = 0x0010
REG_SWAP_LAST   = 0x0011
REG_COUNTER_BASE = 0x4000

ID_VALUE        = 0x46485331
VERSION_VALUE   = 0x00010001

CTRL_TB_ARM     = 0x01
CTRL_BANK_SWAP  = 0x02
CTRL_SWAP_AT_TIME = 0x04
CTRL_SWAP_CANCEL = 0x08
CTRL_MAC_RESET  = 0x40

OUT_CTRL        = 0             # offsets inside an output's 16 words
OUT_LATENCY     = 1
OUT_BANK_STRIDE = 8             # bank 1 of OUT_CTRL and OUT_LATENCY
OUT_LATENCY_RESET = 2000
SYNC_PERIOD_RESET = 1000000

LINK_CTRL       = 0
LINK_STRIDE     = 16
OUT_STRIDE      = 16
PATH_LINK_STRIDE = 0x200
PATH_BANK_STRIDE = 0x100

# ----------------------------------------------------------------------------
# Counter indices
# ----------------------------------------------------------------------------
COUNTER_LINK_BASE = 0
COUNTER_OUT_BASE  = 192
COUNTER_GLOBAL_BASE = 384
COUNTER_STRIDE  = 16
COUNTER_REMAP_BASE = 672

# link k
C_LINK_GOOD       = 0           # 64 bit, k 0 and 1
C_LINK_CRC        = 2
C_LINK_LEN        = 3
C_LINK_CODE       = 4
C_LINK_TRUNC      = 5
C_LINK_ALIGN_LOST = 6
C_LINK_PHASE_CHANGED = 7
C_LINK_FRAGMENT   = 8
C_LINK_DISCARD_PATH = 9
C_LINK_DISCARD_HEADER = 10
C_LINK_TIME_ERROR = 11
C_LINK_PATH_SEC   = 12
C_LINK_PATH_DED   = 13

# output k
C_OUT_SENT        = 0           # 64 bit, k 0 and 1
C_OUT_ABORTED     = 2
C_OUT_DROPPED     = 3
C_OUT_LATE        = 4
C_OUT_TIME_ERROR  = 5
C_OUT_NOT_ACCEPTED = 6
C_OUT_SEC         = 7
C_OUT_DED         = 8
C_OUT_FLUSH       = 9
C_OUT_UNDERRUN    = 10
C_OUT_FRAGMENT    = 11

# global k
C_SYNC_EDGE       = 0
C_SYNC_ERROR      = 1
C_SYNC_LOAD       = 2
C_REFUSED         = 3
C_PARITY          = 8

WIDE_COUNTERS = {C_LINK_GOOD, C_OUT_SENT}


def link_counter(link, k):
    """Counter index of link event k on link."""
    return COUNTER_LINK_BASE + COUNTER_STRIDE * link + k


def out_counter(output, k):
    """Counter index of output event k on output."""
    return COUNTER_OUT_BASE + COUNTER_STRIDE * output + k


def global_counter(k):
    """Counter index of time-base event k."""
    return COUNTER_GLOBAL_BASE + k


def out_register(output, offset, bank=0):
    """Word address of register offset of output, in bank for OUT_CTRL and OUT_LATENCY."""
    return REG_OUT_BASE + OUT_STRIDE * output + OUT_BANK_STRIDE * bank + offset


def remap_counter(output):
    """Counter index of the remap counter of output."""
    return COUNTER_REMAP_BASE + output


def link_register(link, offset):
    """Word address of register offset of link."""
    return REG_LINK_BASE + LINK_STRIDE * link + offset


def path_register(link, bank, path):
    """Word address of path entry (link, bank, path)."""
    return REG_PATH_BASE + PATH_LINK_STRIDE * link + PATH_BANK_STRIDE * bank + path

# ----------------------------------------------------------------------------
# Ethernet ports and control frames
# ----------------------------------------------------------------------------
PORTS           = 2
RGMII_BYTE_NS   = 8             # one byte per RXC or TXC period at 125 MHz
MAC_GRID_NS     = 8             # mac_tx_clk edges on the local count
PREAMBLE_BYTES  = 7
SFD_BYTE        = 0xD5
IFG_BYTES       = 12
ETH_MIN         = 64            # DA through FCS
ETH_MAX         = 1522
ETH_BUILD_MAX   = 2000          # longest stimulus frame, oversize cases included
FCS_BYTES       = 4
ETHERTYPE_VLAN  = 0x8100
ETHERTYPE_PTP   = 0x88F7
ETHERTYPE_LOCAL = 0x88B5        # default of generated frames, never tag or 1588
PTP_VERSION     = 0x02
PTP_LENGTH      = 44
PTP_CORRECTION_OFFSET = 8       # from the first 1588 byte
PTP_EVENT_TYPES = range(0, 4)
FRAGMENT_BYTES_MAX = 48         # longest fragment a stimulus may send

# Buffers in 18-bit words, three header words per frame
RX_FIFO_WORDS   = 2048
TX_FIFO_WORDS   = 2048
QUEUE_WORDS     = 1024
REASM_WORDS     = 1024
FRAME_HEAD_WORDS = 3

# Each figure below is a window that the checks allow, never a prediction that
# a frame depends on to the cycle. The ingress stamp and the FWD_ and QUEUE_
# latencies are derived from the design (README section 8.2), the others are
# first estimates, to be replaced by the figures seen in the top-level runs.

# Ingress stamp against the true SFD pin time, (-4, +4] ns less the built-in
# DELAYF delay that the stamp takes for the RXC insertion (39 taps, 1 ns),
# and the drift of the flag path at 100 ppm. The testbench has no RXC
# insertion, so the window sits 1 ns early. The path is two RXC periods
# (1.6 ps); the window keeps the 2.4 ps of three
RX_STAMP_EARLY_NS = 5
RX_STAMP_LATE_NS  = 3
RX_STAMP_DRIFT_NS = Fraction(24, 10000)
RX_STAMP_GRID_NS  = 8           # mac_tx_clk grid of the ideal log's stamps
RX_STAMP_PHASE_NS = 3           # the window's middle less its 1 ns shift

# Last frame byte at the pin to the rxcommit core_clk edge
RX_COMMIT_EARLY_NS = 8
RX_COMMIT_LATE_NS  = 400
RX_COMMIT_NOMINAL_NS = 160

# rxcommit to the frame visible in every target queue, in core_clk cycles
# from the README's derivation. The early figure is the first sample of the
# queue's free count, three cycles ahead of the earliest start.
FWD_START_EARLY_NS = 176        # 11 cycles
FWD_START_LATE_NS  = 240        # 14 cycles and one lost to the other port's lookup
FWD_START_NOMINAL_NS = 224
FWD_WORD_NS     = 16
FWD_COMMIT_NS   = 48            # 3 + ceil(N / 2) words counted, then 2 cycles, 1 of them a deferred commit
FWD_FRAME_GAP_NS = 64           # queue visibility of one frame to the start of the port's next
FWD_HANDOVER_NS = 48            # queue visibility to a start of the other port in that queue
FWD_DECIDE_NS   = 200000        # settings a frame reads between rxcommit and this

# Queue visibility to the first slot that can carry the frame's first
# fragment (13 cycles and the 60 ns pin lead), and the end of one frame's
# last fragment, idle included, to the first slot for the next frame
QUEUE_READY_NS  = 268
QUEUE_NEXT_NS   = 100
QUEUE_FREE_LAG_NS = 200         # last fragment sent to its words free

# Queue words the reader can hold fetched ahead of the line (next header
# staged, four-word read queue, two prefetch words and the eight-byte window
# of the head frame with its header), and the lead of a fragment's byte
# reads over its start symbol at the pin
QUEUE_PREFETCH_WORDS = 16
QUEUE_TAKE_LEAD_NS = 200

# Link side: fragment pin time to reassembled frame committed, arbiter and
# transmit FIFO, SFD at the pin
REASM_DONE_EARLY_NS = 100
REASM_DONE_LATE_NS  = 600
REASM_DONE_NOMINAL_NS = 320
ARB_START_NS    = 64
TX_START_EARLY_NS = 32          # transmit FIFO commit to the first preamble byte
TX_START_LATE_NS  = 400
TX_START_NOMINAL_NS = 96
TX_FREE_LAG_NS  = 200

# A port's RXC loss detector, and the frames around a port or core reset
RXC_LOSS_NS     = 512
PORT_RESET_GUARD_NS = 1000
ETH_SETTLE_NS   = 20000         # core reset to the ports counting again
SIDE_TX_DOWN_NS = 45000         # side reset landing to its transmitters sending again
ETH_DRAIN_NS    = 60000         # last Ethernet activity to counters being final

# CTRL.mac_reset: landing of the write at the mac_tx_clk synchronizer, the
# reset's length, the last transmit byte of a cut frame after it, and the SFD
# of a committed frame after its end. The reset reaches each transmitter through
# a registered copy of its own one cycle after the synchronizer. The
# transmitter decides in the first cycle after that copy's release, starts on
# the next edge and launches the SFD 80 ns after that.
MAC_RESET_EARLY_NS = 0
MAC_RESET_LATE_NS  = 32
MAC_RESET_NS       = 128
MAC_CUT_NS         = 24
MAC_RESTART_SFD_NS = 96
COUNTER_READ_NS = SPI_READ_NS

# Registers of the MAC release
REG_ETH_BASE    = 0x0300
ETH_STRIDE      = 16
ETH_CTRL        = 0
ETH_FLOOD       = 1
ETH_STATUS      = 2
ETH_CTRL_ENABLE = 0x1
ETH_CTRL_RX_RESET = 0x2
REG_DA_BASE     = 0x0400
DA_STRIDE       = 4
DA_ENTRIES      = 16
LINK_CTRL_ETH_PORT = 0x4

INJECT_QUEUE    = 2
INJECT_REASM    = 3
INJECT_RX_FIFO  = 4
INJECT_TX_FIFO  = 5

# Counters of the MAC release
COUNTER_LCTL_BASE = 400
COUNTER_PORT_BASE = 608
COUNTER_PORT_STRIDE = 32

C_OUT_CF_SENT     = 12
C_OUT_CF_ABORTED  = 13
C_OUT_CF_DROPPED  = 14
C_OUT_CF_FLUSH    = 15

C_LCTL_GOOD       = 0
C_LCTL_FCS        = 1
C_LCTL_LENGTH     = 2
C_LCTL_ABORTED    = 3
C_LCTL_SEQUENCE   = 4
C_LCTL_NO_ROOM    = 5
C_LCTL_FLUSH      = 6
C_LCTL_PARITY     = 7
C_LCTL_COPY_FCS   = 8
C_LCTL_QUEUE_PARITY = 9          # control-frame queue of the output with the link's index

C_PORT_RX_GOOD    = 0           # 64 bit
C_PORT_RX_BYTES   = 2           # 64 bit
C_PORT_RX_FCS     = 4
C_PORT_RX_RUNT    = 5
C_PORT_RX_OVERSIZE = 6
C_PORT_RX_FULL    = 7
C_PORT_NO_DEST    = 8
C_PORT_NO_QUEUE   = 9
C_PORT_RX_FLUSH   = 10
C_PORT_FWD_FCS    = 11
C_PORT_RX_PTP     = 12
C_PORT_RX_PARITY  = 13
C_PORT_FORWARDED  = 14
C_PORT_TX_SENT    = 16          # 64 bit
C_PORT_TX_BYTES   = 18          # 64 bit
C_PORT_TX_ER      = 20
C_PORT_TX_FLUSH   = 21
C_PORT_TX_PTP     = 22
C_PORT_TX_PARITY  = 23


PORT_WIDE_COUNTERS = {C_PORT_RX_GOOD, C_PORT_RX_BYTES, C_PORT_TX_SENT, C_PORT_TX_BYTES}


def lctl_counter(link, k):
    """Counter index of link control-frame event k."""
    return COUNTER_LCTL_BASE + COUNTER_STRIDE * link + k


def port_counter(port, k):
    """Counter index of Ethernet port event k."""
    return COUNTER_PORT_BASE + COUNTER_PORT_STRIDE * port + k


def eth_register(port, offset):
    """Word address of register offset of port."""
    return REG_ETH_BASE + ETH_STRIDE * port + offset


def da_register(entry, high):
    """Word address of the low or high word of DA entry."""
    return REG_DA_BASE + DA_STRIDE * entry + int(high)


def eth_counter_indices():
    """Every counter index that the MAC release adds or gives a meaning."""
    indices = []
    for output in range(OUTPUTS):
        indices += [out_counter(output, k) for k in (C_OUT_FRAGMENT, C_OUT_CF_SENT, C_OUT_CF_ABORTED,
                                                      C_OUT_CF_DROPPED, C_OUT_CF_FLUSH)]
    for link in range(LINKS):
        indices.append(link_counter(link, C_LINK_FRAGMENT))
        indices += [lctl_counter(link, k) for k in list(range(9)) + [C_LCTL_QUEUE_PARITY]]
    for port in range(PORTS):
        indices += [port_counter(port, k) for k in range(24) if k != 15]
    return indices
