# Revision 1.2 patch on spare cells

# Each spare cell is listed with its function and its connections, pin by
# pin, to nets of release 1.2 or to the patch's own nets. Every pin of a
# used spare that is not listed stays on its cluster's tie net.
# DFFHQN holds the register's own value and gives its complement on QN.

# CTRL.auto_adopt, on the APB clock beside the CTRL registers
# next = we ? pwdata[24] : ~apb_reset & auto_adopt
# The read data's bit 24 gains hit_ctrl & auto_adopt where the access
# loads the read value (net9664), at the D pin of apb_prdata[24].
set metal_patch {
  spare_0_3_11 {CLK clknet_leaf_5_apb_clk D ctrl_auto_adopt_next QN ctrl_auto_adopt_n}
  spare_0_3_5  {A _04271_ B ctrl_auto_adopt_n Y ctrl_auto_adopt_kept}
  spare_0_3_7  {A1 net9605 A2 net9785 B1 net6681 B2 ctrl_auto_adopt_kept Y ctrl_auto_adopt_next_n}
  spare_0_3_0  {A ctrl_auto_adopt_next_n Y ctrl_auto_adopt_next}
  spare_0_3_6  {A _09157_ B ctrl_auto_adopt_n Y ctrl_auto_adopt_read}
  spare_0_3_10 {A1 ctrl_auto_adopt_read A2 net9664 B1 _09609_ B2 _09609_ Y apb_prdata_24_next}
}

# REVISION reads 0x00000102. Where a read of 0x02C loads the read data
# (net9659 and _09266_ carry its complement), bit 0 falls and bit 1 rises.
# Each D pin had an inverter, whose input with the load condition's
# complement gives the XOR of the released D pin and the condition.
lappend metal_patch \
  spare_4_3_9  {A _09304_ B net9659 Y apb_prdata_0_next} \
  spare_1_3_9  {A net11626 B _09266_ Y apb_prdata_1_next}

# The round's flag, beside the command decode
# capture_go = cmd_start & cmd_capture
# next = ~(dsp_reset | apb_reset_seen) & (capture_go ? auto_adopt : round_auto)
lappend metal_patch \
  spare_1_3_5  {A _11346_ B _04279_ Y capture_go} \
  spare_1_3_0  {A capture_go Y capture_go_n} \
  spare_1_3_10 {A1 capture_go A2 ctrl_auto_adopt_n B1 capture_go_n B2 round_auto_n Y round_auto_kept_n} \
  spare_1_3_6  {A net5243 B round_auto_kept_n Y round_auto_next} \
  spare_1_3_11 {CLK clknet_leaf_30_dsp_clk D round_auto_next QN round_auto_n}

# The first load stage, on the round's update. The AOI22 with its inputs
# paired is a NOR2, because the cluster's two NOR2 are taken.
lappend metal_patch \
  spare_1_3_7  {A1 net8088 A2 net8088 B1 round_auto_n B2 round_auto_n Y auto_load_0_next} \
  spare_1_3_12 {CLK clknet_leaf_30_dsp_clk D auto_load_0_next QN auto_load_0_n} \
  spare_1_3_1  {A auto_load_0_n Y auto_load_0}

# Two spare buffers in the band above the tiles repeat the first stage on
# its way to the adopt unit, which would reach it with a 0.66 ns edge. The
# tie net of the cluster between them, spare_4_2, reaches M5, so the second
# buffer is taken from spare_3_2.
lappend metal_patch \
  spare_2_2_2  {A auto_load_0 Y auto_load_0_repeated} \
  spare_3_2_2  {A auto_load_0_repeated Y auto_load_0_late}

# The second and third stages and the strobe, beside the adopt unit
# coef_load = adopt strobe | auto_load[2] & ~adopt_mask
lappend metal_patch \
  spare_5_2_11 {CLK clknet_leaf_89_dsp_clk D auto_load_0_late QN auto_load_1_n} \
  spare_5_2_0  {A auto_load_1_n Y auto_load_1} \
  spare_5_2_12 {CLK clknet_leaf_89_dsp_clk D auto_load_1 QN auto_load_2_n} \
  spare_5_2_1  {A auto_load_2_n Y auto_load_2} \
  spare_5_2_10 {A1 _08230_ A2 _08230_ B1 auto_load_2 B2 _04339_ Y coef_load_strobe}

# Released pins that move to the patch's nets
set metal_moves {
  {u_control.u_apb_regs.apb_prdata[0]$_SDFFE_PP0P_} {D apb_prdata_0_next}
  {u_control.u_apb_regs.apb_prdata[1]$_SDFFE_PP0P_} {D apb_prdata_1_next}
  {u_control.u_apb_regs.apb_prdata[24]$_SDFFE_PP0P_} {D apb_prdata_24_next}
  rebuffer6012 {A coef_load_strobe}
}
