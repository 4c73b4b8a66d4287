run,date,commit,stage,wns_in_ps,wns_out_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-01,2026-12-21,afd1792,detailed placement,-142.4,-161.9,-34775,-4.8,12078,,19594.1,109733
place-02,2026-12-21,d3ba1b1,global route,-112.4,-112.7,-21450,-2.4,77,,19172.2,93570
