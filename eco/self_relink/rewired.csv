# written by scripts/eco_map.py from eco/self_relink/change.txt; do not edit
instance,pin,old_net,new_net
_49666_,A,_28332_,eco_start
_50738_,C,_05518_,eco_sync_cgs
_50806_,B,_29455_,eco_release
_50960_,A,_29681_,eco_fill
