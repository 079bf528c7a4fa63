# Proof of the metal-only stage on the top: a spare inverter pair of cluster 4 ahead of the one load of
# _15801_ (_31950_/Y to _31951_/B), which keeps the logic.
insert_pair _15801_ spare_c4_inv1_0 spare_c4_inv1_1
