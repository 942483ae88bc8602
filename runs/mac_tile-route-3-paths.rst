.. Written by scripts/worst_paths.py from build/mac_tile/so_full; do not edit.

.. list-table:: mac_tile, setup at SS, mode func (worst 38.4 ps, sign-off 38.4 ps)
   :header-rows: 1

   * - #
     - Start
     - End
     - Unit
     - Stages
     - Cells (ps)
     - Wires (ps)
     - Skew (ps)
     - Slack (ps)
     - Limited by
   * - 1
     - ``g_column[0].u_column.merged_sum[2]$_DFF_P_``
     - ``g_column[0].u_column.total[33]$_DFF_P_``
     - g_column[0].u_column
     - 27
     - 824.3
     - 4.9
     - -25.9
     - 38.4
     - logic depth (27 stages, 14 adder cells); clock skew (-26 ps)
   * - 2
     - ``g_quadrant[2].u_quadrant.g_slice[2].u_slice.negate[0]$_DFF_P_``
     - ``g_quadrant[2].u_quadrant.partial[13]$_DFF_P_``
     - g_quadrant[2].u_quadrant.g_slice[2].u_slice to g_quadrant[2].u_quadrant
     - 16
     - 820.8
     - 3.1
     - -31.2
     - 39.9
     - logic depth (16 stages, 9 adder cells); clock skew (-31 ps)
   * - 3
     - ``g_quadrant[2].u_quadrant.g_slice[2].u_slice.negate[0]$_DFF_P_``
     - ``g_quadrant[2].u_quadrant.partial[17]$_DFF_P_``
     - g_quadrant[2].u_quadrant.g_slice[2].u_slice to g_quadrant[2].u_quadrant
     - 18
     - 821.2
     - 3.2
     - -30.6
     - 40.0
     - logic depth (18 stages, 10 adder cells); clock skew (-31 ps)
   * - 4
     - ``g_quadrant[0].u_quadrant.g_slice[0].u_slice.multiplicand[12]$_DFF_P_``
     - ``g_quadrant[0].u_quadrant.partial[119]$_DFF_P_``
     - g_quadrant[0].u_quadrant.g_slice[0].u_slice to g_quadrant[0].u_quadrant
     - 15
     - 812.5
     - 2.4
     - -29.8
     - 41.2
     - logic depth (15 stages, 8 adder cells); clock skew (-30 ps)
   * - 5
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.negate[1]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.partial[110]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[0].u_slice to g_quadrant[3].u_quadrant
     - 18
     - 811.0
     - 4.5
     - -30.5
     - 43.9
     - logic depth (18 stages, 8 adder cells); clock skew (-31 ps)
   * - 6
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.negate[1]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.partial[119]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[0].u_slice to g_quadrant[3].u_quadrant
     - 14
     - 818.4
     - 4.3
     - -30.8
     - 44.8
     - logic depth (14 stages, 5 adder cells); clock skew (-31 ps)
   * - 7
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.negate[1]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.partial[117]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[0].u_slice to g_quadrant[3].u_quadrant
     - 19
     - 808.2
     - 3.4
     - -30.7
     - 44.8
     - logic depth (19 stages, 9 adder cells); clock skew (-31 ps)
   * - 8
     - ``g_column[0].u_column.merged_sum[2]$_DFF_P_``
     - ``g_column[0].u_column.total[25]$_DFF_P_``
     - g_column[0].u_column
     - 28
     - 815.7
     - 4.4
     - -26.2
     - 45.3
     - logic depth (28 stages, 13 adder cells); clock skew (-26 ps)
   * - 9
     - ``g_column[0].u_column.merged_sum[2]$_DFF_P_``
     - ``g_column[0].u_column.total[32]$_DFF_P_``
     - g_column[0].u_column
     - 26
     - 806.1
     - 4.8
     - -25.9
     - 46.0
     - logic depth (26 stages, 14 adder cells); clock skew (-26 ps)
   * - 10
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.negate[1]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.partial[121]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[0].u_slice to g_quadrant[3].u_quadrant
     - 19
     - 806.8
     - 3.5
     - -30.6
     - 47.7
     - logic depth (19 stages, 9 adder cells); clock skew (-31 ps)

.. list-table:: mac_tile, setup at SS, mode shift (worst 4769.1 ps, sign-off 4769.1 ps)
   :header-rows: 1

   * - #
     - Start
     - End
     - Unit
     - Stages
     - Cells (ps)
     - Wires (ps)
     - Skew (ps)
     - Slack (ps)
     - Limited by
   * - 1
     - ``psum_data[31]$_DFF_P_``
     - ``psum_data[31]``
     - mac_tile to ports
     - 3
     - 196.3
     - 4.9
     - +0.3
     - 4769.1
     - port budget (output delay 5000 ps)
   * - 2
     - ``valid[8]$_DFF_P_``
     - ``psum_valid``
     - mac_tile to ports
     - 3
     - 191.3
     - 4.4
     - +0.5
     - 4774.7
     - port budget (output delay 5000 ps)
   * - 3
     - ``psum_data[19]$_DFF_P_``
     - ``psum_data[19]``
     - mac_tile to ports
     - 3
     - 182.5
     - 6.4
     - +0.2
     - 4781.3
     - port budget (output delay 5000 ps)
   * - 4
     - ``core_rst_n``
     - ``active_set$_DFF_P_``
     - ports to mac_tile
     - 3
     - 135.8
     - 5.1
     - -26.5
     - 4783.4
     - port budget (input delay 5000 ps); clock skew (-27 ps)
   * - 5
     - ``psum_data[57]$_DFF_P_``
     - ``psum_data[57]``
     - mac_tile to ports
     - 3
     - 183.3
     - 2.2
     - +0.6
     - 4785.0
     - port budget (output delay 5000 ps)
   * - 6
     - ``psum_data[24]$_DFF_P_``
     - ``psum_data[24]``
     - mac_tile to ports
     - 3
     - 177.3
     - 5.2
     - +0.3
     - 4787.9
     - port budget (output delay 5000 ps)
   * - 7
     - ``psum_data[52]$_DFF_P_``
     - ``psum_data[52]``
     - mac_tile to ports
     - 3
     - 180.5
     - 1.8
     - +0.5
     - 4788.1
     - port budget (output delay 5000 ps)
   * - 8
     - ``psum_data[53]$_DFF_P_``
     - ``psum_data[53]``
     - mac_tile to ports
     - 3
     - 180.2
     - 2.1
     - +0.7
     - 4788.4
     - port budget (output delay 5000 ps)
   * - 9
     - ``psum_data[55]$_DFF_P_``
     - ``psum_data[55]``
     - mac_tile to ports
     - 3
     - 176.8
     - 3.7
     - -0.4
     - 4789.2
     - port budget (output delay 5000 ps)
   * - 10
     - ``psum_data[39]$_DFF_P_``
     - ``psum_data[39]``
     - mac_tile to ports
     - 3
     - 178.4
     - 1.5
     - +0.2
     - 4790.4
     - port budget (output delay 5000 ps)

