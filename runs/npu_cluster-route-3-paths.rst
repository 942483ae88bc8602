.. Written by scripts/worst_paths.py from build/npu_cluster/so_full; do not edit.

.. list-table:: npu_cluster, setup at SS, mode func (worst 19.1 ps, sign-off 19.1 ps)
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
     - ``g_rmw[0].u_rmw.psum[6]$_DFF_P_``
     - ``g_rmw[0].u_rmw.bank_write_data[19]$_DFF_P_``
     - g_rmw[0].u_rmw
     - 20
     - 821.9
     - 11.8
     - -41.5
     - 19.1
     - logic depth (20 stages, 10 adder cells); clock skew (-42 ps)
   * - 2
     - ``u_vector.g_lane[1].u_lane.norm_lane_squares[17]$_DFF_P_``
     - ``u_vector.u_scalar.accumulator[48]$_DFFE_PP_``
     - u_vector.g_lane[1].u_lane to u_vector.u_scalar
     - 19
     - 817.9
     - 4.1
     - -64.0
     - 20.4
     - logic depth (19 stages, 3 adder cells); clock skew (-64 ps)
   * - 3
     - ``u_vector.g_lane[1].u_lane.norm_lane_squares[17]$_DFF_P_``
     - ``u_vector.u_scalar.accumulator[44]$_DFFE_PP_``
     - u_vector.g_lane[1].u_lane to u_vector.u_scalar
     - 18
     - 805.0
     - 4.5
     - -64.4
     - 20.5
     - logic depth (18 stages, 3 adder cells); clock skew (-64 ps)
   * - 4
     - ``g_rmw[6].u_rmw.psum[0]$_DFF_P_``
     - ``g_rmw[6].u_rmw.bank_write_data[12]$_DFF_P_``
     - g_rmw[6].u_rmw
     - 24
     - 819.5
     - 10.6
     - -57.6
     - 21.2
     - logic depth (24 stages, 11 adder cells); clock skew (-58 ps)
   * - 5
     - ``u_vector.g_lane[1].u_lane.norm_lane_squares[17]$_DFF_P_``
     - ``u_vector.u_scalar.accumulator[36]$_DFFE_PP_``
     - u_vector.g_lane[1].u_lane to u_vector.u_scalar
     - 16
     - 814.8
     - 3.3
     - -64.7
     - 22.7
     - logic depth (16 stages, 3 adder cells); clock skew (-65 ps)
   * - 6
     - ``g_rmw[6].u_rmw.psum[0]$_DFF_P_``
     - ``g_rmw[6].u_rmw.bank_write_data[19]$_DFF_P_``
     - g_rmw[6].u_rmw
     - 21
     - 834.5
     - 6.5
     - -52.3
     - 22.9
     - logic depth (21 stages, 10 adder cells); clock skew (-52 ps)
   * - 7
     - ``u_vector.g_lane[1].u_lane.norm_lane_squares[17]$_DFF_P_``
     - ``u_vector.u_scalar.accumulator[32]$_DFFE_PP_``
     - u_vector.g_lane[1].u_lane to u_vector.u_scalar
     - 15
     - 802.9
     - 3.0
     - -64.4
     - 23.3
     - logic depth (15 stages, 4 adder cells); clock skew (-64 ps)
   * - 8
     - ``g_rmw[6].u_rmw.psum[0]$_DFF_P_``
     - ``g_rmw[6].u_rmw.bank_write_data[18]$_DFF_P_``
     - g_rmw[6].u_rmw
     - 22
     - 828.2
     - 6.6
     - -52.0
     - 28.2
     - logic depth (22 stages, 10 adder cells); clock skew (-52 ps)
   * - 9
     - ``u_vector.g_lane[1].u_lane.norm_lane_squares[17]$_DFF_P_``
     - ``u_vector.u_scalar.accumulator[34]$_DFFE_PP_``
     - u_vector.g_lane[1].u_lane to u_vector.u_scalar
     - 17
     - 792.6
     - 3.2
     - -65.1
     - 32.5
     - logic depth (17 stages, 5 adder cells); clock skew (-65 ps)
   * - 10
     - ``u_vector.reduction_length[3]$_DFF_P_``
     - ``u_vector.u_reader.sweep$_DFFE_PP_``
     - u_vector to u_vector.u_reader
     - 24
     - 787.7
     - 23.1
     - -61.2
     - 33.6
     - logic depth (24 stages); clock skew (-61 ps)

