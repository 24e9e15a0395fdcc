# late skid registers
# The first ECO round split the register-tree net clknet_3_4_0_clk_regs, whose west and south
# branches run 70 to 120 um, and the split buffers at their far ends clocked 94 port registers of
# the skid buffer 125 ps after the port registers' mean at SS (sign-off of the top ECO). The branch
# driver and those buffers are made stronger. Their nets keep their pins, so the extracted
# parasitics still fit them; rewiring the buffers to the level above was tried first, and with its
# nets estimated from the global route it clocked the skid registers 250 ps earlier, far past the
# mean.
foreach name {eco_split12523 eco_split12524 eco_split12525 eco_split12526} {
  replace_cell [get_cells $name] BUFx12f_ASAP7_75t_L
}
replace_cell [get_cells clkbuf_3_4_0_clk_regs] BUFx16f_ASAP7_75t_L
