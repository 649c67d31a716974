# Before the detailed route: end keep-outs at the supply grid's pads
source [file join [file dirname [info script]] pad_keepout.tcl]
knn_pad_keepout_add [ord::get_db_block]