.. list-table:: npu_cluster, setup at SS, mode func, paths into u_tile_*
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
     - ``u_wt_feeder.tile_wt_data[43]$_DFF_P_``
     - ``u_tile_7/wt_data[43]``
     - u_wt_feeder to u_tile_7
     - 7
     - 593.8
     - 57.1
     - 
     - 95.1
     - mac_tile view setup arc (26 ps); long wire (21 ps into rebuffer6093/A); long route (5 buffers, 460 ps)
   * - 2
     - ``scan_in[0]``
     - ``u_tile_0/scan_in[0]``
     - ports to u_tile_0
     - 2
     - 158.7
     - 44.3
     - 
     - 108.9
     - scan link; port budget (input delay 425 ps); mac_tile view setup arc (32 ps); long wire (28 ps into u_tile_0/scan_in[0])
   * - 3
     - ``scan_in[4]``
     - ``u_tile_4/scan_in[0]``
     - ports to u_tile_4
     - 4
     - 179.3
     - 42.9
     - 
     - 115.5
     - scan link; port budget (input delay 425 ps); mac_tile view setup arc (56 ps)
   * - 4
     - ``u_wt_feeder.tile_wt_data[41]$_DFF_P_``
     - ``u_tile_7/wt_data[41]``
     - u_wt_feeder to u_tile_7
     - 7
     - 571.9
     - 47.1
     - 
     - 126.5
     - mac_tile view setup arc (26 ps); long route (5 buffers, 430 ps)
   * - 5
     - ``scan_in[2]``
     - ``u_tile_2/scan_in[0]``
     - ports to u_tile_2
     - 4
     - 158.4
     - 51.0
     - 
     - 126.6
     - scan link; port budget (input delay 425 ps); mac_tile view setup arc (54 ps); long wire (19 ps into rebuffer26667/A)
   * - 6
     - ``u_act_feeder.tile_act_data[16]$_DFF_P_``
     - ``u_tile_6/act_data[16]``
     - u_act_feeder to u_tile_6
     - 6
     - 562.6
     - 25.0
     - 
     - 143.7
     - logic depth (6 stages); mac_tile view setup arc (36 ps)
   * - 7
     - ``u_act_feeder.tile_act_data[16]$_DFF_P_``
     - ``u_tile_7/act_data[16]``
     - u_act_feeder to u_tile_7
     - 6
     - 562.6
     - 24.8
     - 
     - 144.0
     - logic depth (6 stages); mac_tile view setup arc (35 ps)
   * - 8
     - ``scan_in[7]``
     - ``u_tile_7/scan_in[0]``
     - ports to u_tile_7
     - 3
     - 139.8
     - 39.7
     - 
     - 146.0
     - scan link; port budget (input delay 425 ps); mac_tile view setup arc (39 ps); long wire (18 ps into u_tile_7/scan_in[0])
   * - 9
     - ``u_wt_feeder.tile_wt_data[58]$_DFF_P_``
     - ``u_tile_7/wt_data[58]``
     - u_wt_feeder to u_tile_7
     - 7
     - 563.3
     - 46.4
     - 
     - 147.8
     - mac_tile view setup arc (29 ps); long route (5 buffers, 426 ps)
   * - 10
     - ``u_wt_feeder.tile_wt_data[5]$_DFF_P_``
     - ``u_tile_7/wt_data[5]``
     - u_wt_feeder to u_tile_7
     - 7
     - 569.0
     - 44.1
     - 
     - 155.5
     - mac_tile view setup arc (40 ps); long route (5 buffers, 420 ps)

