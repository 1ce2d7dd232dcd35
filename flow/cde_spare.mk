# spare-cell base at 1.0 ns
# The power-recovered layout's function, floorplan and flow, with groups of
# spare cells added after global placement.
include $(FLOW_SCRIPTS)/cde_lp.mk

export SPARE_GROUPS = 24
export SPARE_CHANNEL_GROUPS = 2
export SPARE_GROUP_CELLS = INVx1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 \
  OAI21x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2 \
  ICGx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
export SPARE_CHANNEL_CELLS = INVx1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 \
  HB1xp67_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
export SPARE_REACH = 30
export SPARE_REG_CLK_GROUPS = 3
