run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,e47671a,synthesis,,,,,,12499,three lanes 48356 cells against 44170 with two
003a,2026-12-23,e47671a,detailed placement,-66,,,,,11778,port reset gate merged with the test bypass
003b,2026-12-23,9ed8923,detailed placement,-3.9,-5.4,,,,11778,synchronizers kept as written
003c,2026-12-23,85abfc2,detailed placement,-0.6,-0.6,,,,12499,three lanes; stats and gain sums at the limit