.. list-table:: npu_cluster, setup at SS, mode func, paths out of u_tile_*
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
     - ``u_tile_7/scan_out[3]``
     - ``u_vector.g_lane[0].u_lane.product_high_1[27]$_DFF_P_``
     - u_tile_7 to u_vector.g_lane[0].u_lane
     - 7
     - 738.6
     - 52.0
     - 
     - 228.8
     - scan link; mac_tile view clock-to-output (373 ps); long route (6 buffers, 366 ps)
   * - 2
     - ``u_tile_4/scan_out[3]``
     - ``u_control.channel_param[622]$_DFF_P_``
     - u_tile_4 to u_control
     - 4
     - 574.2
     - 27.9
     - 
     - 419.8
     - scan link; mac_tile view clock-to-output (369 ps); long route (3 buffers, 206 ps)
   * - 3
     - ``u_tile_0/scan_out[3]``
     - ``u_load.act_write_data[56]$_DFFE_PP_``
     - u_tile_0 to u_load
     - 3
     - 546.5
     - 13.4
     - 
     - 478.0
     - scan link; mac_tile view clock-to-output (357 ps)
   * - 4
     - ``u_tile_2/psum_data[46]``
     - ``g_rmw[2].u_rmw.psum[46]$_DFF_P_``
     - u_tile_2 to g_rmw[2].u_rmw
     - 4
     - 509.1
     - 14.0
     - 
     - 489.5
     - mac_tile view clock-to-output (344 ps); long route (3 buffers, 165 ps)
   * - 5
     - ``u_tile_6/scan_out[3]``
     - ``g_rmw[5].u_rmw.psum[44]$_DFF_P_``
     - u_tile_6 to g_rmw[5].u_rmw
     - 3
     - 547.2
     - 14.0
     - 
     - 489.7
     - scan link; mac_tile view clock-to-output (367 ps)
   * - 6
     - ``u_tile_1/psum_data[58]``
     - ``g_rmw[1].u_rmw.psum[58]$_DFF_P_``
     - u_tile_1 to g_rmw[1].u_rmw
     - 2
     - 424.6
     - 21.3
     - 
     - 542.5
     - logic depth (2 stages); mac_tile view clock-to-output (341 ps); long wire (21 ps into g_rmw[1].u_rmw.psum[58]$_DFF_P_/D)
   * - 7
     - ``u_tile_1/psum_data[12]``
     - ``g_rmw[1].u_rmw.psum[12]$_DFF_P_``
     - u_tile_1 to g_rmw[1].u_rmw
     - 3
     - 461.7
     - 11.6
     - 
     - 543.7
     - logic depth (3 stages); mac_tile view clock-to-output (338 ps)
   * - 8
     - ``u_tile_3/psum_data[39]``
     - ``g_rmw[3].u_rmw.psum[39]$_DFF_P_``
     - u_tile_3 to g_rmw[3].u_rmw
     - 2
     - 445.6
     - 11.1
     - 
     - 554.2
     - logic depth (2 stages); mac_tile view clock-to-output (370 ps)
   * - 9
     - ``u_tile_2/psum_data[23]``
     - ``g_rmw[2].u_rmw.psum[23]$_DFF_P_``
     - u_tile_2 to g_rmw[2].u_rmw
     - 2
     - 431.5
     - 10.5
     - 
     - 559.6
     - logic depth (2 stages); mac_tile view clock-to-output (366 ps)
   * - 10
     - ``u_tile_5/psum_data[26]``
     - ``g_rmw[5].u_rmw.psum[26]$_DFF_P_``
     - u_tile_5 to g_rmw[5].u_rmw
     - 3
     - 472.5
     - 9.6
     - 
     - 560.0
     - logic depth (3 stages); mac_tile view clock-to-output (357 ps)

