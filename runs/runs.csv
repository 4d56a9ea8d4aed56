stage,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,notes
synth_slice,synth_1,4b25c07,,,,,,7036.4,,"18,726 cells (7 macros), 7,329 flops, 146 clock gates, 4.5% SLVT; SERVICES 128"
synth_top,synth_1,4b25c07,,,,,,975,,"5,653 cells besides the slices, 2,303 flops"
place_slice,place_1,50ba285,0,0,-2.3,0,,,50.82,"setup slack +48.0 ps at SS; hold at FF on ideal clocks, not yet repaired"
cts_trial_slice,place_1,50ba285,0,0,8.0,0,,4216.3,51.60,"setup +20.7 ps SS, hold +18.5 SS / +8.0 FF; sizing trial"
place_top,place_1,6fc60b7,0,0,1.5,0,,,72.75,"setup slack +41.0 ps at SS, +81.3 on global-route parasitics"
flat_place,place_1,6fc60b7,0,0,1.5,,,,,"func: setup +12.3 ps SS, hold +1.5 ps FF; shift: +693.2 / +5.3 ps; every bus path >= +107.6 ps"
