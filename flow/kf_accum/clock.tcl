# kf_accum clock tree settings

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's default, which is about 2.7 times the resistance.
set_wire_rc -clock -layer M5

# The SRAMs' clock pins are taken off clk for the tree builder and hung on
# the register tree afterwards, since a macro tree of their own clocks them
# well ahead of the vote flops.
set clock_sram_pins {rclk wclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
