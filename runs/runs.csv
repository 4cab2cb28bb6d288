run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,record
r01-s2,2026-12-22,tce_slice,synth,,,,,,22958,3a33ca3,r01-slice-sectors.rst
r01-s3,2026-12-22,tce_slice,synth,,,,,,24254,3a33ca3,r01-slice-sectors.rst
r02,2026-12-22,tce_slice,place,-47.0,-864,,,,,095b32f~1,r02-first-placement.rst
r02,2026-12-22,tce_clip,place,-50.1,-185,,,,,095b32f~1,r02-first-placement.rst
r02,2026-12-22,tce_top,place,-163.9,-1957,,,,,095b32f~1,r02-first-placement.rst
r03,2026-12-22,tce_slice,place,-15.4,-39.8,10.4,,,25523,7645987,r03-placement.rst
r03,2026-12-22,tce_clip,place,-4.7,-23.2,19.0,,,17066,7645987,r03-placement.rst
r03,2026-12-22,tce_top,place,-77.7,-77.7,20.0,,,182499,7645987,r03-placement.rst
r04,2026-12-22,tce_slice,route,-28.8,-1551.5,-43.4,0,0,26558,7645987,r04-routing.rst
r04,2026-12-22,tce_clip,route,-15.9,-1188.2,-62.4,0,0,17523,7645987,r04-routing.rst
r04,2026-12-22,tce_top,global_route,,,,2,,,7645987,r04-routing.rst
r05,2026-12-22,tce_clip,signoff,6.4,,-70.4,0,0,,345eccd,r05-clip-signoff.rst
r06,2026-12-22,tce_top,checks,-21.3,-630.2,-5.5,,,,372b0eb,r06-project-checks.rst
r07,2026-12-22,tce_top,bench,,,,,,,e963182,r07-testbench.rst
r08,2026-12-22,tce_slice,signoff,-28.3,,-43.4,0,0,14564,e069ee0,r08-slice-signoff.rst
r09,2026-12-22,tce_top,route,-162.8,-300100,-57.6,0,0,183779,836821e,r09-top-route.rst
r09,2026-12-22,tce_top,place,-23.1,-41.7,,,,,836821e,r09-top-route.rst
r07b,2026-12-22,tce_top,bench,,,,,,,9a8ae77,r07-testbench.rst
r10,2026-12-22,tce_top,signoff,-121.9,,-57.6,0,0,183779,bde53ba,r10-top-signoff.rst
r11,2026-12-22,tce_top,checks,-122.9,-149863.3,-33.6,,,,d4285a9,r11-routed-checks.rst
r12a,2026-12-22,tce_clip,signoff,-6.7,,-0.1,0,0,,1418f5e,r12-partition-closure.rst
r12b,2026-12-22,tce_clip,route,9.9,0.0,5.8,0,0,17485,3e27788,r12-partition-closure.rst
r12b,2026-12-22,tce_clip,signoff,11.9,,4.8,,,,3e27788,r12-partition-closure.rst
r12b,2026-12-22,tce_slice,eco,6.1,0.0,1.3,0,0,,3e27788,r12-partition-closure.rst
r12b,2026-12-22,tce_slice,signoff,7.3,,-0.3,0,0,14780,3e27788,r12-partition-closure.rst
r12c,2026-12-22,tce_slice,eco,6.1,0.0,4.2,0,0,,5fef244,r12-partition-closure.rst
r12c,2026-12-22,tce_slice,signoff,7.4,,2.2,,,,5fef244,r12-partition-closure.rst
r13,2026-12-22,tce_top,route,-39.3,-13222.1,-14.6,0,0,183364,a5f9755,r13-top-closure.rst
r13,2026-12-22,tce_top,signoff,-32.4,,-24.7,0,,183364,a5f9755,r13-top-closure.rst
r14a,2026-12-22,tce_slice,synth,,,,,,22849,ed2ecc9,r14-joined-merge.rst
r14a,2026-12-22,tce_slice,place,-15.4,-39.8,10.4,,,25523,ed2ecc9,r14-joined-merge.rst
r14b,2026-12-22,tce_slice,synth,,,,,,23154,b89fc3e,r14-joined-merge.rst
r14b,2026-12-22,tce_slice,place,-11.8,-19.6,0.3,,,25803,b89fc3e,r14-joined-merge.rst
r14c,2026-12-22,tce_top,bench,,,,,,,c2de652,r14-joined-merge.rst
r14a,2026-12-22,tce_slice,route,-28.8,-1551.5,-43.4,0,0,26558,ed2ecc9,r14-joined-merge.rst
r14b,2026-12-22,tce_slice,route,-13.9,-194.0,-69.8,0,0,26673,b89fc3e,r14-joined-merge.rst
r15,2026-12-22,tce_slice,route,13.4,0.0,3.0,0,0,,9ce3b87,r15-integrated-signoff.rst
r15,2026-12-22,tce_clip,route,9.9,0.0,5.8,0,0,17485,9ce3b87,r15-integrated-signoff.rst
r15,2026-12-22,tce_top,eco,-22.5,-619.0,-15.3,0,0,183646,9ce3b87,r15-integrated-signoff.rst
r15,2026-12-22,tce_clip,signoff,11.9,,4.8,0,0,,9ce3b87,r15-integrated-signoff.rst
r15,2026-12-22,tce_slice,eco,13.4,0.0,3.8,0,0,,1cfbee1,r15-integrated-signoff.rst
r15,2026-12-22,tce_slice,signoff,13.4,,3.0,0,0,15178,1cfbee1,r15-integrated-signoff.rst
r15,2026-12-22,tce_top,eco,-38.7,,1.3,0,0,,1cfbee1,r15-integrated-signoff.rst
r15,2026-12-22,tce_top,checks,-39.6,-1881.4,1.8,,,,1cfbee1,r15-integrated-signoff.rst
r17,2026-12-22,tce_top,bench,,,,,,,916cd78,r17-workloads.rst
r18-a,2026-12-22,tce_clip_rev2,eco,7.7,0.0,7.1,0,0,,7cfb929,r18-second-revision.rst
r18-a,2026-12-22,tce_top_rev2,global_route,-67.4,-6820.2,-69.0,1,,,7cfb929,r18-second-revision.rst
r18,2026-12-22,tce_clip_rev2,place,17.9,0.0,,,,,71403d5,r18-second-revision.rst
r18,2026-12-22,tce_clip_rev2,eco,9.0,0.0,6.9,0,0,11299,71403d5,r18-second-revision.rst
r18,2026-12-22,tce_top_rev2,place,-100.7,-100.7,,,,,71403d5,r18-second-revision.rst
r18,2026-12-22,tce_top_rev2,eco,-87.2,-1384.1,0.7,0,0,,71403d5,r18-second-revision.rst
r18,2026-12-22,tce_top_rev2,checks,-74.0,-15293.4,-15.2,,,,71403d5,r18-second-revision.rst
r18-b,2026-12-22,tce_top_rev2,place,32.0,0.0,,,,,6410f91,r18-second-revision.rst
r18-b,2026-12-22,tce_top_rev2,eco,-12.1,-24.5,1.7,0,0,,6410f91,r18-second-revision.rst
r18-b,2026-12-22,tce_top_rev2,checks,-13.4,-47.7,-2.5,,,,6410f91,r18-second-revision.rst
r19-a,2026-12-22,tce_top,eco,-26.8,-320.8,0.1,0,0,,16cf2b8,r19-top-closure.rst
r19-c,2026-12-22,tce_top,eco,4.5,0.0,5.4,0,0,,de1748c,r19-top-closure.rst
r19-g,2026-12-22,tce_top,eco,0.0,0.0,10.4,0,0,,2de6a18,r19-top-closure.rst
r19-g,2026-12-22,tce_top,signoff,1.2,,0.6,0,0,,5b163ff,r19-top-closure.rst
r19-g,2026-12-22,tce_top,checks,-10.9,-162.1,3.8,,,,5b163ff,r19-top-closure.rst
r20,2026-12-22,tce_clip,signoff,11.9,,4.8,0,0,,d692e1a,r20-closing-runs.rst
r20,2026-12-23,tce_slice,signoff,13.4,,3.0,0,0,15178,d692e1a,r20-closing-runs.rst
r20,2026-12-23,tce_top,signoff,1.2,,0.6,0,0,2891,d692e1a,r20-closing-runs.rst
r20,2026-12-23,tce_clip_rev2,signoff,20.1,,6.6,0,0,11299,4a0a279,r20-closing-runs.rst
r21-pair,2026-12-23,tce_slice,eco,11.0,0.0,3.2,0,0,27347,fb4faa2,r21-port-rate.rst
r21-pair,2026-12-23,tce_top,eco,5.6,0.0,9.5,,,,fb4faa2,r21-port-rate.rst
r21-pair,2026-12-23,tce_top_rev2,eco,-37.6,-53186.1,1.9,,,,fb4faa2,r21-port-rate.rst
r22,2026-12-23,tce_slice,signoff,13.4,,3.0,0,0,15178,4462946,r22-release.rst
r22,2026-12-23,tce_clip,signoff,11.9,,4.8,0,0,11168,4462946,r22-release.rst
r22,2026-12-23,tce_top,signoff,1.2,,0.6,0,0,2891,4462946,r22-release.rst
r22,2026-12-23,tce_clip_rev2,signoff,19.4,,2.5,0,0,11319,4462946,r22-release.rst
r22,2026-12-23,tce_top_rev2,signoff,-0.6,-0.6,4.1,0,0,2852,4462946,r22-release.rst
r23,2026-12-23,tce_top,bench,,,,,,,85c6303,r23-rate-causes.rst
r24,2026-12-23,tce_top,eco,7.1,0.0,10.1,0,0,183116,783b320,r24-hold-trim.rst
r24,2026-12-23,tce_top_rev2,eco,9.7,0.0,9.9,0,0,178886,783b320,r24-hold-trim.rst
r24,2026-12-23,tce_slice,signoff,13.4,,3.0,0,0,15178,783b320,r24-hold-trim.rst
r24,2026-12-23,tce_clip,signoff,11.9,,4.8,0,0,11168,783b320,r24-hold-trim.rst
r24,2026-12-23,tce_clip_rev2,signoff,19.4,,2.5,0,0,11319,783b320,r24-hold-trim.rst
r24,2026-12-23,tce_top,signoff,8.2,,0.6,0,0,2629,783b320,r24-hold-trim.rst
r24,2026-12-23,tce_top_rev2,signoff,11.5,,6.9,0,,,783b320,r24-hold-trim.rst
r25,2026-12-24,tce_slice,signoff,13.4,,3.0,0,0,15178,7ad6bbd,r25-edge-straps.rst
r25,2026-12-24,tce_clip,signoff,11.9,,4.8,0,0,11168,7ad6bbd,r25-edge-straps.rst
r25,2026-12-24,tce_clip_rev2,signoff,19.4,,2.5,0,0,11319,7ad6bbd,r25-edge-straps.rst
r25,2026-12-24,tce_top,signoff,10.7,,3.5,0,0,2627,fa5ece4,r25-edge-straps.rst
r25,2026-12-24,tce_top_rev2,signoff,9.8,,1.3,0,0,2720,ee15e9d,r25-edge-straps.rst
r26,2026-12-24,tce_clip,mutants,,,,,,,30609e2,r26-clip-survivors.rst
r26,2026-12-24,tce_clip_rev2,mutants,,,,,,,30609e2,r26-clip-survivors.rst
r26,2026-12-24,tce_clip,mutants,,,,,,,1d377a1,r26-clip-survivors.rst
r26,2026-12-24,tce_clip_rev2,mutants,,,,,,,1d377a1,r26-clip-survivors.rst
r26-seed2,2026-12-24,tce_clip,mutants,,,,,,,30609e2,r26-clip-survivors.rst
r26-seed2,2026-12-24,tce_clip,mutants,,,,,,,d27cbc0,r26-clip-survivors.rst
r27,2026-12-24,tce_slice,testbench,,,,,,,64154a8,r27-flat-reference.rst
r27,2026-12-24,tce_clip,testbench,,,,,,,64154a8,r27-flat-reference.rst
r27,2026-12-24,tce_top,testbench,,,,,,,64154a8,r27-flat-reference.rst
r27,2026-12-24,tce_clip_rev2,testbench,,,,,,,64154a8,r27-flat-reference.rst
r27,2026-12-24,tce_top_rev2,testbench,,,,,,,64154a8,r27-flat-reference.rst
r27,2026-12-24,tce_top,flat,8.2,0.0,3.8,,,,932c96d,r27-flat-reference.rst
r27,2026-12-24,tce_top_rev2,flat,-0.2,-0.2,3.8,,,,932c96d,r27-flat-reference.rst
r28,2026-12-24,tce_slice,route,11.2,0.0,6.7,0,0,27071,c8a1663,r28-mended-slice.rst
r28,2026-12-24,tce_top,route,-0.8,-0.9,10.0,0,0,183489,f1e0b9c,r28-mended-slice.rst
r28,2026-12-24,tce_top_rev2,route,-12.3,-422.7,1.2,0,0,179589,f1e0b9c,r28-mended-slice.rst
r28,2026-12-24,tce_clip,signoff,11.9,,4.8,0,0,11168,a141a4c,r28-mended-slice.rst
r28,2026-12-24,tce_clip_rev2,signoff,19.4,,2.5,0,0,11319,f1e0b9c,r28-mended-slice.rst
r28,2026-12-24,tce_top,flat,-0.6,-0.7,5.8,,,,f1e0b9c,r28-mended-slice.rst
r28,2026-12-24,tce_top_rev2,flat,-24.8,-4353.2,-2.9,,,,f1e0b9c,r28-mended-slice.rst
r29,2026-12-25,tce_slice,signoff,16.8,,2.9,0,0,15076.9,34b543c,r29-top-balance.rst
r29,2026-12-25,tce_top,route,3.1,0.0,9.9,0,0,183221,93091a7,r29-top-balance.rst
r29,2026-12-25,tce_top_rev2,route,1.1,0.0,3.1,0,0,179440,93091a7,r29-top-balance.rst
r29,2026-12-25,tce_top,signoff,2.4,,1.6,0,0,2734.2,93091a7,r29-top-balance.rst
r29,2026-12-25,tce_top_rev2,signoff,-8.9,-996.9,8.4,0,0,3220.1,93091a7,r29-top-balance.rst
r29,2026-12-25,tce_top,flat,1.7,0.0,2.4,,,,93091a7,r29-top-balance.rst
r29,2026-12-25,tce_top_rev2,flat,1.0,0.0,3.1,,,,93091a7,r29-top-balance.rst
r30,2026-12-25,tce_top,route,-0.2,-0.2,1.9,0,0,183508,e67670d,r30-top-closure.rst
r30,2026-12-25,tce_top_rev2,route,1.1,0.0,5.5,0,0,178988,e67670d,r30-top-closure.rst
r30,2026-12-25,tce_top,signoff,0.8,,2.3,0,0,3021.3,e67670d,r30-top-closure.rst
r30,2026-12-25,tce_top,flat,2.2,0.0,3.0,,,,e67670d,r30-top-closure.rst
r30,2026-12-25,tce_top_rev2,flat,0.6,0.0,1.2,,,,e67670d,r30-top-closure.rst
r30,2026-12-25,tce_top_rev2,signoff,8.5,,2.1,0,0,2768.8,e67670d,r30-top-closure.rst
