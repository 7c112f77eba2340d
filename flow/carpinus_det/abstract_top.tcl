# Carpinus-DET top abstract

read_db $::env(TOP_IN)
write_abstract_lef -bloat_occupied_layers $::env(TOP_OUT)
puts "views: $::env(TOP_OUT)"