.. list-table:: mac_tile, hold at FF, mode func (worst 9.8 ps, sign-off 9.8 ps)
   :header-rows: 1

   * - #
     - Start
     - End
     - Unit
     - Stages
     - Cells (ps)
     - Wires (ps)
     - Skew (ps)
     - Slack (ps)
     - Limited by
   * - 1
     - ``delayed[10]$_DFF_P_``
     - ``g_column[0].u_column.result[14]$_DFF_P_``
     - mac_tile to g_column[0].u_column
     - 1
     - 36.9
     - 0.1
     - +18.3
     - 9.8
     - scan link; clock skew (+18 ps); short path (register to register, hold time 8 ps)
   * - 2
     - ``g_column[0].u_column.merged_carry[3]$_DFF_P_``
     - ``act_data_q[77]$_DFF_P_``
     - g_column[0].u_column to mac_tile
     - 1
     - 34.0
     - 0.1
     - +18.9
     - 9.9
     - scan link; clock skew (+19 ps); short path (register to register, hold time 3 ps)
   * - 3
     - ``delayed[7]$_DFF_P_``
     - ``g_column[0].u_column.result[12]$_DFF_P_``
     - mac_tile to g_column[0].u_column
     - 1
     - 36.2
     - 0.1
     - +17.2
     - 10.0
     - scan link; clock skew (+17 ps); short path (register to register, hold time 8 ps)
   * - 4
     - ``g_quadrant[3].u_quadrant.g_slice[2].u_slice.digit_two[2]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.g_slice[2].u_slice.slot[4]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[2].u_slice
     - 1
     - 28.8
     - 0.3
     - +17.0
     - 10.2
     - scan link; clock skew (+17 ps); short path (register to register, hold time 8 ps)
   * - 5
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.g_set[1].stored[9]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.multiplicand[13]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[0].u_slice.g_set[1] to g_quadrant[3].u_quadrant.g_slice[0].u_slice
     - 1
     - 36.0
     - 0.1
     - +17.3
     - 10.4
     - scan link; clock skew (+17 ps); short path (register to register, hold time 7 ps)

.. list-table:: mac_tile, hold at FF, mode shift (worst 9.8 ps, sign-off 9.8 ps)
   :header-rows: 1

   * - #
     - Start
     - End
     - Unit
     - Stages
     - Cells (ps)
     - Wires (ps)
     - Skew (ps)
     - Slack (ps)
     - Limited by
   * - 1
     - ``delayed[10]$_DFF_P_``
     - ``g_column[0].u_column.result[14]$_DFF_P_``
     - mac_tile to g_column[0].u_column
     - 1
     - 36.9
     - 0.1
     - +18.3
     - 9.8
     - scan link; clock skew (+18 ps); short path (register to register, hold time 8 ps)
   * - 2
     - ``g_column[0].u_column.merged_carry[3]$_DFF_P_``
     - ``act_data_q[77]$_DFF_P_``
     - g_column[0].u_column to mac_tile
     - 1
     - 34.0
     - 0.1
     - +18.9
     - 9.9
     - scan link; clock skew (+19 ps); short path (register to register, hold time 3 ps)
   * - 3
     - ``delayed[7]$_DFF_P_``
     - ``g_column[0].u_column.result[12]$_DFF_P_``
     - mac_tile to g_column[0].u_column
     - 1
     - 36.2
     - 0.1
     - +17.2
     - 10.0
     - scan link; clock skew (+17 ps); short path (register to register, hold time 8 ps)
   * - 4
     - ``g_quadrant[3].u_quadrant.g_slice[2].u_slice.digit_two[2]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.g_slice[2].u_slice.slot[4]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[2].u_slice
     - 1
     - 28.8
     - 0.3
     - +17.0
     - 10.2
     - scan link; clock skew (+17 ps); short path (register to register, hold time 8 ps)
   * - 5
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.g_set[1].stored[9]$_DFF_P_``
     - ``g_quadrant[3].u_quadrant.g_slice[0].u_slice.multiplicand[13]$_DFF_P_``
     - g_quadrant[3].u_quadrant.g_slice[0].u_slice.g_set[1] to g_quadrant[3].u_quadrant.g_slice[0].u_slice
     - 1
     - 36.0
     - 0.1
     - +17.3
     - 10.4
     - scan link; clock skew (+17 ps); short path (register to register, hold time 7 ps)
