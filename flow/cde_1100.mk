# speed grade at 909 ps
# Release 1.0's floorplan and flow, with two changes.

# At 909 ps the tree builder took the SLVT buffers, which made the tree some
# 30 ps faster at the slow corner than release 1.1's and moved the insertion
# delay that the parent balances to. The LVT buffers of release 1.0 keep it.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# The stream's input registers are clocked ahead of the mean, so that their
# hold needs few delay cells. Sign-off allows registers on port paths 5% of the
# period (45 ps) from the mean.
export INPUT_CLOCK_LEAD = 38
# Taken earlier, the input gates lose as much on their enables from
# spec_valid, which then need the SLVT gate's shorter setup time. It is chosen
# while the lead is set, since a later swap moved the registers some 8 ps
# further ahead than the search had measured.
export INPUT_CLOCK_GATES = ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL \
  ICGx5_ASAP7_75t_SL

# The result FIFO's slot gates take their enable from res_ready, which leaves
# 359 ps inside the block, and the repair may not touch clock gates. Those
# whose check fails get the SLVT gate.
export PORT_GATE_VT = SL

# The ECO stage pads hold up to 2 ps, because the flow's extraction read
# +0.1 ps on a scan input where sign-off read -0.2 ps.
export ECO_HOLD_MARGIN = 2
