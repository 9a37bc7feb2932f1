// ----------------------------------------------------------------------------
// probes.vh  Hierarchical paths into the slice
// ----------------------------------------------------------------------------

// A netlist run defines FHS_NO_PROBES, and the log then relies on the
// register reads alone. FHS_NO_ETH_PROBES leaves out the Ethernet receive
// probes for a design without the MACs.

`define PROBE_CORE_CLK          dut.core_clk
`define PROBE_LOCAL_COUNT       dut.core.timebase.local_count
`define PROBE_OFFSET            dut.core.timebase.offset
`define PROBE_TB_LOADED         dut.core.timebase.tb_loaded
`define PROBE_RX_PHASE(i)       dut.core.link_rx_g[i].rx.rx_phase
`define PROBE_ALIGNED(i)        dut.core.link_rx_g[i].rx.aligned
`define PROBE_RULE_VIOLATION(o) dut.core.out_g[o].port.rule_violation
`define PROBE_SLOT_TIME         dut.core.out_g[0].grid.slot_time
`define PROBE_SLOT_STROBE       dut.core.out_g[0].grid.slot_strobe
`define PROBE_ALIGNWD_LEFT      dut.clocks.alignwd_left
`define PROBE_ALIGNWD_RIGHT     dut.clocks.alignwd_right
`define PROBE_PLL_LOCK          dut.clocks.pll_lock
`define PROBE_SCLK_LEFT         dut.sclk_left
`define PROBE_SCLK_RIGHT        dut.sclk_right
`define PROBE_SCLK_MID_LEFT     dut.sclk_mid_left
`define PROBE_SCLK_MID_RIGHT    dut.sclk_mid_right
`define PROBE_SCLK_RST_LEFT     dut.sclk_rst_left
`define PROBE_SCLK_RST_RIGHT    dut.sclk_rst_right
`define PROBE_SIDE_READY_LEFT   dut.side_ready_left
`define PROBE_SIDE_READY_RIGHT  dut.side_ready_right
`define PROBE_PHASE_STATUS_LEFT  dut.phase_status_left
`define PROBE_PHASE_STATUS_RIGHT dut.phase_status_right
`define PROBE_REG_RESET         dut.clocks.reg_rst
`define PROBE_MAC_RESET         dut.core.mac_reset_sync
`define PROBE_SYNC_EVENTS       dut.core.timebase.events
`define PROBE_SYNC_LAST         dut.core.timebase.sync_last

// Receive FIFO of each RGMII port: the write side in the port's rxc domain,
// and the commit pointer as the read side has taken it from the crossing,
// which moves once for every committed frame that becomes visible
`define PROBE_ETH_RX_WR_CLK(p)  dut.core.eth_g[p].rx.fifo.wr_clk
`define PROBE_ETH_RX_COMMIT(p)  dut.core.eth_g[p].rx.fifo.wr_commit
`define PROBE_ETH_RX_HEAD(p)    dut.core.eth_g[p].rx.fifo.wr_head
`define PROBE_ETH_RX_RD_RST(p)  dut.core.eth_g[p].rx.fifo.rd_rst
`define PROBE_ETH_RX_SEEN(p)    dut.core.eth_g[p].rx.fifo.crossing.commit_capture
`define PROBE_ETH_RX_RESET(p)   dut.core.eth_g[p].rx.rx_rst

// Queue admission in the forwarder: the grant, each port's mask and admit
// bits, the free count two cycles before the grant, and the frame's header
`define PROBE_FWD_GRANT         dut.core.forward.acquire_grant
`define PROBE_FWD_MASK          dut.core.forward.acquire_mask
`define PROBE_FWD_ADMIT         dut.core.forward.admit
`define PROBE_FWD_FREE(q)       dut.core.forward.free_seen[q]
`define PROBE_FWD_HEAD(p)       dut.core.forward.port[p].forwarder.head
