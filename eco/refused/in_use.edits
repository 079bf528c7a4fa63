# Read on the proof's edited tile, where this pair already drives the loads of _12727_.
insert_pair _12618_ spare_c2_inv1_0 spare_c2_inv1_1
