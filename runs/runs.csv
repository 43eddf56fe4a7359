run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date,note
saone_amo_01_clock_gates,top,synth,,,,,,,uncommitted,2026-12-24,spine 20259 cells and 18964 without buffers and ties
saone_amo_01_clock_gates,top,place,-62.2,-656.0,,,,,uncommitted,2026-12-24,pop paths through HAxp5 from the adder map
saone_amo_02_placed_timing,top,place,54.5,0.0,-5.1,,,40330,286ddfb,2026-12-24,func and bist; hold with ideal clocks; 28 spine chains stitched; area includes the banks
saone_amo_02_placed_timing,top,synth,,,,,,39488,286ddfb,2026-12-24,spine 22585 cells and 21148 without buffers and ties; area includes the banks
amo_bank_01_first_placement,bank,place,1.1,0.0,21.2,678,,,23a267a,2026-12-24,18153 cells at synthesis; overflow from an exploratory global route outside the flow
saone_amo_00_first_placement,top,place,-23.4,-62.7,-4.2,0,,41391,e77e458,2026-12-24,provisional bank model; spine 35059 cells
