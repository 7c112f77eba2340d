# Partition abstract from its floorplan

read_db $::env(TOP_IN)
write_abstract_lef -bloat_occupied_layers $::env(TOP_OUT)
