# After the detailed route: the pads' end keep-outs come off again
knn_pad_keepout_remove [ord::get_db_block]
