# Read on the proof's edited tile, where this pair already drives the load of _11786_.
insert_pair _11803_ spare_c2_inv1_0 spare_c2_inv1_1
