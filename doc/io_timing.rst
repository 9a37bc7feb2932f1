=======================================================
cenote-fhs Twelve-Link Fronthaul Switch Slice
=======================================================

-------------------------------------------------------
External Interface Timing
-------------------------------------------------------

1 Scope
=======

Every external interface of the slice has a timing budget below. A figure
marked assumed is not the slice's own and is not backed by a measurement or a
data-sheet value in this project, so it must be confirmed for the board. The
SPI budget is in the Interface Specification (section 2) and the SYNC budget
in the Slice Specification (section on SYNC capture). They are not repeated
here.

2 LVDS Link Receivers
=====================

Each receiver samples its pair with an IDDRX2F behind a DELAYF. The delay is
trained per link by sweeping all 128 taps and taking the centre of the widest
error-free run, so static skew between pairs, between links and along the
backplane is absorbed and needs no budget. What remains is the eye that the
sampling register needs, which is given in the following table for one unit
interval of 2,000 ps.

==============================================  ==========  ====================
Term                                            Value       Status
==============================================  ==========  ====================
Unit interval at 500 Mb/s                       2,000 ps    design
Far-end transmit jitter, total                  300 ps      assumed
Backplane intersymbol interference, crosstalk   300 ps      assumed
Intra-pair skew                                 50 ps       assumed
Reference clock jitter seen between the ends    100 ps      assumed
Input register setup and hold window            300 ps      assumed
DELAYF step, half on each side                  25 ps       design (25 ps taps)
Slow phase wander between trainings             400 ps      design, realign rule
Margin left                                     525 ps      sum of the above
==============================================  ==========  ====================

The wander term is the drift that the receiver tolerates before its code
errors trip loss of alignment and a relink. A relink keeps the stored phase
when the new one is within one bit, so the path latency does not move.

3 LVDS Link Transmitters
========================

The transmitters drive true-LVDS A pads from ODDRX2F cells clocked by the
side's edge clock. Every output of a side shares one ECLKSYNCB, and both sides
share one PLL, so the output phase of all twelve links is fixed against the
reference. Board skew between the slice and each far end only adds to the one-way
delay that link-compensated mode measures, and it needs no budget of its own.
The pin-to-pin latency of the slice is referred to its own pins.

4 Reference Clock
=================

The 25 MHz reference enters on W2 (LLC_GPLL0T_IN) and feeds the EHXPLLL
directly. The board's reference jitter is assumed to be within the PLL input
limit, which is not restated here. The reserved copy on W25 is unused.

5 RGMII Ports
=============

5.1 Receive
-----------

The PHY is assumed to run in its internal-delay mode (RGMII-ID), so RXC
arrives at the pin about a quarter period after each data transition. RXC
enters on a PCLK pin and clocks IDDRX1F cells directly, and each data and
control input passes a DELAYG with a fixed value (DELAY_TAPS, 25 ps a tap)
before its IDDRX1F. The value moves the data by the clock's insertion from the
pin to the IOLOGIC less the data pad's own delay, so the capture edge keeps
the position it has at the pin. The receive budget for one half period of
4,000 ps is given in the following table.

==============================================  ==========  ==========================
Term                                            Value       Status
==============================================  ==========  ==========================
Half period of RXC at 125 MHz                   4,000 ps    design
PHY setup before RXC at the pin, minimum        1,200 ps    assumed (RGMII-ID output)
PHY hold after RXC at the pin, minimum          1,200 ps    assumed (RGMII-ID output)
Board skew between RXC and data                 +-100 ps    assumed
IDDRX1F setup and hold window                   500 ps      assumed
Insertion left after DELAYG, one tap            +-25 ps     design
Margin on each side, DELAYG set                 825 ps      1,200 - 100 - 250 - 25
==============================================  ==========  ==========================

DELAY_TAPS is 0 in this release. nextpnr does not report the clock network's
insertion on this device, so the value cannot be derived from the routed
design here and must be set from the board's measurement or the vendor's
static timing before hardware use. The receive stamp of section 14.5 of the
Slice Specification adds the same delay, so the residence time stays referred
to the pin.

5.2 Transmit
------------

TXD, TX_CTL and the forwarded TXC leave on ODDRX1F cells clocked by
mac_tx_clk, TXC with the constant pattern 1 then 0, so data and clock are edge
aligned at the pins. The PHY's internal delay is assumed to add about 2 ns to
TXC, which puts the capture edge in the middle of each half period. The
transmit budget is given in the following table.

==============================================  ==========  ==========================
Term                                            Value       Status
==============================================  ==========  ==========================
Half period of mac_tx_clk                       4,000 ps    design
Output skew between ODDRX1F pins of one bank    +-300 ps    assumed
Board skew between TXC and data                 +-100 ps    assumed
PHY internal TXC delay                          2,000 ps    assumed (1,500 to 2,500)
PHY setup and hold at its pins, minimum         1,000 ps    assumed
Setup margin, worst                             100 ps      1,500 - 400 - 1,000
Hold margin, worst                              1,100 ps    4,000 - 2,500 - 400
==============================================  ==========  ==========================

The setup margin is small at the low end of the PHY's delay range, because an
edge-aligned launch relies on that delay alone. If the board's PHY cannot
guarantee 1,500 ps, TXC can be shifted by a DELAYG on its output, which is
not built in this release.

The egress stamp is the mac_time of the transmitter's start cycle plus 80 ns,
which is the SFD's launch from the ODDRX1F. Output buffer delay is not
included, so the stamp refers to the IOLOGIC output and the pad adds the same
small delay to every frame.
