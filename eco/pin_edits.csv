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
spare_9_nor2_0,A,spare_9_tie_1_low,net6427
spare_9_nor2_0,B,spare_9_tie_1_low,_04315_
spare_9_nor2_0,Y,,eco_counts_running
spare_9_inv_1,A,spare_9_tie_0_low,eco_counts_running
spare_9_inv_1,Y,,eco_counts_stopped
rebuffer20249,A,net6427,eco_counts_stopped
spare_9_inv_2,A,spare_9_tie_0_low,net6427
spare_9_inv_2,Y,,eco_control_running
u_control._1411_,A2,net19052,eco_control_running
u_control._1641_,A1,net19052,eco_control_running
u_control._1641_,B1,net19052,eco_control_running
u_control._1866_,A3,net19052,eco_control_running
u_control._1869_,A1,net19052,eco_control_running
remap20874,B,net6427,eco_counts_stopped
u_control._1026_,A,net6427,eco_counts_stopped
u_control._1104_,B,net6427,eco_counts_stopped
u_control._1114_,A,net6427,eco_counts_stopped
u_control._1124_,A,net6427,eco_counts_stopped
u_control._1129_,A,net6427,eco_counts_stopped
u_control._1232_,B,net6427,eco_counts_stopped
