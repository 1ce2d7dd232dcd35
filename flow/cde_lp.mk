# power-recovered layout at 1.0 ns
# Release 1.0's floorplan and flow, with each memory clocked through its own
# gate and the stream's input registers clocked ahead as in the speed grade.

export MEMORY_CLOCK_GATED = 1

# A gated branch is longer by the gate, so each memory needs an earlier tap,
# and the early nets of the tree near the memories are few. Branches may then
# share a net.
export MEMORY_CLOCK_SHARED_TAPS = 1

# Stacked memories get grids whose straps run over the gap between them, so
# that every rail of their supply pins is joined.
export MACRO_GRID_JOIN_STACKED = 1

# The LVT buffers of release 1.0 keep the insertion delay that the parent
# balances to.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# The stream's input registers are clocked ahead of the mean, so that their
# hold needs few delay cells. Sign-off allows registers on port paths 5% of the
# period (50 ps) from the mean. At a lead of 38 ps the farthest input register
# stood 51 ps ahead in sign-off's extraction, so the lead is 30 ps.
export INPUT_CLOCK_LEAD = 30

# The ECO stage pads hold up to 2 ps, because the flow's extraction and
# sign-off's differ by a few tenths of a picosecond.
export ECO_HOLD_MARGIN = 2

# The accumulator channel is full to the last track near the memories' pin
# faces, and the gates and enables added there left one vertical edge a track
# over the reserve after every global route. A site of padding on each side
# of every cell in global placement spreads the channel's logic enough.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
