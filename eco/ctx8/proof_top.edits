# Proof of the metal-only stage on the derivative's top: a spare inverter pair of cluster 4 ahead of the
# one load of _15495_ (_31799_/Y to _31800_/B1), which keeps the logic.
insert_pair _15495_ spare_c4_inv1_0 spare_c4_inv1_1
