run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
mac_tile-place-1,mac_tile,place,22.8,0.0,10.7,0,-,2564.7,-
mac_tile-place-2,mac_tile,place,38.6,0.0,11.4,0,-,2649.4,-
mac_tile-route-1,mac_tile,route,28.4,0.0,10.0,0,0,2725.4,-
npu_cluster-place-1,npu_cluster,place,31.2,0.0,-8.7,-,-,8830.4,-
npu_cluster-place-2,npu_cluster,place,30.9,0.0,-8.9,-,-,8611.9,-
npu_cluster-place-3,npu_cluster,place,44.1,0.0,-0.1,-,-,8893.1,-
npu_cluster-route-1,npu_cluster,route,40.5,0.0,9.1,22,91,9269.4,-
mac_tile-route-2,mac_tile,route,38.4,0.0,9.8,0,0,2714.4,-
npu_cluster-route-2,npu_cluster,route,25.5,0.0,9.6,32,0,9149.5,feeea68
mac_tile-route-3,mac_tile,route,38.4,0.0,9.8,0,0,2714.4,9a5241a
npu_cluster-route-3,npu_cluster,route,19.1,0.0,10.1,5,0,9147.7,9a5241a
mac_tile-route-4,mac_tile,route,33.7,0.0,9.5,0,0,2701.3,fee798c
npu_cluster-route-4,npu_cluster,route,15.2,0.0,10.1,4,0,9195.7,fee798c
npu_cluster-eco-1,npu_cluster,eco,13.8,0.0,10.1,0,0,9250.2,6e74d16
npu_cluster-grt-5,npu_cluster,route,16.1,0.0,9.6,1,-,9220.3,5a18bf0
mac_tile-route-5,mac_tile,route,29.1,0.0,9.2,0,-,2731.6,4b60889
npu_cluster-route-5,npu_cluster,route,17.5,0.0,10.5,2,-,9375.2,4b60889
release-2.0-dev,mac_tile,signoff,29.1,0.0,9.2,0,0,2731.6,f55e517
release-2.0-dev,npu_cluster,signoff,17.4,0.0,9.7,3,0,9303.1,f55e517
release-2.0,mac_tile,signoff,29.1,0.0,9.2,0,0,2731.6,de6fc49
release-2.0,npu_cluster,signoff,17.4,0.0,9.7,3,0,9303.1,de6fc49
npu_cluster-route-6,npu_cluster,grt,18.2,0.0,1.2,3,-,-,efc9777
release-3.0-dev,mac_tile,signoff,29.1,0.0,9.2,0,0,2731.6,efc9777
release-3.0-dev,npu_cluster,signoff,5.8,0.0,9.7,3,0,9409.4,efc9777
release-3.0,mac_tile,signoff,29.1,0.0,9.2,0,0,2731.6,f6a5e95
release-3.0,npu_cluster,signoff,5.8,0.0,9.7,3,0,9409.4,f6a5e95
release-3.1-dev,mac_tile,signoff,29.1,0.0,9.2,0,0,2731.6,c05dd2c
release-3.1-dev,npu_cluster,signoff,25.0,0.0,6.3,0,0,9344.3,c05dd2c
release-3.1,mac_tile,signoff,29.1,0.0,9.2,0,0,2731.6,4ab6dce
release-3.1,npu_cluster,signoff,25.0,0.0,6.3,0,0,9344.3,4ab6dce
