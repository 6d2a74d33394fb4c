# written by scripts/eco_map.py from eco/self_relink/change.txt and the 1.2 layout; do not edit
spare,cell,cluster,pin,net
spare_06_xor2,XOR2x1_ASAP7_75t_R,06,A,_28332_
spare_06_xor2,XOR2x1_ASAP7_75t_R,06,B,_28331_
spare_06_xor2,XOR2x1_ASAP7_75t_R,06,Y,eco_start
spare_12_nand2_1,NAND2x1_ASAP7_75t_R,12,A,_05090_
spare_12_nand2_1,NAND2x1_ASAP7_75t_R,12,B,spare_12_high
spare_12_nand2_1,NAND2x1_ASAP7_75t_R,12,Y,eco_eb_error
spare_12_aoi22,AOI22x1_ASAP7_75t_R,12,A1,u_link.u_cgs_done_sync/_01_
spare_12_aoi22,AOI22x1_ASAP7_75t_R,12,A2,spare_12_high
spare_12_aoi22,AOI22x1_ASAP7_75t_R,12,B1,eco_eb_error
spare_12_aoi22,AOI22x1_ASAP7_75t_R,12,B2,_05067_
spare_12_aoi22,AOI22x1_ASAP7_75t_R,12,Y,eco_sync_cgs
spare_06_nand2_1,NAND2x1_ASAP7_75t_R,06,A,_29455_
spare_06_nand2_1,NAND2x1_ASAP7_75t_R,06,B,u_link.u_link_up_sync/_01_
spare_06_nand2_1,NAND2x1_ASAP7_75t_R,06,Y,eco_release_n
spare_06_nand2_0,NAND2x1_ASAP7_75t_R,06,A,eco_release_n
spare_06_nand2_0,NAND2x1_ASAP7_75t_R,06,B,spare_06_high
spare_06_nand2_0,NAND2x1_ASAP7_75t_R,06,Y,eco_release
spare_07_aoi22,AOI22x1_ASAP7_75t_R,07,A1,_29169_
spare_07_aoi22,AOI22x1_ASAP7_75t_R,07,A2,_28428_
spare_07_aoi22,AOI22x1_ASAP7_75t_R,07,B1,_29171_
spare_07_aoi22,AOI22x1_ASAP7_75t_R,07,B2,_28427_
spare_07_aoi22,AOI22x1_ASAP7_75t_R,07,Y,eco_misplaced_n
spare_07_nand2_1,NAND2x1_ASAP7_75t_R,07,A,_29681_
spare_07_nand2_1,NAND2x1_ASAP7_75t_R,07,B,spare_07_high
spare_07_nand2_1,NAND2x1_ASAP7_75t_R,07,Y,eco_fill_n
spare_07_nand2_0,NAND2x1_ASAP7_75t_R,07,A,_29662_
spare_07_nand2_0,NAND2x1_ASAP7_75t_R,07,B,spare_07_high
spare_07_nand2_0,NAND2x1_ASAP7_75t_R,07,Y,eco_data_n
spare_07_oai22,OAI22x1_ASAP7_75t_R,07,A1,eco_fill_n
spare_07_oai22,OAI22x1_ASAP7_75t_R,07,A2,eco_fill_n
spare_07_oai22,OAI22x1_ASAP7_75t_R,07,B1,eco_misplaced_n
spare_07_oai22,OAI22x1_ASAP7_75t_R,07,B2,eco_data_n
spare_07_oai22,OAI22x1_ASAP7_75t_R,07,Y,eco_fill
