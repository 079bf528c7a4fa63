# Proof of the metal-only stage on the derivative's top: a spare inverter pair of cluster 4 ahead of the
# one load of _15500_ (_31515_/Y to _31516_/B), which keeps the logic.
insert_pair _15500_ spare_c4_inv1_0 spare_c4_inv1_1
