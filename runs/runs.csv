run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct
strip-p1,2026-12-22,324b5f8+local,rpo_strip,groute,0.896,0.000,-0.720,0,not run,438703.8,28490,53.18
strip-p2,2026-12-22,324b5f8+local,rpo_strip,groute,0.936,0.000,-0.702,0,not run,451707.6,28111,53.45
strip-p3,2026-12-22,324b5f8+local,rpo_strip,groute,0.968,0.000,-0.731,0,not run,446645.4,27977,53.35