.. list-table:: npu_cluster, setup at SS, mode shift (worst 518.0 ps, sign-off 518.0 ps)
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
     - ``apb_rst_n``
     - ``u_apb.prdata[31]$_DFFE_PP_``
     - ports to u_apb
     - 9
     - 379.2
     - 21.6
     - 
     - 518.0
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 2
     - ``apb_rst_n``
     - ``u_apb.prdata[25]$_DFFE_PP_``
     - ports to u_apb
     - 9
     - 378.4
     - 20.3
     - 
     - 519.9
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 3
     - ``apb_rst_n``
     - ``u_apb.prdata[26]$_DFFE_PP_``
     - ports to u_apb
     - 8
     - 376.1
     - 20.8
     - 
     - 521.6
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 4
     - ``apb_rst_n``
     - ``u_apb.prdata[27]$_DFFE_PP_``
     - ports to u_apb
     - 9
     - 375.4
     - 20.1
     - 
     - 525.9
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 5
     - ``apb_rst_n``
     - ``u_apb.prdata[23]$_DFFE_PP_``
     - ports to u_apb
     - 9
     - 373.1
     - 20.0
     - 
     - 526.9
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 6
     - ``apb_rst_n``
     - ``u_apb.prdata[30]$_DFFE_PP_``
     - ports to u_apb
     - 8
     - 341.0
     - 22.9
     - 
     - 558.0
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 7
     - ``apb_rst_n``
     - ``u_apb.prdata[24]$_DFFE_PP_``
     - ports to u_apb
     - 8
     - 340.3
     - 22.9
     - 
     - 558.0
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 8
     - ``apb_rst_n``
     - ``u_apb.prdata[29]$_DFFE_PP_``
     - ports to u_apb
     - 8
     - 337.6
     - 22.5
     - 
     - 561.7
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 9
     - ``apb_rst_n``
     - ``u_apb.prdata[28]$_DFFE_PP_``
     - ports to u_apb
     - 8
     - 336.3
     - 22.5
     - 
     - 562.2
     - port budget (input delay 0 ps); max-delay bound (943 ps)
   * - 10
     - ``apb_rst_n``
     - ``u_apb.prdata[22]$_DFFE_PP_``
     - ports to u_apb
     - 8
     - 325.1
     - 24.8
     - 
     - 572.8
     - port budget (input delay 0 ps); max-delay bound (943 ps)

.. list-table:: npu_cluster, setup at SS, mode shift, paths into u_tile_*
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
     - ``scan_in[0]``
     - ``u_tile_0/scan_in[0]``
     - ports to u_tile_0
     - 2
     - 158.7
     - 44.3
     - 
     - 6590.9
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (32 ps); long wire (28 ps into u_tile_0/scan_in[0])
   * - 2
     - ``scan_in[4]``
     - ``u_tile_4/scan_in[0]``
     - ports to u_tile_4
     - 4
     - 179.3
     - 42.9
     - 
     - 6597.5
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (56 ps)
   * - 3
     - ``scan_in[2]``
     - ``u_tile_2/scan_in[0]``
     - ports to u_tile_2
     - 4
     - 158.4
     - 51.0
     - 
     - 6608.6
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (54 ps); long wire (19 ps into rebuffer26667/A)
   * - 4
     - ``scan_in[7]``
     - ``u_tile_7/scan_in[0]``
     - ports to u_tile_7
     - 3
     - 139.8
     - 39.7
     - 
     - 6628.0
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (39 ps); long wire (18 ps into u_tile_7/scan_in[0])
   * - 5
     - ``scan_in[1]``
     - ``u_tile_1/scan_in[0]``
     - ports to u_tile_1
     - 2
     - 98.6
     - 41.0
     - 
     - 6660.1
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (39 ps); long wire (25 ps into u_tile_1/scan_in[0])
   * - 6
     - ``scan_in[6]``
     - ``u_tile_6/scan_in[0]``
     - ports to u_tile_6
     - 3
     - 100.9
     - 27.9
     - 
     - 6682.6
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (44 ps); long wire (19 ps into u_tile_6/scan_in[0]); long route (3 buffers, 97 ps)
   * - 7
     - ``scan_in[3]``
     - ``u_tile_3/scan_in[0]``
     - ports to u_tile_3
     - 2
     - 96.3
     - 27.2
     - 
     - 6687.9
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (48 ps); long wire (14 ps into rebuffer2825/A)
   * - 8
     - ``scan_in[5]``
     - ``u_tile_5/scan_in[0]``
     - ports to u_tile_5
     - 2
     - 91.6
     - 12.1
     - 
     - 6719.3
     - scan link; port budget (input delay 3000 ps); mac_tile view setup arc (52 ps)
   * - 9
     - ``u_wt_feeder.tile_wt_data[43]$_DFF_P_``
     - ``u_tile_7/wt_data[43]``
     - u_wt_feeder to u_tile_7
     - 7
     - 593.8
     - 57.1
     - 
     - 9152.1
     - mac_tile view setup arc (26 ps); long wire (21 ps into rebuffer6093/A); long route (5 buffers, 460 ps)
   * - 10
     - ``u_wt_feeder.tile_wt_data[41]$_DFF_P_``
     - ``u_tile_7/wt_data[41]``
     - u_wt_feeder to u_tile_7
     - 7
     - 571.9
     - 47.1
     - 
     - 9183.5
     - mac_tile view setup arc (26 ps); long route (5 buffers, 430 ps)

