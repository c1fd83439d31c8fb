run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
pass1,ba1cd06,cts,-3.6,-18.2,7.3,,,7214.0
d4cda7c-brent-kung,d4cda7c,place,-159.9,-20104.0,-6.0,,,6630.2
d4cda7c-kogge-stone,d4cda7c,place,-19.0,-133.1,-4.5,,,6632.2
pass1,f1553f1,global_route,-15.3,-66.9,9.0,0,,7290.0
pass1,1894cdf,stitch,-46.3,-220.7,-3.7,,,6610.1
de5641f,de5641f,place,-36.1,-101.4,-3.7,,,6607.5
pass1,509b301,cts,0.0,0.0,9.2,,,6945.5
pass1,231497c,global_route,-11.1,-11.1,5.5,0,,6989.4
de5641f-delay-rounds,de5641f,place,13.4,0.0,-5.7,,,7056.5
231497c,231497c,place,-17.8,-144.1,-2.6,,,7022.0
pass1,663f407,route,5.8,0.0,3.2,,8,6989.4
pass2,663f407,stitch,-33.8,-459.9,-2.6,,,7024.2
pass2,86c170e,cts,-0.1,-0.1,6.8,,,7345.0
pass2,86c170e,global_route,-0.2,-0.2,9.5,0,,7392.1
pass2,86c170e,route,9.9,0.0,1.7,,0,7392.1
pass3,2125b27,cts,-0.0,-0.0,6.5,,,7318.8
pass3,648d223,global_route,-1.0,-1.4,10.0,0,,7337.4
pass3,648d223,route,-4.1,-4.1,-1.5,,0,7337.4
pass4,5619ef9,stitch,-33.8,-461.3,10.1,,,7045.1
pass4,5619ef9,cts,-0.1,-0.1,6.5,,,7326.2
pass4,5619ef9,global_route,-0.1,-0.1,11.6,0,,7416.1
pass4,5619ef9,route,6.5,0.0,1.8,,0,7416.1
pass5,ffd6a59,stitch,-33.8,-461.3,15.8,,,7044.8
pass5,ffd6a59,cts,-0.1,-0.1,6.5,,,7324.9
pass5,ffd6a59,global_route,4.5,0.0,3.8,0,,7422.7
pass5,ffd6a59,route,1.1,0.0,1.7,,0,7422.7
pass6,c3c257f,global_route,3.7,0.0,3.8,0,,7448.2
pass6,cc17264,route,3.8,0.0,1.0,,0,7448.2
pass7,0216926,place,11.9,0.0,-3.6,,,7223.2
pass7,0216926,stitch,0.9,0.0,14.8,,,7252.8
pass7,0216926,cts,0.9,0.0,9.6,,,7602.8
pass7,0216926,global_route,4.7,0.0,-9.2,0,,7791.8
pass7,63283f3,global_route,4.7,0.0,13.3,0,,7808.2
pass7,63283f3,route,-14.5,-28.6,-3.7,,0,7808.2
pass7,9b3d202,eco_v1,5.2,0.0,3.0,,0,7810.1
pass7,0dd3c30,eco_v2,5.2,0.0,0.3,,0,7810.4
pass7,0dd3c30,eco_1,5.2,0.0,-1.2,,0,7812.2
pass7,0dd3c30,eco,5.2,0.0,5.0,,0,7812.3
pass8,5fc6906,stitch,0.9,0.0,14.8,,,7252.8
pass8,5fc6906,cts,0.3,0.0,8.6,,,7535.0
pass8,5fc6906,global_route,4.4,0.0,15.0,0,,7657.3
pass8,5fc6906,route,14.3,0.0,0.0,,0,7657.3
pass8,5fc6906,eco_1,14.3,0.0,3.6,,0,7658.6
pass8,5fc6906,eco,14.3,0.0,5.1,,0,7658.6
pass9,2dbe19a,stitch,0.9,0.0,14.8,,,7252.8
pass9,2dbe19a,cts,0.6,0.0,9.7,,,7530.9
pass9,2dbe19a,global_route,5.5,0.0,15.0,0,,7666.1
pass9,2dbe19a,route,-1.6,-1.6,3.1,,0,7666.1
pass9,2dbe19a,eco_1,8.1,0.0,7.2,,0,7666.1
pass9,2dbe19a,eco,8.1,0.0,7.2,,0,7666.1
pass10,42d82db,stitch,-28.6,-269.2,14.1,,,7136.5
pass10,42d82db,cts,0.0,0.0,9.8,,,7407.3
pass10,42d82db,global_route,-21.2,-21.6,15.0,0,,7561.8
pass10,42d82db,route,-17.2,-39.6,-11.3,,0,7561.8
pass10,42d82db,eco_1,4.8,0.0,5.0,,0,7563.7
pass10,42d82db,eco,6.3,0.0,5.0,,0,7563.7
pass11-build2,32b6da3,cts,0.0,0.0,9.9,,,7460.5
cont11,8619c2a,global_route,4.7,0.0,15.0,0,,7595.6
cont11,8619c2a,route,-8.9,-12.7,-6.1,,0,7595.6
cont11,8619c2a,eco_1,6.1,0.0,5.0,,0,7597.2
cont11,8619c2a,eco,6.1,0.0,5.0,,0,7597.2
pass11,d549cb4,stitch,-28.6,-269.2,14.1,,,7201.8
pass11,d549cb4,cts,0.0,0.0,9.9,,,7460.5
pass11,d549cb4,global_route,4.7,0.0,15.0,0,,7595.6
pass11,d549cb4,route,-8.9,-12.7,-6.1,,0,7595.6
pass11,d549cb4,eco_1,6.1,0.0,5.0,,0,7597.2
pass11,d549cb4,eco,6.1,0.0,5.0,,0,7597.2
pass12,edd6b3c,stitch,5.8,0.0,15.1,,,7301.6
pass12,edd6b3c,cts,0.5,0.0,9.1,,,7601.8
pass12,edd6b3c,global_route,5.3,0.0,15.0,0,,7760.5
pass12,edd6b3c,route,-1.0,-1.0,-4.7,,0,7760.5
pass12,9bd25b4,eco_1,9.8,0.0,2.3,,0,7761.5
pass12,9bd25b4,eco,9.8,0.0,2.4,,0,7761.5
pass13,2f4ab84,stitch,5.8,0.0,15.1,,,7301.6
pass13,ac02340,cts,0.5,0.0,9.1,,,7601.8
pass13,ac02340,global_route,5.2,0.0,15.0,0,,7733.2
pass13,ac02340,route,7.1,0.0,1.5,,0,7733.2
pass13,ac02340,eco_1,7.1,0.0,5.1,,0,7734.1
pass13,8cf1577,eco,7.1,0.0,5.1,,0,7734.1
pass14,c7ac7f1,global_route,5.2,0.0,15.0,0,,7733.2
pass14,c7ac7f1,route,5.7,0.0,-1.7,,0,7733.2
pass14,c7ac7f1,eco_1,5.7,0.0,5.4,,0,7734.1
pass14,c7ac7f1,eco,5.7,0.0,5.4,,0,7734.1
pass15,8817a48,global_route,5.2,0.0,15.0,0,,7732.7
pass15,8817a48,route,6.7,0.0,4.5,,0,7732.7
pass15,8817a48,eco_1,6.7,0.0,5.3,,0,7733.8
pass15,8817a48,eco,6.7,0.0,5.3,,0,7733.8
pass15,73ff809,eco_1,6.5,0.0,5.3,,0,7734.3
pass15,33ac02d,eco,6.5,0.0,5.3,,0,7734.3
