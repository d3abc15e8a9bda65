run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,note
synth-first,2026-12-25,6dff939^,synth,,,,,,39543,4776.3,,first synthesis of the whole RTL at REPLAY_DEPTH 32 (RTL before its first commit)
place-d32,2026-12-25,6dff939^,place,31.6,0.0,-12.2,0,,36135,4893.1,53.1,REPLAY_DEPTH 32; ideal clocks; hold before any tree
synth-d40,2026-12-25,6dff939^,synth,,,,,,43435,5347.3,,sizing trial
synth-d44,2026-12-25,6dff939,synth,,,,,,46618,5765.3,,chosen depth
place-d44,2026-12-25,df0b3b0,place,5.6,0.0,-12.2,0,,46866,6318.7,53.4,REPLAY_DEPTH 44; SS func; ideal clocks; early sign-off PARTIAL with 0 failed
