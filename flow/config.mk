export DESIGN_NAME = cde
export DESIGN_NICKNAME = cde
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# netlist and libraries
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/cde/synth/cde.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cde.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

export NUM_CORES ?= 4

# outline
# the die is the bounding box of the L-shaped core. Its area follows from the
# cell area with scan flops, the seven macros and the utilization of the L.
export SYNTH_CELL_AREA = 4210.5
export SCAN_FLOP_COUNT = 6138
export SCAN_SWAP_GROWTH = 0.08748
export MACRO_AREA = 10892.85
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_ASPECT = 1.7
export NOTCH_WIDTH_SHARE = 0.25
export NOTCH_HEIGHT_SHARE = 0.4
OUTLINE := $(shell awk 'BEGIN { \
  cells = $(SYNTH_CELL_AREA) + $(SCAN_FLOP_COUNT) * $(SCAN_SWAP_GROWTH); \
  box = (cells + $(MACRO_AREA)) / $(OUTLINE_UTILIZATION) / (1 - $(NOTCH_WIDTH_SHARE) * $(NOTCH_HEIGHT_SHARE)); \
  height = sqrt(box / $(OUTLINE_ASPECT)); \
  height = 0.27 * int(height / 0.27 + 0.999); \
  printf "%.3f %.3f", 0.054 * int(height * $(OUTLINE_ASPECT) / 0.054 + 0.999), height }')
export DIE_AREA = 0 0 $(OUTLINE)
export CORE_AREA = 0 0 $(OUTLINE)

# floorplan
export INPUT_STRIP_WIDTH = 8
# stacked memories stand two M4 tracks apart. Exactly abutted, the lowest read
# pin of the upper one sits too close to the lower one for the router.
export MACRO_STACK_GAP = 0.096
export CHANNEL_WIDTH = 20
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
# halos come from the cut rows alone. The macro placer would also lay soft
# blockages over the input strip and the channel, which must take logic.
export MACRO_PLACE_HALO = 0 0
export NARROW_GAP = 5
# strip kept free beyond the halo in front of the spectrum banks' pins
export PIN_FACE_CLEARANCE = 1
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# pitch of the M5 straps that take the rails' vias
export RAIL_STRAP_PITCH = 5.4
# M9 straps, which take the bumps
export M9_STRAP_WIDTH = 1.6
export M9_STRAP_SPACING = 1.0
export M9_STRAP_PITCH = 5.4
export M9_STRAP_OFFSET = 2.0
# memory grid without halo between stacked memories, so that its straps reach every rail; off before cde_lp
export MACRO_GRID_JOIN_STACKED = 0
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# placement
export PLACE_DENSITY = 0.6
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slices.tcl
# slice flops side by side in each accumulator column at least, so that
# every other row stays open for wires across the channel
export SLICE_CHANNEL_ABREAST = 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# spare-cell groups, added ahead of the stitch; none before cde_spare
export SPARE_GROUPS = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_report.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair pads every endpoint that meets hold by less than the router's own
# allowance for coupling, which no limit asks for and which filled the lanes
# and the channel with delay cells. Just under zero, it repairs misses alone.
export HOLD_SLACK_MARGIN = -0.01
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# scan order taken again from the built tree, leaf net by leaf net
export SCAN_ORDER_BY_LEAF = 1
# memory branches: lead on the register mean in ps, the buffer at each memory
# and the sizes tried for the buffer at the tap
export MEMORY_CLOCK_LEAD = 60
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MEMORY_CLOCK_TAP_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# memory branches through a clock gate beside each memory, the gate sizes
# tried, smallest first, and the edge allowed at the memory's pin in ps at the
# slow corner; the memories are not gated at release 1.0
export MEMORY_CLOCK_GATED = 0
export MEMORY_CLOCK_GATES = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export MEMORY_CLOCK_SLEW = 60
# memory branches may share a net of the tree; each takes a net of its own at
# release 1.0
export MEMORY_CLOCK_SHARED_TAPS = 0
# lead of the stream's input registers on the register mean in ps, and the
# sizes tried for their clock gates; none at release 1.0
export INPUT_CLOCK_LEAD = 0
export INPUT_CLOCK_GATES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx5_ASAP7_75t_L
# further lead of the spectrum banks, which take their write data from the
# input registers; by default the input registers' own
export SPECTRUM_CLOCK_LEAD = $(INPUT_CLOCK_LEAD)
# a driver beside the root for the branch heads named, the sizes tried for
# those heads, and the heads left on the port's net that take the faster Vt;
# none at release 1.0 (flow/post_cts.tcl)
export CLOCK_HEAD_DRIVER =
export CLOCK_HEAD_DRIVER_HEADS =
export CLOCK_HEAD_SIZES =
export CLOCK_HEAD_FAST_VT =
# Vt of clock gates whose enable misses its check from an input port; none at
# release 1.0
export PORT_GATE_VT =

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# Timing-driven global routing sent the critical nets of the accumulator path
# straight through the channel, where they took the last free tracks. Timing is
# repaired after the route instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0
export PIN_LAYER_ROUTING_RESERVE = 0.25
export UPPER_LAYER_ROUTING_RESERVE = 0.1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_gate_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_gate.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_report.tcl

# finish
export POST_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/eco.tcl
include $(FLOW_SCRIPTS)/eco.mk

# speed grade cde_1100 and its trial variants
ifneq ($(filter cde_1100 cde_1100_%,$(FLOW_VARIANT)),)
include $(FLOW_SCRIPTS)/cde_1100.mk
endif

# power-recovered layout cde_lp and its trial variants
ifneq ($(filter cde_lp cde_lp_%,$(FLOW_VARIANT)),)
include $(FLOW_SCRIPTS)/cde_lp.mk
endif

# spare-cell base cde_spare and its trial variants
ifneq ($(filter cde_spare cde_spare_%,$(FLOW_VARIANT)),)
include $(FLOW_SCRIPTS)/cde_spare.mk
endif

# area-recovered derivative cde_compact and its trial variants
ifneq ($(filter cde_compact cde_compact_%,$(FLOW_VARIANT)),)
include $(FLOW_SCRIPTS)/cde_compact.mk
endif
