# The self-relink change as gates on the nets of the 1.2 lane. Each gate is
# mapped onto a spare of its kind by scripts/eco_map.py; "high" leaves an
# input on the cluster's tie-high net. Every tie-low net of the pool has M4
# wiring, so only kinds tied high are used: a NAND2 or XOR2 with one input
# left high serves as an inverter, an AOI22 with two as a NOR2.
#
# gate       kind   output           inputs
start        xor2   eco_start        A=_28332_ B=_28331_
eb_error     nand2  eco_eb_error     A=_05090_ B=high
sync_cgs     aoi22  eco_sync_cgs     A1=u_link.u_cgs_done_sync/_01_ A2=high B1=eco_eb_error B2=_05067_
release_n    nand2  eco_release_n    A=_29455_ B=u_link.u_link_up_sync/_01_
release      nand2  eco_release      A=eco_release_n B=high
misplaced    aoi22  eco_misplaced_n  A1=_29169_ A2=_28428_ B1=_29171_ B2=_28427_
fill_n       nand2  eco_fill_n       A=_29681_ B=high
data_n       nand2  eco_data_n       A=_29662_ B=high
fill         oai22  eco_fill         A1=eco_fill_n A2=eco_fill_n B1=eco_misplaced_n B2=eco_data_n

# pins of 1.2 cells moved onto the new nets
pin _49666_/A eco_start
pin _50738_/C eco_sync_cgs
pin _50806_/B eco_release
pin _50960_/A eco_fill
