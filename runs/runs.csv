run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,design_area_um2,cell_area_um2
001-ripple-adders,2026-12-20,uncommitted,place,-979.2,-1072158.6,32.6,n/a,n/a,18927,n/a
002-place-baseline,2026-12-20,uncommitted,place,-244.8,-330805.7,44.5,n/a,n/a,21148,n/a
003-place-setup-repair,2026-12-20,uncommitted,place,-139.8,-268634.3,44.5,n/a,n/a,21177,n/a
004-floorplan-check-bad-input,2026-12-20,uncommitted,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a
005-abc-delay-target,2026-12-20,uncommitted,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a
006-flow-ci,2026-12-20,uncommitted,place,-130.7,-122319.2,45.0,n/a,n/a,21200,n/a
007-global-route-congestion,2026-12-20,uncommitted,groute,n/a,n/a,n/a,0,n/a,n/a,n/a
008-place-timing-fixes,2026-12-20,7de68dc,place,-0.1,-0.3,32.5,n/a,n/a,21086,n/a
009-ci-clean-clone,2026-12-20,9265991,place,-0.1,-0.3,32.5,n/a,n/a,21086,n/a
010-scan-clock-tree,2026-12-20,75f368e,cts,4.3,0.0,6.5,n/a,n/a,21564,n/a
011-global-route,2026-12-20,a233597,groute,-1.8,-1.8,-7.0,0,n/a,n/a,n/a
012-detailed-route,2026-12-21,2646e01,droute,n/a,n/a,n/a,0,177,n/a,n/a
013-first-full-signoff,2026-12-21,39e3227,signoff,19.9,0.0,-4.2,0,177,n/a,14259
014-reserved-track-buses,2026-12-21,d691ae2,signoff,10.8,0.0,-13.9,0,n/a,n/a,n/a
015-grid-on-tracks,2026-12-21,ba50736,droute,-6.1,-6.1,-13.0,0,2,n/a,n/a
016-vt-stage-trial,2026-12-21,uncommitted,vt,12.0,0.0,-4.2,n/a,n/a,n/a,14259
017-vt-stage-trial,2026-12-21,uncommitted,vt,12.0,0.0,-4.2,n/a,pass,n/a,14259
018-full-pass-eco,2026-12-21,b25c4dc,droute,8.5,0.0,-11.5,0,0,n/a,14220
019-eco-rounds,2026-12-21,51d026d,eco,10.9,0.0,-11.5,0,369,n/a,n/a
020-eco-full-reroute,2026-12-21,ccb2acf,final,7.9,0.0,5.7,0,0,n/a,14311
021-bus-setup-vt-repair,2026-12-21,1ac5547,final,21.4,0.0,5.7,0,0,n/a,14311
022-clock-leaf-moves,2026-12-22,5e6824d,eco,-9.9,-57.2,-28.7,0,0,n/a,n/a
023-vt-repair-port-clocks,2026-12-22,f575e92,final,21.4,0.0,5.7,0,0,n/a,14311
024-clock-leaf-centring,2026-12-22,0400a85,final,18.7,0.0,4.2,0,0,n/a,14314
025-rebuild-vt-repair-slew,2026-12-22,477ded2,droute,-14.4,-227.2,-5.0,0,0,n/a,n/a
026-repair-before-route,2026-12-22,ae7e5a1,final,11.7,0.0,5.1,0,0,n/a,14336
027-release-clock-report,2026-12-23,83d5dd0,release,11.7,0.0,5.1,0,0,n/a,14336
028-release-1.0,2026-12-23,7292491,release,11.7,0.0,5.1,0,0,n/a,14336
029-clock-tree-trials,2026-12-23,04ed071,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a
030-rebuild-of-release-1.0,,c894953,signoff,16.8,,10.3,,pass,n/a,14386.5
031-clock-structure-trials,2026-12-23,85c8d50,groute,1.7,0.0,4.1,0,n/a,n/a,n/a
032-build-repeatability,2026-12-23,1e95a1b,repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a
034-eco-changed-nets,2026-12-23,a8a7bba,eco,n/a,n/a,n/a,n/a,1049,n/a,n/a
033-release-1.1-build,2026-12-23,a8a7bba,droute,1.5,0.0,14.7,0,0,n/a,n/a
035-release-1.1-record-slew,2026-12-23,83a0008,signoff,13.1,0.0,11.3,n/a,pass,n/a,14332.7
036-release-1.1-record,2026-12-23,773817b,signoff,13.5,0.0,11.0,n/a,pass,n/a,14336.3
037-release-1.1,2026-12-23,773817b,signoff,13.5,0.0,11.0,n/a,pass,n/a,14336.3
039-east-band-regions,2026-12-23,e5be651,place,-9.0,-897.3,44.2,n/a,n/a,21015,n/a
041-live-adders-and-idle-gates,2026-12-23,8881eb4,place,n/a,n/a,n/a,n/a,n/a,n/a,12431.1
040-release-1.1-rebuild,2026-12-24,db9959a,signoff,13.5,0.0,11.0,n/a,pass,n/a,14336.3
042-clock-trunk-present-rtl,2026-12-24,d7d957d,groute,-5.7,-7.1,4.2,0,n/a,n/a,n/a
043-release-1.2,2026-12-24,1ab23db,signoff,13.2,0.0,13.5,n/a,pass,n/a,13300.9
044-row-job-and-shift-mode,2026-12-24,9c47b37,signoff,16.1,0.0,13.9,n/a,pass,n/a,13314.5
