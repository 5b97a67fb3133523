run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,synth,-8,,,,,33677.5,72011,first synthesis; slack is the synthesis estimate of the layout; sizes the outline
002,place,57.4,0,-18.0,,,34768,,first placement on the first synthesis; hold before the clock tree
003,route,,,,0,353,,,router left 353 violations at the dirty-line macro's pins; extraction refused the layout
003,route,23.8,0,7.0,0,0,36165,88469,dirty-line macro turned to face the corridor and back-to-back macros 0.1 um apart
004,place,31.8,0,-18.1,,,35148,77660,RTL of 19:13; early sign-off passes on this DEF
004,cts,29.0,0,7.9,,,35771,,
004,route,23.8,0,7.0,0,0,36165,88469,
