# ----------------------------------------------------------------------------
# rgmii_rx.py  Unit clocks, a third above their rates
# ----------------------------------------------------------------------------

ctx.addClock("rxc",        167)
ctx.addClock("mac_tx_clk", 167)
ctx.addClock("core_clk",    83)
