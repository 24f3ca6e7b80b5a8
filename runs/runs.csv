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
