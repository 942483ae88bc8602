# Cluster top back-end settings

# Clock tree
# LVT buffers on M5. The skew bound of 30 ps is about 3% of the period over a die of 272 um, and the
# sink slew at SS stays well under the 60 ps that the clock pins may see at TT. The builder clocks each
# tile's clock pin early by the clock-tree delay of the tile's Liberty view.
# Each leaf drives registers within cts_cluster_diameter um, cts_cluster_size at most. Unbounded, a leaf
# took registers until its slew aim bound, which on one draw cut most leaves at 14 to 18 registers and
# on another let them reach 40, and the core_clk tree took 395 to 575 buffers on three draws of one
# netlist. With the span bound, which binds first, the leaves follow the registers' places.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set cts_max_slew 45
set cts_cluster_size 32
set cts_cluster_diameter 20
set cts_setup_margin 10
set cts_hold_margin 10
set cts_srams {fakeram_256x128 clk fakeram_256x64 clk fakeregfile_128x64 wclk fakeregfile_128x64 rclk}
set cts_sram_buffer BUFx8_ASAP7_75t_L

# The scan enable reaches about 9,900 flops, so its tree is held to 48 loads a net.
set cts_enable_fanout 48

# Global route
# Every routing layer keeps the platform's reserve of 25% of its tracks for the detailed router.
set grt_layer_adjustment 0.25
set grt_setup_margin 5
