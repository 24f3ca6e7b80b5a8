run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-trial-a,evt_tile,detailed placement,-48.88,-993.47,-14.59,not run,not run,4213,2026-12-20-tile-trial.rst
tile-trial-b,evt_tile,detailed placement,-17.59,-48.28,-14.57,not run,not run,4340,2026-12-20-tile-trial.rst
tile-trial-c,evt_tile,detailed placement,-9.27,-18.31,-14.67,not run,not run,4364,2026-12-20-tile-trial.rst
tile-trial-d,evt_tile,detailed placement,-21.26,-57.93,-8.93,not run,not run,4344,2026-12-20-tile-trial.rst
tile-trial-e,evt_tile,detailed placement,-5.95,-21.37,-9.52,not run,not run,4340,2026-12-20-tile-trial.rst
tile-trial-f,evt_tile,detailed placement,4.05,0,-9.36,not run,not run,4509,2026-12-20-tile-trial.rst
top-trial-a,evt_top,detailed placement,-911.61,-2258571.22,30.15,not run,not run,21562,2026-12-20-top-trial.rst
top-trial-b,evt_top,detailed placement failed,not run,not run,not run,not run,not run,not run,2026-12-20-top-trial.rst
top-trial-c,evt_top,detailed placement,-1682.68,-5413655.49,23.80,not run,not run,23757,2026-12-20-top-trial.rst
top-trial-d,evt_top,detailed placement,-689.57,-1777724.12,33.37,not run,not run,21851,2026-12-20-top-trial.rst
tile-route-a-grt,evt_tile,global route,7.93,0,10.01,0,not run,4822,2026-12-20-tile-route.rst
tile-route-a,evt_tile,sign-off,22.92,0,6.88,0,0,4822,2026-12-20-tile-route.rst
tile-route-b-grt,evt_tile,global route,17.81,0,15.76,1,not run,4601,2026-12-20-tile-route.rst
tile-route-b,evt_tile,sign-off,30.88,0,14.71,1,0,4601,2026-12-20-tile-route.rst
top-trial-e,evt_top,detailed placement,-528.82,-337577.47,35.22,not run,not run,23271,2026-12-20-top-trial.rst
top-trial-f,evt_top,detailed placement,-414.10,-86832.86,37.12,not run,not run,25089,2026-12-20-top-trial.rst
top-trial-g,evt_top,detailed placement,-1125.11,-2518241.17,25.85,not run,not run,27759,2026-12-20-top-trial.rst
top-trial-h,evt_top,detailed placement,-744.10,-63408.32,37.50,not run,not run,25580,2026-12-20-top-trial.rst
top-trial-i,evt_top,detailed placement,-354.71,-62016.98,29.42,not run,not run,25595,2026-12-20-top-trial.rst
top-trial-j,evt_top,detailed placement,-388.86,-38418.31,33.39,not run,not run,25191,2026-12-20-top-trial.rst
top-trial-k,evt_top,global placement failed,not run,not run,not run,not run,not run,not run,2026-12-20-top-trial.rst
top-trial-l,evt_top,detailed placement,-270.07,-28173.51,32.32,not run,not run,25331,2026-12-20-top-trial.rst
top-trial-m,evt_top,detailed placement,-336.19,-9266.98,36.00,not run,not run,24912,2026-12-20-top-trial.rst
top-trial-n,evt_top,detailed placement,-261.58,-11830.99,28.29,not run,not run,25324,2026-12-20-top-trial.rst
top-trial-o,evt_top,detailed placement,-315.94,-15344.41,34.20,not run,not run,25043,2026-12-20-top-trial.rst
top-trial-p,evt_top,detailed placement,-233.37,-4174.50,34.77,not run,not run,25002,2026-12-20-top-trial.rst
top-trial-q,evt_top,detailed placement,-411.18,-150734.92,42.95,not run,not run,26592,2026-12-20-top-trial.rst
top-trial-r,evt_top,detailed placement,-122.56,-4369.15,37.35,not run,not run,25078,2026-12-20-top-trial.rst
top-trial-s,evt_top,detailed placement,-91.01,-1292.41,35.17,not run,not run,24878,2026-12-20-top-trial.rst
top-trial-t,evt_top,detailed placement,-123.91,-1097.72,35.38,not run,not run,24880,2026-12-20-top-trial.rst
top-trial-u,evt_top,detailed placement,0.00,0.00,34.49,not run,not run,24849,2026-12-20-top-trial.rst
tile-signoff-c,evt_tile,sign-off,30.88,0,14.71,1,0,4601,2026-12-20-tile-route.rst
tile-route-c,evt_tile,sign-off,30.90,0,14.52,0,0,4603,2026-12-20-tile-route.rst
top-route-a,evt_top,global route failed,not run,not run,not run,29905,not run,not run,2026-12-20-top-route.rst
top-route-b,evt_top,sign-off trial,-177.10,-23600,-62.36,16388,0,not run,2026-12-20-top-route.rst
top-route-c,evt_top,detailed route,not run,not run,not run,2986,0,not run,2026-12-20-top-route.rst
top-route-d,evt_top,sign-off,6.83,0,11.30,3283,0,26438,2026-12-20-top-route.rst
top-route-e,evt_top,detailed route,-0.0,-0.0,9.4,3587,0,not run,2026-12-20-closure.rst
top-route-g,evt_top,global route,not run,not run,not run,5499,not run,not run,2026-12-20-closure.rst
top-route-h,evt_top,global route failed,not run,not run,not run,22968,not run,not run,2026-12-20-closure.rst
top-route-i,evt_top,detailed route,-115.2,-6828.6,8.5,2296,0,not run,2026-12-20-closure.rst
top-route-i7,evt_top,detailed route failed,not run,not run,not run,1812,152,not run,2026-12-20-closure.rst
top-route-j,evt_top,detailed route failed,not run,not run,not run,1205,53,not run,2026-12-20-closure.rst
top-closing-a,evt_top,detailed route failed,not run,not run,not run,1349,102,not run,2026-12-20-closure.rst
top-closing-b,evt_top,detailed route failed,not run,not run,not run,not run,201,not run,2026-12-20-closure.rst
tile-closing-c,evt_tile,sign-off,28.08,0,14.58,0,0,4596,2026-12-20-closure.rst
top-closing-c,evt_top,sign-off,9.35,0,10.33,980,0,26488,2026-12-20-closure.rst
top-trial-k,evt_top,routed repair in the flow's view,-10.0,not recorded,9.6,625,0,not measured,2026-12-21-closing-run.rst
top-trial-l,evt_top,routed repair in the flow's view,0.2,0,9.6,625,0,not measured,2026-12-21-closing-run.rst
tile-closing-m,evt_tile,sign-off,28.08,0,14.58,0,0,4596,2026-12-21-closing-run.rst
top-closing-m,evt_top,sign-off,10.48,0,9.12,625,0,26460,2026-12-21-closing-run.rst
tile-eco-trial-a,evt_tile,ECO repair in the flow's view (INVx2 taps),-2.0,not recorded,14.9,not measured,0,not measured,2026-12-21-case-match-eco.rst
top-eco-trial-a,evt_top,ECO route in the flow's view (read data met at the macro),-122.5,not recorded,9.6,not measured,0,not measured,2026-12-21-case-match-eco.rst
top-eco-trial-b,evt_top,ECO repair in the flow's view (before the super-low swaps),-0.03,not recorded,9.6,not measured,0,not measured,2026-12-21-case-match-eco.rst
tile-eco-case,evt_tile,sign-off of the case-match ECO,17.38,0,14.58,not measured,0,4658,2026-12-21-case-match-eco.rst
top-eco-case,evt_top,sign-off of the case-match ECO,9.45,0,9.12,764 in a whole-die global route (513 for release 1.0),0,26464,2026-12-21-case-match-eco.rst
tile-run-n,evt_tile,sign-off (make signoff of release 1.1),28.08,0,14.58,0 (5 edges over the adjusted capacity),0,4596,2026-12-21-release-1.1-run.rst
top-run-n,evt_top,sign-off (make signoff of release 1.1),10.48,0,9.12,625,0,26460,2026-12-21-release-1.1-run.rst
tile-eco-run-n,evt_tile,sign-off and release run of the case-match ECO,17.38,0,14.58,not measured,0,4658,2026-12-21-release-1.1-run.rst
top-eco-run-n,evt_top,release run of the case-match ECO,9.45,0,9.12,764 in a whole-die global route (513 for release 1.0),0,26464,2026-12-21-release-1.1-run.rst
tile-eco-run-o,evt_tile,sign-off of the case-match ECO (make signoff of release 1.1.1),19.18,0,14.31,not measured,0,4645,2026-12-21-release-1.1.1-run.rst
top-eco-run-o,evt_top,sign-off of the case-match ECO (make signoff of release 1.1.1),9.45,0,9.12,295 and 511 within 30 um of the spine centre (release 1.0 and ECO),0,26464,2026-12-21-release-1.1.1-run.rst
tile-run-p,evt_tile,sign-off (make signoff of release 1.2),21.82,0,14.14,1,0,4600,2026-12-22-release-1.2-run.rst
top-run-p,evt_top,sign-off failed on port register skew (64.0 ps),13.37,0,9.68,491,0,26558,2026-12-22-release-1.2-run.rst
top-run-q,evt_top,layout as run R; sign-off ended by the memory killer,not run,not run,not run,not measured,not run,not measured,2026-12-22-release-1.2-run.rst
tile-run-r,evt_tile,sign-off (make signoff of release 1.2),21.82,0,14.14,1,0,4600,2026-12-22-release-1.2-run.rst
top-run-r,evt_top,sign-off (make signoff of release 1.2),14.18,0,9.59,623,0,26481,2026-12-22-release-1.2-run.rst
