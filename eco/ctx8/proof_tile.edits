# Proof of the metal-only stage on the derivative's tile: a spare inverter pair of cluster 2 ahead of the
# one load of _11786_ (_23190_/Y to _23191_/B), which keeps the logic.
insert_pair _11786_ spare_c2_inv1_0 spare_c2_inv1_1