.. list-table:: npu_cluster, setup at SS, mode shift, paths out of u_tile_*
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
     - ``u_tile_7/scan_out[3]``
     - ``u_vector.g_lane[0].u_lane.product_high_1[27]$_DFF_P_``
     - u_tile_7 to u_vector.g_lane[0].u_lane
     - 7
     - 738.6
     - 52.0
     - 
     - 9285.8
     - scan link; mac_tile view clock-to-output (373 ps); long route (6 buffers, 366 ps)
   * - 2
     - ``u_tile_4/scan_out[3]``
     - ``u_control.channel_param[622]$_DFF_P_``
     - u_tile_4 to u_control
     - 4
     - 574.2
     - 27.9
     - 
     - 9476.8
     - scan link; mac_tile view clock-to-output (369 ps); long route (3 buffers, 206 ps)
   * - 3
     - ``u_tile_0/scan_out[3]``
     - ``u_load.act_write_data[56]$_DFFE_PP_``
     - u_tile_0 to u_load
     - 3
     - 546.5
     - 13.4
     - 
     - 9535.0
     - scan link; mac_tile view clock-to-output (357 ps)
   * - 4
     - ``u_tile_2/psum_data[46]``
     - ``g_rmw[2].u_rmw.psum[46]$_DFF_P_``
     - u_tile_2 to g_rmw[2].u_rmw
     - 4
     - 509.1
     - 14.0
     - 
     - 9546.5
     - mac_tile view clock-to-output (344 ps); long route (3 buffers, 165 ps)
   * - 5
     - ``u_tile_6/scan_out[3]``
     - ``g_rmw[5].u_rmw.psum[44]$_DFF_P_``
     - u_tile_6 to g_rmw[5].u_rmw
     - 3
     - 547.2
     - 14.0
     - 
     - 9546.7
     - scan link; mac_tile view clock-to-output (367 ps)
   * - 6
     - ``u_tile_1/psum_data[58]``
     - ``g_rmw[1].u_rmw.psum[58]$_DFF_P_``
     - u_tile_1 to g_rmw[1].u_rmw
     - 2
     - 424.6
     - 21.3
     - 
     - 9599.5
     - logic depth (2 stages); mac_tile view clock-to-output (341 ps); long wire (21 ps into g_rmw[1].u_rmw.psum[58]$_DFF_P_/D)
   * - 7
     - ``u_tile_1/psum_data[12]``
     - ``g_rmw[1].u_rmw.psum[12]$_DFF_P_``
     - u_tile_1 to g_rmw[1].u_rmw
     - 3
     - 461.7
     - 11.6
     - 
     - 9600.7
     - logic depth (3 stages); mac_tile view clock-to-output (338 ps)
   * - 8
     - ``u_tile_3/psum_data[39]``
     - ``g_rmw[3].u_rmw.psum[39]$_DFF_P_``
     - u_tile_3 to g_rmw[3].u_rmw
     - 2
     - 445.6
     - 11.1
     - 
     - 9611.2
     - logic depth (2 stages); mac_tile view clock-to-output (370 ps)
   * - 9
     - ``u_tile_2/psum_data[23]``
     - ``g_rmw[2].u_rmw.psum[23]$_DFF_P_``
     - u_tile_2 to g_rmw[2].u_rmw
     - 2
     - 431.5
     - 10.5
     - 
     - 9616.6
     - logic depth (2 stages); mac_tile view clock-to-output (366 ps)
   * - 10
     - ``u_tile_5/psum_data[26]``
     - ``g_rmw[5].u_rmw.psum[26]$_DFF_P_``
     - u_tile_5 to g_rmw[5].u_rmw
     - 3
     - 472.5
     - 9.6
     - 
     - 9617.0
     - logic depth (3 stages); mac_tile view clock-to-output (357 ps)

