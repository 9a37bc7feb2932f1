# ----------------------------------------------------------------------------
# frame_buf_async.py  Unit clocks, a third above their rates
# ----------------------------------------------------------------------------

ctx.addClock("wr_clk", 167)
ctx.addClock("rd_clk", 167)
