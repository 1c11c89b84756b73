stage,run,commit,lanes,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc
synthesis,delay mapping (ABC_AREA 1; no adder map; -noabc),4eb37db-dirty,2,119111,768273,,,,,
synthesis,platform default mapping,4eb37db-dirty,2,63105,683175,,,,,
global placement,delay mapping; south strip 20 um; no setup repair,4eb37db-dirty,2,119111,961125,-1.073,-2.9,0.028,,
global placement,platform default mapping; south strip 20 um; no setup repair,4eb37db-dirty,2,63105,,-5.826,,0.066,,
global placement,delay mapping; south strip 36 um; setup repair; legalized,4eb37db-dirty,2,119111,959141,-0.028,-0.028,0.026,,
global placement,same scripts on later RTL,38c30b4-dirty,2,116563,953998,-0.185,-0.665,0.084,,
synthesis,delay mapping,38c30b4-dirty,1,106667,700070,,,,,
global placement,delay mapping; LANES 1; setup repair; legalized,38c30b4-dirty,1,106667,891546,-0.189,-0.436,0.099,,
global route,LANES 1; met1-met4 adjustments 0.6 0.45 0.2 0.15; no clock tree,0b5405d,1,106667,891546,-2.192,-141.779,0.103,386206,
