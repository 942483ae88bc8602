instance,pin,old_net,new_net
spare_9_oai21_0,A1,spare_9_tie_2_low,_04315_
spare_9_oai21_0,A2,spare_9_tie_2_low,u_control._0049_
spare_9_oai21_0,B,spare_9_tie_2_low,net11243
spare_9_oai21_0,Y,,eco_counts_kept
rebuffer7856,A,u_control._0050_,eco_counts_kept
remap20875,A,u_control._0050_,eco_counts_kept
remap20876,B,u_control._0048_,eco_counts_kept
remap20876,C,net11243,eco_counts_kept
u_control._1630_,A3,net7856,u_control._0050_
u_control._1866_,B2,net7856,u_control._0050_
spare_9_inv_0,A,spare_9_tie_0_low,u_control._0050_
spare_9_inv_0,Y,,eco_take_or_reset
u_control._1858_,B,net11375,eco_take_or_reset
spare_7_nor2_0,A,spare_7_tie_1_low,u_apb._0209_
spare_7_nor2_0,B,spare_7_tie_1_low,u_apb._0016_
spare_7_nor2_0,Y,,eco_counts_readable
u_apb._0875_,A,u_apb._0085_,eco_counts_readable
u_apb._0877_,B,u_apb._0085_,eco_counts_readable
u_apb._1415_,E,u_apb._0085_,eco_counts_readable
