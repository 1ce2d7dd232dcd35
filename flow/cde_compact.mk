# area-recovered derivative at 1.0 ns
# The function of cde_eco2 with spare cells as in cde_spare, in an outline of
# 460 rows by 3,914 sites, 80% of release 1.1's die.
include $(FLOW_SCRIPTS)/cde_spare.mk

export DIE_AREA = 0 0 211.356 124.200
export CORE_AREA = $(DIE_AREA)

# The derivative's own utilization of the L-shaped core with the macros,
# against the 53% at which release 1.0 started.
export OUTLINE_UTILIZATION = 0.676

# Copy A stands against the notch on the north edge and copy B on the south
# edge east of the high bank, each pair around its own channel, and the high
# bank faces the even low bank across the crossbar channel. At release 1.1's
# 20 um the global route left copy A's channel a track over at four edges
# where it opens south, and 22 um routes with none.
export COMPACT_TOPOLOGY = split_copies
export CHANNEL_WIDTH = 22
export COPY_B_FLIPPED = 1
export XBAR_CHANNEL_WIDTH = 16

# The lane columns stand in the region between the low banks and copy A,
# which is 24.6 um wide, with the lanes as bands from the top of the high bank
# up past the band between the rows. Three flops abreast, the four lanes take
# 172 rows. Columns one and three um from the low banks' pin faces crowded
# their escape, and columns pressed into the band alone (six abreast, or the
# partial column split in two) left a dozen edges over.
export SLICE_LANE_ABREAST = 3
export SLICE_LANE_OFFSETS = 2.0 4.0 9.0 15.0 22.0

# A spare group that meets a slice column goes on in the next row.
export SPARE_WRAP_AT_OBSTACLE = 1

# The register port's pins stand in copy B's channel west of the clock, reset
# and scan pins, where the placer puts the register interface. With them in the
# crossbar channel the interface split between the pins and the band, and the
# tree of reg_clk took a level more and came 43 ps later than release 1.1's at
# SS.
export COMPACT_REG_PINS = copy_b

# The tree is built of SLVT buffers, which the derivative's clock bound
# allows: no later than release 1.1's mean plus 10 ps, and earlier at will.
# With release 1.1's LVT buffers its mean at SS was 7.8 ps later than 1.1's.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# The port stands some 80 um from the tree's first branch, and the memory and
# input branch heads at the far end of the root's wire made every register
# about 8 ps later at FF, 2.1 ps past the clock bound. The accumulator and
# high-bank heads take a driver of their own beside the root, sized again for
# their lead on the register mean; the input gates' heads stay at the far end,
# so that the input registers follow the register mean as the port budgets do,
# and the odd low bank's head, which the new load on the port's net makes
# later, takes the SLVT cell of its size.
export CLOCK_HEAD_DRIVER = BUFx6f_ASAP7_75t_SL
export CLOCK_HEAD_DRIVER_HEADS = u_acc_* u_spec_hi_*
export CLOCK_HEAD_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL
export CLOCK_HEAD_FAST_VT = u_spec_lo_odd_*

# With two bumps of a rail over the L, the drop grows from under 0.6% beneath
# the pads to 2.6% some 70 um away, and M8 and M9 carry most of the sideways
# current. Straps of 1.6 um need 1.0 um of spacing and may be 2.0 um at most,
# so the widest that fit the pitch barely add metal. Below 0.5 um the spacing
# is 0.04 um, and M9 straps of 0.48 um at 1.08 um give each rail 44% of the
# layer against 30%. M8 keeps its straps, since its vias to the M7 straps
# count against M7's routing capacity, and five times as many of them moved
# the placement and left the global route an edge over.
export M9_STRAP_WIDTH = 0.48
export M9_STRAP_SPACING = 0.06
export M9_STRAP_PITCH = 1.08
export M9_STRAP_OFFSET = 0.3

# trial arrangements and settings, each laid out to global route or further in
# the run record: the high bank under the notch beside release 1.1's cluster,
# the copies aligned across a band with the high bank under the notch, and the
# chosen arrangement with copy B the usual way up, with a 20 um channel, with
# the register pins in the crossbar channel and release 1.1's LVT tree, and
# with the scan chains ordered by the fast corner's arrival
ifneq ($(filter cde_compact_high,$(FLOW_VARIANT)),)
export COMPACT_TOPOLOGY = high_under_notch
export CHANNEL_WIDTH = 20
export SLICE_LANE_ABREAST = 2
export SLICE_LANE_OFFSETS = 1.0 3.0 8.0 14.0 20.0
endif
ifneq ($(filter cde_compact_aligned,$(FLOW_VARIANT)),)
export COMPACT_TOPOLOGY = aligned_copies
export SLICE_LANE_ABREAST = 2
export SLICE_LANE_OFFSETS = 3.0 5.0 10.0 17.0 24.0
endif
ifneq ($(filter cde_compact_unturned,$(FLOW_VARIANT)),)
export COPY_B_FLIPPED = 0
endif
ifneq ($(filter cde_compact_channel20,$(FLOW_VARIANT)),)
export CHANNEL_WIDTH = 20
endif
ifneq ($(filter cde_compact_crossbar,$(FLOW_VARIANT)),)
export COMPACT_REG_PINS = crossbar
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
endif
ifneq ($(filter cde_compact_early,$(FLOW_VARIANT)),)
export SCAN_ORDER_EARLY = 1
endif
ifneq ($(filter cde_compact_branch,$(FLOW_VARIANT)),)
export SCAN_ORDER_BY_BRANCH = 1
endif
ifneq ($(filter cde_compact_edge,$(FLOW_VARIANT)),)
export RAIL_STRAP_TO_EDGE = 1
endif
ifneq ($(filter cde_compact_south,$(FLOW_VARIANT)),)
export SOUTH_EDGE_STRAP = 1
endif
ifneq ($(filter cde_compact_rowend,$(FLOW_VARIANT)),)
export ROW_END_VDD_STRAPS = 44.772
endif