.. list-table:: npu_cluster, hold at FF, mode func (worst 10.1 ps, sign-off 10.1 ps)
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
     - ``u_vector.g_lane[1].u_lane.remainder_6[1]$_DFF_P_``
     - ``u_vector.g_lane[1].u_lane.remainder_6[3]$_DFF_P_``
     - u_vector.g_lane[1].u_lane
     - 1
     - 25.2
     - 0.1
     - +29.2
     - 10.1
     - scan link; clock skew (+29 ps); short path (register to register, hold time 4 ps)
   * - 2
     - ``g_rmw[4].u_rmw.psum[35]$_DFF_P_``
     - ``g_rmw[4].u_rmw.psum[37]$_DFF_P_``
     - g_rmw[4].u_rmw
     - 1
     - 27.7
     - 0.1
     - +28.1
     - 10.1
     - scan link; clock skew (+28 ps); short path (register to register, hold time 7 ps)
   * - 3
     - ``u_vector.u_reader.psum_pair[0]$_DFF_P_``
     - ``u_vector.u_reader.drain_address[1]$_DFFE_PP_``
     - u_vector.u_reader
     - 1
     - 28.2
     - 0.2
     - +29.1
     - 10.2
     - scan link; clock skew (+29 ps); short path (register to register, hold time 8 ps)
   * - 4
     - ``g_rmw[4].u_rmw.psum[33]$_DFF_P_``
     - ``g_rmw[4].u_rmw.psum[26]$_DFF_P_``
     - g_rmw[4].u_rmw
     - 1
     - 28.8
     - 0.1
     - +28.5
     - 10.3
     - scan link; clock skew (+28 ps); short path (register to register, hold time 7 ps)
   * - 5
     - ``u_vector.u_reader.psum_pair[1]$_DFF_P_``
     - ``u_vector.u_reader.drain_pair[1]$_DFFE_PP_``
     - u_vector.u_reader
     - 1
     - 28.4
     - 0.1
     - +29.2
     - 10.3
     - scan link; clock skew (+29 ps); short path (register to register, hold time 8 ps)

