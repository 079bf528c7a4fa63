# _23191_ is a gate of the tile's own logic, not a spare.
insert_pair _11786_ spare_c2_inv1_0 _23191_
