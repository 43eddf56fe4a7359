run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date,note
saone_amo_01_clock_gates,top,synth,,,,,,,uncommitted,2026-12-24,spine 20259 cells and 18964 without buffers and ties
saone_amo_01_clock_gates,top,place,-62.2,-656.0,,,,,uncommitted,2026-12-24,pop paths through HAxp5 from the adder map
saone_amo_02_placed_timing,top,place,54.5,0.0,-5.1,,,40330,uncommitted,2026-12-24,func and bist; hold with ideal clocks; 28 spine chains stitched; area includes the banks
saone_amo_02_placed_timing,top,synth,,,,,,39488,uncommitted,2026-12-24,spine 22585 cells and 21148 without buffers and ties; area includes the banks
