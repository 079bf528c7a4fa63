# _24182_ is a gate of the tile's own logic, not a spare.
insert_pair _12727_ spare_c2_inv1_0 _24182_