.. list-table:: npu_cluster, hold at FF, mode func, paths into u_tile_*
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
     - ``scan_in[5]``
     - ``u_tile_5/scan_in[0]``
     - ports to u_tile_5
     - 2
     - 39.3
     - 10.0
     - 
     - 30.0
     - scan link; port budget (input delay 0 ps); mac_tile view hold arc (84 ps)
   * - 2
     - ``scan_in[6]``
     - ``u_tile_6/scan_in[0]``
     - ports to u_tile_6
     - 3
     - 45.8
     - 23.4
     - 
     - 54.5
     - scan link; port budget (input delay 0 ps); mac_tile view hold arc (78 ps)
   * - 3
     - ``scan_in[3]``
     - ``u_tile_3/scan_in[0]``
     - ports to u_tile_3
     - 2
     - 41.4
     - 23.0
     - 
     - 55.6
     - scan link; port budget (input delay 0 ps); mac_tile view hold arc (81 ps)
   * - 4
     - ``tile_reset_n[4]$_DFF_P_``
     - ``u_tile_4/core_rst_n``
     - npu_cluster to u_tile_4
     - 2
     - 55.0
     - 6.7
     - 
     - 57.9
     - mac_tile view hold arc (73 ps)
   * - 5
     - ``tile_reset_n[7]$_DFF_P_``
     - ``u_tile_7/core_rst_n``
     - npu_cluster to u_tile_7
     - 2
     - 54.2
     - 3.6
     - 
     - 58.3
     - mac_tile view hold arc (74 ps)

.. list-table:: npu_cluster, hold at FF, mode func, paths out of u_tile_*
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
     - ``u_tile_7/psum_data[17]``
     - ``g_rmw[7].u_rmw.psum[17]$_DFF_P_``
     - u_tile_7 to g_rmw[7].u_rmw
     - 1
     - 160.9
     - 1.6
     - 
     - 31.9
     - mac_tile view clock-to-output (161 ps)
   * - 2
     - ``u_tile_4/psum_data[16]``
     - ``g_rmw[4].u_rmw.psum[16]$_DFF_P_``
     - u_tile_4 to g_rmw[4].u_rmw
     - 1
     - 159.9
     - 3.7
     - 
     - 33.5
     - mac_tile view clock-to-output (160 ps)
   * - 3
     - ``u_tile_1/psum_data[19]``
     - ``g_rmw[1].u_rmw.psum[19]$_DFF_P_``
     - u_tile_1 to g_rmw[1].u_rmw
     - 1
     - 169.8
     - 0.5
     - 
     - 33.8
     - mac_tile view clock-to-output (170 ps)
   * - 4
     - ``u_tile_6/psum_data[17]``
     - ``g_rmw[6].u_rmw.psum[17]$_DFF_P_``
     - u_tile_6 to g_rmw[6].u_rmw
     - 1
     - 161.7
     - 2.2
     - 
     - 34.4
     - mac_tile view clock-to-output (162 ps)
   * - 5
     - ``u_tile_4/psum_data[15]``
     - ``g_rmw[4].u_rmw.psum[15]$_DFF_P_``
     - u_tile_4 to g_rmw[4].u_rmw
     - 1
     - 161.0
     - 2.6
     - 
     - 34.5
     - mac_tile view clock-to-output (161 ps)

.. list-table:: npu_cluster, hold at FF, mode shift (worst 10.1 ps, sign-off 10.1 ps)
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
     - ``u_vector.g_lane[1].u_lane.remainder_6[1]$_DFF_P_``
     - ``u_vector.g_lane[1].u_lane.remainder_6[3]$_DFF_P_``
     - u_vector.g_lane[1].u_lane
     - 1
     - 25.2
     - 0.1
     - +29.2
     - 10.1
     - scan link; clock skew (+29 ps); short path (register to register, hold time 4 ps)
   * - 2
     - ``g_rmw[4].u_rmw.psum[35]$_DFF_P_``
     - ``g_rmw[4].u_rmw.psum[37]$_DFF_P_``
     - g_rmw[4].u_rmw
     - 1
     - 27.7
     - 0.1
     - +28.1
     - 10.1
     - scan link; clock skew (+28 ps); short path (register to register, hold time 7 ps)
   * - 3
     - ``u_vector.u_reader.psum_pair[0]$_DFF_P_``
     - ``u_vector.u_reader.drain_address[1]$_DFFE_PP_``
     - u_vector.u_reader
     - 1
     - 28.2
     - 0.2
     - +29.1
     - 10.2
     - scan link; clock skew (+29 ps); short path (register to register, hold time 8 ps)
   * - 4
     - ``g_rmw[4].u_rmw.psum[33]$_DFF_P_``
     - ``g_rmw[4].u_rmw.psum[26]$_DFF_P_``
     - g_rmw[4].u_rmw
     - 1
     - 28.8
     - 0.1
     - +28.5
     - 10.3
     - scan link; clock skew (+28 ps); short path (register to register, hold time 7 ps)
   * - 5
     - ``u_vector.u_reader.psum_pair[1]$_DFF_P_``
     - ``u_vector.u_reader.drain_pair[1]$_DFFE_PP_``
     - u_vector.u_reader
     - 1
     - 28.4
     - 0.1
     - +29.2
     - 10.3
     - scan link; clock skew (+29 ps); short path (register to register, hold time 8 ps)

