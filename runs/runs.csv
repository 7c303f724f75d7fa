run,date,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
floorplan_bringup,2026-12-22,placeholder units,grid,,,,,,1220440,macros only; straps crossed the keep-out until the obstructions were made routing blockages
first_placement_growth_1.12,2026-12-22,units of 22 December,detail placement,0.000,0.000,-0.614,,,1927938,utilization 53.2 % on a 1919 um core; func and bist at slow_1p08V_125C with ideal clocks
first_placement,2026-12-22,units of 22 December,detail placement,0.000,0.000,-0.615,,,1928355,utilization 52.0 % on a 1940 um core; func and bist at slow_1p08V_125C with ideal clocks
