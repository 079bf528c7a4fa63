# Proof of the metal-only stage on the top: a spare inverter pair of cluster 4 ahead of the one load of
# _21553_ (_37972_/Y to _37973_/B), which keeps the logic.
insert_pair _21553_ spare_c4_inv1_0 spare_c4_inv1_1
