run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,note
place-1,3c1095b,detailed placement,-117.6,-14655.5,20.0,,,16529,placed at SS with ideal clocks and placement parasitics; hold with ideal clocks
place-2,3c1095b,detailed placement with setup repair,-3.8,-13.3,20.2,,,16529,repair_timing -setup added to the placement stage; 10 endpoints fail
