# The routed database is written before ORFS's check_antennas, which ran past ten minutes on run r3
# after two hours of detailed routing; a stop there then loses no routing.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
