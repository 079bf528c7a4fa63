# The tile has no such net.
insert_pair no_such_net spare_c2_inv1_0 spare_c2_inv1_1
