# laypnr's own options for the back-end stages
BACK_HOOK := tools/back_hook.tcl
