# ----------------------------------------------------------------------------
# __init__.py  Reference model of the fronthaul switch slice
# ----------------------------------------------------------------------------
"""Bit-exact reference model, stimulus and log formats of the slice.

Modules: constants, crc, stim (stimulus files), log (testbench logs),
model (prediction), compare and gen (command lines), ideal (log of a
faultless slice, used to test compare itself).  The Ethernet side adds
ethframe (frame builder and correction), ethline (fragment rule), eth
(checks), ethsim (records of the ideal log), ethcases (scenarios) and
paths (latency across disturbances).
"""
