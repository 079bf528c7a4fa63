# Proof of the metal-only stage on the tile: a spare inverter pair of cluster 2 ahead of the one load of
# _12727_ (_24181_/Y to _24182_/C), which keeps the logic.
insert_pair _12727_ spare_c2_inv1_0 spare_c2_inv1_1
