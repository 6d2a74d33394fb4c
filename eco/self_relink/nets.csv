# written by scripts/eco_map.py from eco/self_relink/change.txt and the 1.2 layout; do not edit
net,role,layers,tap,tap_distance_um,for
_28331_,tap,M1 M2 M3,M2 10.017 25.569,7.992,spare_06_xor2/B
_05090_,tap,M1 M2 M3 M4 M5,M2 11.205 31.203,9.000,spare_12_nand2_1/A
u_link.u_cgs_done_sync/_01_,tap,M1 M2 M3,M3 9.765 26.235,11.556,spare_12_aoi22/A1
_05067_,tap,M1 M2 M3,M2 11.097 25.065,14.058,spare_12_aoi22/B2
u_link.u_link_up_sync/_01_,tap,M1 M2 M3,M2 10.935 22.365,7.758,spare_06_nand2_1/B
_29169_,tap,M1 M2 M3 M4,M3 12.213 16.011,7.848,spare_07_aoi22/A1
_28428_,tap,M1 M2 M3,M3 13.545 15.777,6.750,spare_07_aoi22/A2
_29171_,tap,M1 M2 M3,M2 12.015 16.119,7.938,spare_07_aoi22/B1
_28427_,tap,M1 M2 M3,M2 13.149 15.345,7.578,spare_07_aoi22/B2
_29662_,tap,M1 M2 M3,M3 12.501 16.623,5.652,spare_07_nand2_0/A
_05518_,cut,M1 M2 M3,,,
_28332_,cut,M1 M2,,,
_29455_,cut,M1 M2 M3,,,
_29681_,cut,M1 M2 M3,,,
spare_06_high,tie,M1 M2 M3,,,
spare_12_high,tie,M1 M2 M3,,,
spare_07_high,tie,M1 M2 M3,,,
eco_start,new,,,,
eco_eb_error,new,,,,
eco_sync_cgs,new,,,,
eco_release_n,new,,,,
eco_release,new,,,,
eco_misplaced_n,new,,,,
eco_fill_n,new,,,,
eco_data_n,new,,,,
eco_fill,new,,,,