.. list-table:: npu_cluster, hold at FF, mode shift, paths into u_tile_*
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
     - ``scan_in[5]``
     - ``u_tile_5/scan_in[0]``
     - ports to u_tile_5
     - 2
     - 39.3
     - 10.0
     - 
     - 30.0
     - scan link; port budget (input delay 0 ps); mac_tile view hold arc (84 ps)
   * - 2
     - ``scan_in[6]``
     - ``u_tile_6/scan_in[0]``
     - ports to u_tile_6
     - 3
     - 45.8
     - 23.4
     - 
     - 54.5
     - scan link; port budget (input delay 0 ps); mac_tile view hold arc (78 ps)
   * - 3
     - ``scan_in[3]``
     - ``u_tile_3/scan_in[0]``
     - ports to u_tile_3
     - 2
     - 41.4
     - 23.0
     - 
     - 55.6
     - scan link; port budget (input delay 0 ps); mac_tile view hold arc (81 ps)
   * - 4
     - ``tile_reset_n[4]$_DFF_P_``
     - ``u_tile_4/core_rst_n``
     - npu_cluster to u_tile_4
     - 2
     - 55.0
     - 6.7
     - 
     - 57.9
     - mac_tile view hold arc (73 ps)
   * - 5
     - ``tile_reset_n[7]$_DFF_P_``
     - ``u_tile_7/core_rst_n``
     - npu_cluster to u_tile_7
     - 2
     - 54.2
     - 3.6
     - 
     - 58.3
     - mac_tile view hold arc (74 ps)

.. list-table:: npu_cluster, hold at FF, mode shift, paths out of u_tile_*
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
     - ``u_tile_7/psum_data[17]``
     - ``g_rmw[7].u_rmw.psum[17]$_DFF_P_``
     - u_tile_7 to g_rmw[7].u_rmw
     - 1
     - 160.9
     - 1.6
     - 
     - 31.9
     - mac_tile view clock-to-output (161 ps)
   * - 2
     - ``u_tile_4/psum_data[16]``
     - ``g_rmw[4].u_rmw.psum[16]$_DFF_P_``
     - u_tile_4 to g_rmw[4].u_rmw
     - 1
     - 159.9
     - 3.7
     - 
     - 33.5
     - mac_tile view clock-to-output (160 ps)
   * - 3
     - ``u_tile_1/psum_data[19]``
     - ``g_rmw[1].u_rmw.psum[19]$_DFF_P_``
     - u_tile_1 to g_rmw[1].u_rmw
     - 1
     - 169.8
     - 0.5
     - 
     - 33.8
     - mac_tile view clock-to-output (170 ps)
   * - 4
     - ``u_tile_6/psum_data[17]``
     - ``g_rmw[6].u_rmw.psum[17]$_DFF_P_``
     - u_tile_6 to g_rmw[6].u_rmw
     - 1
     - 161.7
     - 2.2
     - 
     - 34.4
     - mac_tile view clock-to-output (162 ps)
   * - 5
     - ``u_tile_4/psum_data[15]``
     - ``g_rmw[4].u_rmw.psum[15]$_DFF_P_``
     - u_tile_4 to g_rmw[4].u_rmw
     - 1
     - 161.0
     - 2.6
     - 
     - 34.5
     - mac_tile view clock-to-output (161 ps)
