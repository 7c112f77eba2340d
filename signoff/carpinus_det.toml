include = "signoff/carpinus_det.limits.toml"
design = "designs/carpinus_det.json"

# Partition views; CI, which stops the partition at placement, passes the abstract of its floorplan
[vars]
part_views = "build/det_part/views"
# The partition as gate-level runs of the top see it: its routed netlist. CI, which builds no
# routed partition, points this at the partition's RTL for the checks that it runs on RTL.
part_model = "build/det_part/6_final.v"
# The top's own build folder; a trial of one stage can point the checks at a copy elsewhere
top_build = "build/carpinus_det"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Modes, all from one SDC, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/carpinus_det.sdc"]

[[mode]]
name = "det_off"
sdc = ["flow/constraints/carpinus_det.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/carpinus_det.sdc"]

# Port budgets in scan shift, which the locked limits leave out
# The streams and the bus keep their functional external delays at the 10 ns shift period, so
# their ports stay timed by port delays rather than by a bound on the path.
[[timing.port]]
name = ["smp_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["llr_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ahb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in shift: the tester's budget of the interface description, half the 10 ns shift cycle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# The partition, by the views of its routed layout, one Liberty model a corner
[[macro]]
name = "det_part"
lef = "$part_views/det_part.lef"
gds = "build/det_part/6_final.gds"
lib = { slow = "$part_views/det_part_slow.lib", typical = "$part_views/det_part_typical.lib", fast = "$part_views/det_part_fast.lib" }
# Gate-level runs of the top take the partition as its routed netlist, as it stands in the layout
model = ["$part_model"]

# Feed points under the bumps, generated: make carpinus_det-sources writes the power grid stage's
# power_sources.toml here (flow/carpinus_det/check_sources.py --write), and the stage fails while they differ
[power]
mode = "func"
sources.VSS = [["M9", 37.2, 16.0], ["M9", 37.2, 22.0], ["M9", 37.2, 28.0], ["M9", 33.2, 16.0], ["M9", 33.2, 22.0], ["M9", 33.2, 28.0], ["M9", 41.2, 16.0], ["M9", 41.2, 22.0], ["M9", 41.2, 28.0], ["M9", 29.6, 16.0], ["M9", 29.6, 22.0], ["M9", 29.6, 28.0], ["M9", 44.8, 16.0], ["M9", 44.8, 22.0], ["M9", 44.8, 28.0], ["M9", 37.2, 166.0], ["M9", 37.2, 172.0], ["M9", 37.2, 178.0], ["M9", 33.2, 166.0], ["M9", 33.2, 172.0], ["M9", 33.2, 178.0], ["M9", 41.2, 166.0], ["M9", 41.2, 172.0], ["M9", 41.2, 178.0], ["M9", 29.6, 166.0], ["M9", 29.6, 172.0], ["M9", 29.6, 178.0], ["M9", 44.8, 166.0], ["M9", 44.8, 172.0], ["M9", 44.8, 178.0], ["M9", 87.2, 116.0], ["M9", 87.2, 122.0], ["M9", 87.2, 128.0], ["M9", 83.2, 116.0], ["M9", 83.2, 122.0], ["M9", 83.2, 128.0], ["M9", 91.2, 116.0], ["M9", 91.2, 122.0], ["M9", 91.2, 128.0], ["M9", 79.6, 116.0], ["M9", 79.6, 122.0], ["M9", 79.6, 128.0], ["M9", 94.8, 116.0], ["M9", 94.8, 122.0], ["M9", 94.8, 128.0], ["M9", 137.2, 66.0], ["M9", 137.2, 72.0], ["M9", 137.2, 78.0], ["M9", 133.2, 66.0], ["M9", 133.2, 72.0], ["M9", 133.2, 78.0], ["M9", 141.2, 66.0], ["M9", 141.2, 72.0], ["M9", 141.2, 78.0], ["M9", 129.6, 66.0], ["M9", 129.6, 72.0], ["M9", 129.6, 78.0], ["M9", 144.8, 66.0], ["M9", 144.8, 72.0], ["M9", 144.8, 78.0], ["M9", 187.2, 16.0], ["M9", 187.2, 22.0], ["M9", 187.2, 28.0], ["M9", 183.2, 16.0], ["M9", 183.2, 22.0], ["M9", 183.2, 28.0], ["M9", 191.2, 16.0], ["M9", 191.2, 22.0], ["M9", 191.2, 28.0], ["M9", 179.6, 16.0], ["M9", 179.6, 22.0], ["M9", 179.6, 28.0], ["M9", 194.8, 16.0], ["M9", 194.8, 22.0], ["M9", 194.8, 28.0], ["M9", 187.2, 166.0], ["M9", 187.2, 172.0], ["M9", 187.2, 178.0], ["M9", 183.2, 166.0], ["M9", 183.2, 172.0], ["M9", 183.2, 178.0], ["M9", 191.2, 166.0], ["M9", 191.2, 172.0], ["M9", 191.2, 178.0], ["M9", 179.6, 166.0], ["M9", 179.6, 172.0], ["M9", 179.6, 178.0], ["M9", 194.8, 166.0], ["M9", 194.8, 172.0], ["M9", 194.8, 178.0], ["M9", 237.2, 116.0], ["M9", 237.2, 122.0], ["M9", 237.2, 128.0], ["M9", 233.2, 116.0], ["M9", 233.2, 122.0], ["M9", 233.2, 128.0], ["M9", 241.2, 116.0], ["M9", 241.2, 122.0], ["M9", 241.2, 128.0], ["M9", 229.6, 116.0], ["M9", 229.6, 122.0], ["M9", 229.6, 128.0], ["M9", 244.8, 116.0], ["M9", 244.8, 122.0], ["M9", 244.8, 128.0], ["M9", 287.2, 66.0], ["M9", 287.2, 72.0], ["M9", 287.2, 78.0], ["M9", 283.2, 66.0], ["M9", 283.2, 72.0], ["M9", 283.2, 78.0], ["M9", 291.2, 66.0], ["M9", 291.2, 72.0], ["M9", 291.2, 78.0], ["M9", 279.6, 66.0], ["M9", 279.6, 72.0], ["M9", 279.6, 78.0], ["M9", 294.8, 66.0], ["M9", 294.8, 72.0], ["M9", 294.8, 78.0], ["M9", 337.2, 16.0], ["M9", 337.2, 22.0], ["M9", 337.2, 28.0], ["M9", 333.2, 16.0], ["M9", 333.2, 22.0], ["M9", 333.2, 28.0], ["M9", 341.2, 16.0], ["M9", 341.2, 22.0], ["M9", 341.2, 28.0], ["M9", 329.6, 16.0], ["M9", 329.6, 22.0], ["M9", 329.6, 28.0], ["M9", 344.8, 16.0], ["M9", 344.8, 22.0], ["M9", 344.8, 28.0], ["M9", 337.2, 166.0], ["M9", 337.2, 172.0], ["M9", 337.2, 178.0], ["M9", 333.2, 166.0], ["M9", 333.2, 172.0], ["M9", 333.2, 178.0], ["M9", 341.2, 166.0], ["M9", 341.2, 172.0], ["M9", 341.2, 178.0], ["M9", 329.6, 166.0], ["M9", 329.6, 172.0], ["M9", 329.6, 178.0], ["M9", 344.8, 166.0], ["M9", 344.8, 172.0], ["M9", 344.8, 178.0], ["M9", 387.2, 116.0], ["M9", 387.2, 122.0], ["M9", 387.2, 128.0], ["M9", 383.2, 116.0], ["M9", 383.2, 122.0], ["M9", 383.2, 128.0], ["M9", 391.2, 116.0], ["M9", 391.2, 122.0], ["M9", 391.2, 128.0], ["M9", 379.6, 116.0], ["M9", 379.6, 122.0], ["M9", 379.6, 128.0], ["M9", 394.8, 116.0], ["M9", 394.8, 122.0], ["M9", 394.8, 128.0], ["M9", 437.2, 66.0], ["M9", 437.2, 72.0], ["M9", 437.2, 78.0], ["M9", 433.2, 66.0], ["M9", 433.2, 72.0], ["M9", 433.2, 78.0], ["M9", 441.2, 66.0], ["M9", 441.2, 72.0], ["M9", 441.2, 78.0], ["M9", 429.6, 66.0], ["M9", 429.6, 72.0], ["M9", 429.6, 78.0], ["M9", 444.8, 66.0], ["M9", 444.8, 72.0], ["M9", 444.8, 78.0], ["M9", 487.2, 16.0], ["M9", 487.2, 22.0], ["M9", 487.2, 28.0], ["M9", 483.2, 16.0], ["M9", 483.2, 22.0], ["M9", 483.2, 28.0], ["M9", 491.2, 16.0], ["M9", 491.2, 22.0], ["M9", 491.2, 28.0], ["M9", 479.6, 16.0], ["M9", 479.6, 22.0], ["M9", 479.6, 28.0], ["M9", 494.8, 16.0], ["M9", 494.8, 22.0], ["M9", 494.8, 28.0], ["M9", 487.2, 166.0], ["M9", 487.2, 172.0], ["M9", 487.2, 178.0], ["M9", 483.2, 166.0], ["M9", 483.2, 172.0], ["M9", 483.2, 178.0], ["M9", 491.2, 166.0], ["M9", 491.2, 172.0], ["M9", 491.2, 178.0], ["M9", 479.6, 166.0], ["M9", 479.6, 172.0], ["M9", 479.6, 178.0], ["M9", 494.8, 166.0], ["M9", 494.8, 172.0], ["M9", 494.8, 178.0], ["M9", 537.2, 116.0], ["M9", 537.2, 122.0], ["M9", 537.2, 128.0], ["M9", 533.2, 116.0], ["M9", 533.2, 122.0], ["M9", 533.2, 128.0], ["M9", 541.2, 116.0], ["M9", 541.2, 122.0], ["M9", 541.2, 128.0], ["M9", 529.6, 116.0], ["M9", 529.6, 122.0], ["M9", 529.6, 128.0], ["M9", 544.8, 116.0], ["M9", 544.8, 122.0], ["M9", 544.8, 128.0], ["M9", 587.2, 66.0], ["M9", 587.2, 72.0], ["M9", 587.2, 78.0], ["M9", 583.2, 66.0], ["M9", 583.2, 72.0], ["M9", 583.2, 78.0], ["M9", 591.2, 66.0], ["M9", 591.2, 72.0], ["M9", 591.2, 78.0], ["M9", 579.6, 66.0], ["M9", 579.6, 72.0], ["M9", 579.6, 78.0], ["M9", 594.8, 66.0], ["M9", 594.8, 72.0], ["M9", 594.8, 78.0], ["M9", 637.2, 16.0], ["M9", 637.2, 22.0], ["M9", 637.2, 28.0], ["M9", 633.2, 16.0], ["M9", 633.2, 22.0], ["M9", 633.2, 28.0], ["M9", 641.2, 16.0], ["M9", 641.2, 22.0], ["M9", 641.2, 28.0], ["M9", 629.6, 16.0], ["M9", 629.6, 22.0], ["M9", 629.6, 28.0], ["M9", 644.8, 16.0], ["M9", 644.8, 22.0], ["M9", 644.8, 28.0], ["M9", 637.2, 166.0], ["M9", 637.2, 172.0], ["M9", 637.2, 178.0], ["M9", 633.2, 166.0], ["M9", 633.2, 172.0], ["M9", 633.2, 178.0], ["M9", 641.2, 166.0], ["M9", 641.2, 172.0], ["M9", 641.2, 178.0], ["M9", 629.6, 166.0], ["M9", 629.6, 172.0], ["M9", 629.6, 178.0], ["M9", 644.8, 166.0], ["M9", 644.8, 172.0], ["M9", 644.8, 178.0], ["M9", 687.2, 116.0], ["M9", 687.2, 122.0], ["M9", 687.2, 128.0], ["M9", 683.2, 116.0], ["M9", 683.2, 122.0], ["M9", 683.2, 128.0], ["M9", 691.2, 116.0], ["M9", 691.2, 122.0], ["M9", 691.2, 128.0], ["M9", 679.6, 116.0], ["M9", 679.6, 122.0], ["M9", 679.6, 128.0], ["M9", 694.8, 116.0], ["M9", 694.8, 122.0], ["M9", 694.8, 128.0], ["M9", 737.2, 66.0], ["M9", 737.2, 72.0], ["M9", 737.2, 78.0], ["M9", 733.2, 66.0], ["M9", 733.2, 72.0], ["M9", 733.2, 78.0], ["M9", 741.2, 66.0], ["M9", 741.2, 72.0], ["M9", 741.2, 78.0], ["M9", 729.6, 66.0], ["M9", 729.6, 72.0], ["M9", 729.6, 78.0], ["M9", 744.8, 66.0], ["M9", 744.8, 72.0], ["M9", 744.8, 78.0], ["M9", 787.2, 16.0], ["M9", 787.2, 22.0], ["M9", 787.2, 28.0], ["M9", 783.2, 16.0], ["M9", 783.2, 22.0], ["M9", 783.2, 28.0], ["M9", 791.2, 16.0], ["M9", 791.2, 22.0], ["M9", 791.2, 28.0], ["M9", 779.6, 16.0], ["M9", 779.6, 22.0], ["M9", 779.6, 28.0], ["M9", 794.8, 16.0], ["M9", 794.8, 22.0], ["M9", 794.8, 28.0], ["M9", 787.2, 166.0], ["M9", 787.2, 172.0], ["M9", 787.2, 178.0], ["M9", 783.2, 166.0], ["M9", 783.2, 172.0], ["M9", 783.2, 178.0], ["M9", 791.2, 166.0], ["M9", 791.2, 172.0], ["M9", 791.2, 178.0], ["M9", 779.6, 166.0], ["M9", 779.6, 172.0], ["M9", 779.6, 178.0], ["M9", 794.8, 166.0], ["M9", 794.8, 172.0], ["M9", 794.8, 178.0], ["M9", 837.2, 116.0], ["M9", 837.2, 122.0], ["M9", 837.2, 128.0], ["M9", 833.2, 116.0], ["M9", 833.2, 122.0], ["M9", 833.2, 128.0], ["M9", 841.2, 116.0], ["M9", 841.2, 122.0], ["M9", 841.2, 128.0], ["M9", 829.6, 116.0], ["M9", 829.6, 122.0], ["M9", 829.6, 128.0], ["M9", 844.8, 116.0], ["M9", 844.8, 122.0], ["M9", 844.8, 128.0]]
sources.VDD = [["M9", 37.2, 66.0], ["M9", 37.2, 72.0], ["M9", 37.2, 78.0], ["M9", 33.2, 66.0], ["M9", 33.2, 72.0], ["M9", 33.2, 78.0], ["M9", 41.2, 66.0], ["M9", 41.2, 72.0], ["M9", 41.2, 78.0], ["M9", 29.6, 66.0], ["M9", 29.6, 72.0], ["M9", 29.6, 78.0], ["M9", 44.8, 66.0], ["M9", 44.8, 72.0], ["M9", 44.8, 78.0], ["M9", 87.2, 16.0], ["M9", 87.2, 22.0], ["M9", 87.2, 28.0], ["M9", 83.2, 16.0], ["M9", 83.2, 22.0], ["M9", 83.2, 28.0], ["M9", 91.2, 16.0], ["M9", 91.2, 22.0], ["M9", 91.2, 28.0], ["M9", 79.6, 16.0], ["M9", 79.6, 22.0], ["M9", 79.6, 28.0], ["M9", 94.8, 16.0], ["M9", 94.8, 22.0], ["M9", 94.8, 28.0], ["M9", 87.2, 166.0], ["M9", 87.2, 172.0], ["M9", 87.2, 178.0], ["M9", 83.2, 166.0], ["M9", 83.2, 172.0], ["M9", 83.2, 178.0], ["M9", 91.2, 166.0], ["M9", 91.2, 172.0], ["M9", 91.2, 178.0], ["M9", 79.6, 166.0], ["M9", 79.6, 172.0], ["M9", 79.6, 178.0], ["M9", 94.8, 166.0], ["M9", 94.8, 172.0], ["M9", 94.8, 178.0], ["M9", 137.2, 116.0], ["M9", 137.2, 122.0], ["M9", 137.2, 128.0], ["M9", 133.2, 116.0], ["M9", 133.2, 122.0], ["M9", 133.2, 128.0], ["M9", 141.2, 116.0], ["M9", 141.2, 122.0], ["M9", 141.2, 128.0], ["M9", 129.6, 116.0], ["M9", 129.6, 122.0], ["M9", 129.6, 128.0], ["M9", 144.8, 116.0], ["M9", 144.8, 122.0], ["M9", 144.8, 128.0], ["M9", 187.2, 66.0], ["M9", 187.2, 72.0], ["M9", 187.2, 78.0], ["M9", 183.2, 66.0], ["M9", 183.2, 72.0], ["M9", 183.2, 78.0], ["M9", 191.2, 66.0], ["M9", 191.2, 72.0], ["M9", 191.2, 78.0], ["M9", 179.6, 66.0], ["M9", 179.6, 72.0], ["M9", 179.6, 78.0], ["M9", 194.8, 66.0], ["M9", 194.8, 72.0], ["M9", 194.8, 78.0], ["M9", 237.2, 16.0], ["M9", 237.2, 22.0], ["M9", 237.2, 28.0], ["M9", 233.2, 16.0], ["M9", 233.2, 22.0], ["M9", 233.2, 28.0], ["M9", 241.2, 16.0], ["M9", 241.2, 22.0], ["M9", 241.2, 28.0], ["M9", 229.6, 16.0], ["M9", 229.6, 22.0], ["M9", 229.6, 28.0], ["M9", 244.8, 16.0], ["M9", 244.8, 22.0], ["M9", 244.8, 28.0], ["M9", 237.2, 166.0], ["M9", 237.2, 172.0], ["M9", 237.2, 178.0], ["M9", 233.2, 166.0], ["M9", 233.2, 172.0], ["M9", 233.2, 178.0], ["M9", 241.2, 166.0], ["M9", 241.2, 172.0], ["M9", 241.2, 178.0], ["M9", 229.6, 166.0], ["M9", 229.6, 172.0], ["M9", 229.6, 178.0], ["M9", 244.8, 166.0], ["M9", 244.8, 172.0], ["M9", 244.8, 178.0], ["M9", 287.2, 116.0], ["M9", 287.2, 122.0], ["M9", 287.2, 128.0], ["M9", 283.2, 116.0], ["M9", 283.2, 122.0], ["M9", 283.2, 128.0], ["M9", 291.2, 116.0], ["M9", 291.2, 122.0], ["M9", 291.2, 128.0], ["M9", 279.6, 116.0], ["M9", 279.6, 122.0], ["M9", 279.6, 128.0], ["M9", 294.8, 116.0], ["M9", 294.8, 122.0], ["M9", 294.8, 128.0], ["M9", 337.2, 66.0], ["M9", 337.2, 72.0], ["M9", 337.2, 78.0], ["M9", 333.2, 66.0], ["M9", 333.2, 72.0], ["M9", 333.2, 78.0], ["M9", 341.2, 66.0], ["M9", 341.2, 72.0], ["M9", 341.2, 78.0], ["M9", 329.6, 66.0], ["M9", 329.6, 72.0], ["M9", 329.6, 78.0], ["M9", 344.8, 66.0], ["M9", 344.8, 72.0], ["M9", 344.8, 78.0], ["M9", 387.2, 16.0], ["M9", 387.2, 22.0], ["M9", 387.2, 28.0], ["M9", 383.2, 16.0], ["M9", 383.2, 22.0], ["M9", 383.2, 28.0], ["M9", 391.2, 16.0], ["M9", 391.2, 22.0], ["M9", 391.2, 28.0], ["M9", 379.6, 16.0], ["M9", 379.6, 22.0], ["M9", 379.6, 28.0], ["M9", 394.8, 16.0], ["M9", 394.8, 22.0], ["M9", 394.8, 28.0], ["M9", 387.2, 166.0], ["M9", 387.2, 172.0], ["M9", 387.2, 178.0], ["M9", 383.2, 166.0], ["M9", 383.2, 172.0], ["M9", 383.2, 178.0], ["M9", 391.2, 166.0], ["M9", 391.2, 172.0], ["M9", 391.2, 178.0], ["M9", 379.6, 166.0], ["M9", 379.6, 172.0], ["M9", 379.6, 178.0], ["M9", 394.8, 166.0], ["M9", 394.8, 172.0], ["M9", 394.8, 178.0], ["M9", 437.2, 116.0], ["M9", 437.2, 122.0], ["M9", 437.2, 128.0], ["M9", 433.2, 116.0], ["M9", 433.2, 122.0], ["M9", 433.2, 128.0], ["M9", 441.2, 116.0], ["M9", 441.2, 122.0], ["M9", 441.2, 128.0], ["M9", 429.6, 116.0], ["M9", 429.6, 122.0], ["M9", 429.6, 128.0], ["M9", 444.8, 116.0], ["M9", 444.8, 122.0], ["M9", 444.8, 128.0], ["M9", 487.2, 66.0], ["M9", 487.2, 72.0], ["M9", 487.2, 78.0], ["M9", 483.2, 66.0], ["M9", 483.2, 72.0], ["M9", 483.2, 78.0], ["M9", 491.2, 66.0], ["M9", 491.2, 72.0], ["M9", 491.2, 78.0], ["M9", 479.6, 66.0], ["M9", 479.6, 72.0], ["M9", 479.6, 78.0], ["M9", 494.8, 66.0], ["M9", 494.8, 72.0], ["M9", 494.8, 78.0], ["M9", 537.2, 16.0], ["M9", 537.2, 22.0], ["M9", 537.2, 28.0], ["M9", 533.2, 16.0], ["M9", 533.2, 22.0], ["M9", 533.2, 28.0], ["M9", 541.2, 16.0], ["M9", 541.2, 22.0], ["M9", 541.2, 28.0], ["M9", 529.6, 16.0], ["M9", 529.6, 22.0], ["M9", 529.6, 28.0], ["M9", 544.8, 16.0], ["M9", 544.8, 22.0], ["M9", 544.8, 28.0], ["M9", 537.2, 166.0], ["M9", 537.2, 172.0], ["M9", 537.2, 178.0], ["M9", 533.2, 166.0], ["M9", 533.2, 172.0], ["M9", 533.2, 178.0], ["M9", 541.2, 166.0], ["M9", 541.2, 172.0], ["M9", 541.2, 178.0], ["M9", 529.6, 166.0], ["M9", 529.6, 172.0], ["M9", 529.6, 178.0], ["M9", 544.8, 166.0], ["M9", 544.8, 172.0], ["M9", 544.8, 178.0], ["M9", 587.2, 116.0], ["M9", 587.2, 122.0], ["M9", 587.2, 128.0], ["M9", 583.2, 116.0], ["M9", 583.2, 122.0], ["M9", 583.2, 128.0], ["M9", 591.2, 116.0], ["M9", 591.2, 122.0], ["M9", 591.2, 128.0], ["M9", 579.6, 116.0], ["M9", 579.6, 122.0], ["M9", 579.6, 128.0], ["M9", 594.8, 116.0], ["M9", 594.8, 122.0], ["M9", 594.8, 128.0], ["M9", 637.2, 66.0], ["M9", 637.2, 72.0], ["M9", 637.2, 78.0], ["M9", 633.2, 66.0], ["M9", 633.2, 72.0], ["M9", 633.2, 78.0], ["M9", 641.2, 66.0], ["M9", 641.2, 72.0], ["M9", 641.2, 78.0], ["M9", 629.6, 66.0], ["M9", 629.6, 72.0], ["M9", 629.6, 78.0], ["M9", 644.8, 66.0], ["M9", 644.8, 72.0], ["M9", 644.8, 78.0], ["M9", 687.2, 16.0], ["M9", 687.2, 22.0], ["M9", 687.2, 28.0], ["M9", 683.2, 16.0], ["M9", 683.2, 22.0], ["M9", 683.2, 28.0], ["M9", 691.2, 16.0], ["M9", 691.2, 22.0], ["M9", 691.2, 28.0], ["M9", 679.6, 16.0], ["M9", 679.6, 22.0], ["M9", 679.6, 28.0], ["M9", 694.8, 16.0], ["M9", 694.8, 22.0], ["M9", 694.8, 28.0], ["M9", 687.2, 166.0], ["M9", 687.2, 172.0], ["M9", 687.2, 178.0], ["M9", 683.2, 166.0], ["M9", 683.2, 172.0], ["M9", 683.2, 178.0], ["M9", 691.2, 166.0], ["M9", 691.2, 172.0], ["M9", 691.2, 178.0], ["M9", 679.6, 166.0], ["M9", 679.6, 172.0], ["M9", 679.6, 178.0], ["M9", 694.8, 166.0], ["M9", 694.8, 172.0], ["M9", 694.8, 178.0], ["M9", 737.2, 116.0], ["M9", 737.2, 122.0], ["M9", 737.2, 128.0], ["M9", 733.2, 116.0], ["M9", 733.2, 122.0], ["M9", 733.2, 128.0], ["M9", 741.2, 116.0], ["M9", 741.2, 122.0], ["M9", 741.2, 128.0], ["M9", 729.6, 116.0], ["M9", 729.6, 122.0], ["M9", 729.6, 128.0], ["M9", 744.8, 116.0], ["M9", 744.8, 122.0], ["M9", 744.8, 128.0], ["M9", 787.2, 66.0], ["M9", 787.2, 72.0], ["M9", 787.2, 78.0], ["M9", 783.2, 66.0], ["M9", 783.2, 72.0], ["M9", 783.2, 78.0], ["M9", 791.2, 66.0], ["M9", 791.2, 72.0], ["M9", 791.2, 78.0], ["M9", 779.6, 66.0], ["M9", 779.6, 72.0], ["M9", 779.6, 78.0], ["M9", 794.8, 66.0], ["M9", 794.8, 72.0], ["M9", 794.8, 78.0], ["M9", 837.2, 16.0], ["M9", 837.2, 22.0], ["M9", 837.2, 28.0], ["M9", 833.2, 16.0], ["M9", 833.2, 22.0], ["M9", 833.2, 28.0], ["M9", 841.2, 16.0], ["M9", 841.2, 22.0], ["M9", 841.2, 28.0], ["M9", 829.6, 16.0], ["M9", 829.6, 22.0], ["M9", 829.6, 28.0], ["M9", 844.8, 16.0], ["M9", 844.8, 22.0], ["M9", 844.8, 28.0], ["M9", 837.2, 166.0], ["M9", 837.2, 172.0], ["M9", 837.2, 178.0], ["M9", 833.2, 166.0], ["M9", 833.2, 172.0], ["M9", 833.2, 178.0], ["M9", 841.2, 166.0], ["M9", 841.2, 172.0], ["M9", 841.2, 178.0], ["M9", 829.6, 166.0], ["M9", 829.6, 172.0], ["M9", 829.6, 178.0], ["M9", 844.8, 166.0], ["M9", 844.8, 172.0], ["M9", 844.8, 178.0]]
sources.VDD_DET = [["M9", 37.2, 116.0], ["M9", 37.2, 122.0], ["M9", 37.2, 128.0], ["M9", 33.2, 116.0], ["M9", 33.2, 122.0], ["M9", 33.2, 128.0], ["M9", 41.2, 116.0], ["M9", 41.2, 122.0], ["M9", 41.2, 128.0], ["M9", 29.6, 116.0], ["M9", 29.6, 122.0], ["M9", 29.6, 128.0], ["M9", 44.8, 116.0], ["M9", 44.8, 122.0], ["M9", 44.8, 128.0], ["M9", 87.2, 66.0], ["M9", 87.2, 72.0], ["M9", 87.2, 78.0], ["M9", 83.2, 66.0], ["M9", 83.2, 72.0], ["M9", 83.2, 78.0], ["M9", 91.2, 66.0], ["M9", 91.2, 72.0], ["M9", 91.2, 78.0], ["M9", 79.6, 66.0], ["M9", 79.6, 72.0], ["M9", 79.6, 78.0], ["M9", 94.8, 66.0], ["M9", 94.8, 72.0], ["M9", 94.8, 78.0], ["M9", 137.2, 16.0], ["M9", 137.2, 22.0], ["M9", 137.2, 28.0], ["M9", 133.2, 16.0], ["M9", 133.2, 22.0], ["M9", 133.2, 28.0], ["M9", 141.2, 16.0], ["M9", 141.2, 22.0], ["M9", 141.2, 28.0], ["M9", 129.6, 16.0], ["M9", 129.6, 22.0], ["M9", 129.6, 28.0], ["M9", 144.8, 16.0], ["M9", 144.8, 22.0], ["M9", 144.8, 28.0], ["M9", 137.2, 166.0], ["M9", 137.2, 172.0], ["M9", 137.2, 178.0], ["M9", 133.2, 166.0], ["M9", 133.2, 172.0], ["M9", 133.2, 178.0], ["M9", 141.2, 166.0], ["M9", 141.2, 172.0], ["M9", 141.2, 178.0], ["M9", 129.6, 166.0], ["M9", 129.6, 172.0], ["M9", 129.6, 178.0], ["M9", 144.8, 166.0], ["M9", 144.8, 172.0], ["M9", 144.8, 178.0], ["M9", 187.2, 116.0], ["M9", 187.2, 122.0], ["M9", 187.2, 128.0], ["M9", 183.2, 116.0], ["M9", 183.2, 122.0], ["M9", 183.2, 128.0], ["M9", 191.2, 116.0], ["M9", 191.2, 122.0], ["M9", 191.2, 128.0], ["M9", 179.6, 116.0], ["M9", 179.6, 122.0], ["M9", 179.6, 128.0], ["M9", 194.8, 116.0], ["M9", 194.8, 122.0], ["M9", 194.8, 128.0], ["M9", 237.2, 66.0], ["M9", 237.2, 72.0], ["M9", 237.2, 78.0], ["M9", 233.2, 66.0], ["M9", 233.2, 72.0], ["M9", 233.2, 78.0], ["M9", 241.2, 66.0], ["M9", 241.2, 72.0], ["M9", 241.2, 78.0], ["M9", 229.6, 66.0], ["M9", 229.6, 72.0], ["M9", 229.6, 78.0], ["M9", 244.8, 66.0], ["M9", 244.8, 72.0], ["M9", 244.8, 78.0], ["M9", 287.2, 16.0], ["M9", 287.2, 22.0], ["M9", 287.2, 28.0], ["M9", 283.2, 16.0], ["M9", 283.2, 22.0], ["M9", 283.2, 28.0], ["M9", 291.2, 16.0], ["M9", 291.2, 22.0], ["M9", 291.2, 28.0], ["M9", 279.6, 16.0], ["M9", 279.6, 22.0], ["M9", 279.6, 28.0], ["M9", 294.8, 16.0], ["M9", 294.8, 22.0], ["M9", 294.8, 28.0], ["M9", 287.2, 166.0], ["M9", 287.2, 172.0], ["M9", 287.2, 178.0], ["M9", 283.2, 166.0], ["M9", 283.2, 172.0], ["M9", 283.2, 178.0], ["M9", 291.2, 166.0], ["M9", 291.2, 172.0], ["M9", 291.2, 178.0], ["M9", 279.6, 166.0], ["M9", 279.6, 172.0], ["M9", 279.6, 178.0], ["M9", 294.8, 166.0], ["M9", 294.8, 172.0], ["M9", 294.8, 178.0], ["M9", 337.2, 116.0], ["M9", 337.2, 122.0], ["M9", 337.2, 128.0], ["M9", 333.2, 116.0], ["M9", 333.2, 122.0], ["M9", 333.2, 128.0], ["M9", 341.2, 116.0], ["M9", 341.2, 122.0], ["M9", 341.2, 128.0], ["M9", 329.6, 116.0], ["M9", 329.6, 122.0], ["M9", 329.6, 128.0], ["M9", 344.8, 116.0], ["M9", 344.8, 122.0], ["M9", 344.8, 128.0], ["M9", 387.2, 66.0], ["M9", 387.2, 72.0], ["M9", 387.2, 78.0], ["M9", 383.2, 66.0], ["M9", 383.2, 72.0], ["M9", 383.2, 78.0], ["M9", 391.2, 66.0], ["M9", 391.2, 72.0], ["M9", 391.2, 78.0], ["M9", 379.6, 66.0], ["M9", 379.6, 72.0], ["M9", 379.6, 78.0], ["M9", 394.8, 66.0], ["M9", 394.8, 72.0], ["M9", 394.8, 78.0], ["M9", 437.2, 16.0], ["M9", 437.2, 22.0], ["M9", 437.2, 28.0], ["M9", 433.2, 16.0], ["M9", 433.2, 22.0], ["M9", 433.2, 28.0], ["M9", 441.2, 16.0], ["M9", 441.2, 22.0], ["M9", 441.2, 28.0], ["M9", 429.6, 16.0], ["M9", 429.6, 22.0], ["M9", 429.6, 28.0], ["M9", 444.8, 16.0], ["M9", 444.8, 22.0], ["M9", 444.8, 28.0], ["M9", 437.2, 166.0], ["M9", 437.2, 172.0], ["M9", 437.2, 178.0], ["M9", 433.2, 166.0], ["M9", 433.2, 172.0], ["M9", 433.2, 178.0], ["M9", 441.2, 166.0], ["M9", 441.2, 172.0], ["M9", 441.2, 178.0], ["M9", 429.6, 166.0], ["M9", 429.6, 172.0], ["M9", 429.6, 178.0], ["M9", 444.8, 166.0], ["M9", 444.8, 172.0], ["M9", 444.8, 178.0], ["M9", 487.2, 116.0], ["M9", 487.2, 122.0], ["M9", 487.2, 128.0], ["M9", 483.2, 116.0], ["M9", 483.2, 122.0], ["M9", 483.2, 128.0], ["M9", 491.2, 116.0], ["M9", 491.2, 122.0], ["M9", 491.2, 128.0], ["M9", 479.6, 116.0], ["M9", 479.6, 122.0], ["M9", 479.6, 128.0], ["M9", 494.8, 116.0], ["M9", 494.8, 122.0], ["M9", 494.8, 128.0], ["M9", 537.2, 66.0], ["M9", 537.2, 72.0], ["M9", 537.2, 78.0], ["M9", 533.2, 66.0], ["M9", 533.2, 72.0], ["M9", 533.2, 78.0], ["M9", 541.2, 66.0], ["M9", 541.2, 72.0], ["M9", 541.2, 78.0], ["M9", 529.6, 66.0], ["M9", 529.6, 72.0], ["M9", 529.6, 78.0], ["M9", 544.8, 66.0], ["M9", 544.8, 72.0], ["M9", 544.8, 78.0], ["M9", 587.2, 16.0], ["M9", 587.2, 22.0], ["M9", 587.2, 28.0], ["M9", 583.2, 16.0], ["M9", 583.2, 22.0], ["M9", 583.2, 28.0], ["M9", 591.2, 16.0], ["M9", 591.2, 22.0], ["M9", 591.2, 28.0], ["M9", 579.6, 16.0], ["M9", 579.6, 22.0], ["M9", 579.6, 28.0], ["M9", 594.8, 16.0], ["M9", 594.8, 22.0], ["M9", 594.8, 28.0], ["M9", 587.2, 166.0], ["M9", 587.2, 172.0], ["M9", 587.2, 178.0], ["M9", 583.2, 166.0], ["M9", 583.2, 172.0], ["M9", 583.2, 178.0], ["M9", 591.2, 166.0], ["M9", 591.2, 172.0], ["M9", 591.2, 178.0], ["M9", 579.6, 166.0], ["M9", 579.6, 172.0], ["M9", 579.6, 178.0], ["M9", 594.8, 166.0], ["M9", 594.8, 172.0], ["M9", 594.8, 178.0], ["M9", 637.2, 116.0], ["M9", 637.2, 122.0], ["M9", 637.2, 128.0], ["M9", 633.2, 116.0], ["M9", 633.2, 122.0], ["M9", 633.2, 128.0], ["M9", 641.2, 116.0], ["M9", 641.2, 122.0], ["M9", 641.2, 128.0], ["M9", 629.6, 116.0], ["M9", 629.6, 122.0], ["M9", 629.6, 128.0], ["M9", 644.8, 116.0], ["M9", 644.8, 122.0], ["M9", 644.8, 128.0], ["M9", 687.2, 66.0], ["M9", 687.2, 72.0], ["M9", 687.2, 78.0], ["M9", 683.2, 66.0], ["M9", 683.2, 72.0], ["M9", 683.2, 78.0], ["M9", 691.2, 66.0], ["M9", 691.2, 72.0], ["M9", 691.2, 78.0], ["M9", 679.6, 66.0], ["M9", 679.6, 72.0], ["M9", 679.6, 78.0], ["M9", 694.8, 66.0], ["M9", 694.8, 72.0], ["M9", 694.8, 78.0], ["M9", 737.2, 16.0], ["M9", 737.2, 22.0], ["M9", 737.2, 28.0], ["M9", 733.2, 16.0], ["M9", 733.2, 22.0], ["M9", 733.2, 28.0], ["M9", 741.2, 16.0], ["M9", 741.2, 22.0], ["M9", 741.2, 28.0], ["M9", 729.6, 16.0], ["M9", 729.6, 22.0], ["M9", 729.6, 28.0], ["M9", 744.8, 16.0], ["M9", 744.8, 22.0], ["M9", 744.8, 28.0], ["M9", 737.2, 166.0], ["M9", 737.2, 172.0], ["M9", 737.2, 178.0], ["M9", 733.2, 166.0], ["M9", 733.2, 172.0], ["M9", 733.2, 178.0], ["M9", 741.2, 166.0], ["M9", 741.2, 172.0], ["M9", 741.2, 178.0], ["M9", 729.6, 166.0], ["M9", 729.6, 172.0], ["M9", 729.6, 178.0], ["M9", 744.8, 166.0], ["M9", 744.8, 172.0], ["M9", 744.8, 178.0], ["M9", 787.2, 116.0], ["M9", 787.2, 122.0], ["M9", 787.2, 128.0], ["M9", 783.2, 116.0], ["M9", 783.2, 122.0], ["M9", 783.2, 128.0], ["M9", 791.2, 116.0], ["M9", 791.2, 122.0], ["M9", 791.2, 128.0], ["M9", 779.6, 116.0], ["M9", 779.6, 122.0], ["M9", 779.6, 128.0], ["M9", 794.8, 116.0], ["M9", 794.8, 122.0], ["M9", 794.8, 128.0], ["M9", 837.2, 66.0], ["M9", 837.2, 72.0], ["M9", 837.2, 78.0], ["M9", 833.2, 66.0], ["M9", 833.2, 72.0], ["M9", 833.2, 78.0], ["M9", 841.2, 66.0], ["M9", 841.2, 72.0], ["M9", 841.2, 78.0], ["M9", 829.6, 66.0], ["M9", 829.6, 72.0], ["M9", 829.6, 78.0], ["M9", 844.8, 66.0], ["M9", 844.8, 72.0], ["M9", 844.8, 78.0]]

# Inputs that the specification calls asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack", "pwr_good"]
reason = "the power controller's handshake, synchronized on clk_det"

[[crossing]]
scheme = "reset"
from = ["det_rst_n", "hresetn"]
modes = ["func", "det_off"]
reason = "port resets, each synchronized in its own domain and applied synchronously"

# Scan data into the partitions, whose scan flip-flops take it only while scan_en is high
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part_*.scan_in"]
modes = ["func", "det_off"]
reason = "both modes hold scan_en at 0, so the partitions' scan multiplexers never select these inputs"

# Crossings between hclk and clk_det
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/cmd_request*", "u_weight_bridge/request_q*"]
reason = "requests of the power command and the weight word from hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/cmd_down*", "u_regs/cmd_reset_cycles*", "u_regs/cmd_drain_timeout*", "u_weight_bridge/index_q*", "u_weight_bridge/data_q*"]
reason = "command and weight word, held stable while their request is high and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq/cmd_ack*", "u_weight_bridge/ack_q*", "u_power_seq/status_on*", "u_power_seq/status_off*", "u_power_seq/status_pwr_req*", "u_power_seq/status_drain_timeout*", "u_power_seq/status_power_lost*", "u_dispatch/discard_flag*"]
reason = "acknowledges and status bits to hclk, one synchronizer each"

# Read-data bits that no register defines, which read as 0 (the interface, section AHB-Lite slave)
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]",
         "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 31 to 16 are defined only in ID, whose value has these bits at 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on ahb_htrans[1] alone, so BUSY is taken as IDLE"

# Scan is inserted after synthesis: the flip-flops become scan flip-flops with their enables on scan_en,
# and the clock gates' test enables already take scan_en, so scan_en stays 0 in functional comparison
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, with their enables on scan_en, and are stitched into 18 chains after placement"

# The staggered workload must meet the same throughput as the aligned one
[[goal]]
figure = "bench_llr_per_kcycle_staggered"
min = 7900

# Bad inputs of the project's own checks, shown again by a release run. Each build writes the bad input, or
# the switch by which the check makes it, under build/faults, and the command runs the check with what the
# build left there, so that a clean copy runs the check as signoff.mk does.
[[fault]]
name = "scan_shift_broken_chain"
build = "mkdir -p build/faults && echo BAD=1 > build/faults/scan-shift.args"
command = "sh -c 'make --no-print-directory scan-shift `cat build/faults/scan-shift.args 2>/dev/null`'"
says = "scan-shift FAIL"
needs = ["build/carpinus_det/6_final.v", "build/det_part/6_final.v", "build/carpinus_det/scan_chains.txt", "build/det_part/scan_chains.txt"]
release = true

[[fault]]
name = "xcheck_rtl_clamp_3_open"
build = "mkdir -p build/faults && echo BAD=2 > build/faults/xcheck-rtl.args"
command = "sh -c 'make --no-print-directory xcheck-rtl `cat build/faults/xcheck-rtl.args 2>/dev/null`'"
says = "XCHECK FAIL xcheck-rtl: scan_out[15:0]"
release = true

[[fault]]
name = "xcheck_rtl_clamps_never_close"
build = "mkdir -p build/faults && echo BAD=3 > build/faults/xcheck-rtl.args"
command = "sh -c 'make --no-print-directory xcheck-rtl `cat build/faults/xcheck-rtl.args 2>/dev/null`'"
says = "XCHECK FAIL xcheck-rtl: scan_out[15:0]"
release = true

[[fault]]
name = "xcheck_netlist_clamp_open"
build = "mkdir -p build/faults && echo BAD=1 SIM_HCLK_PHASES=0.7 > build/faults/xcheck-netlist.args"
command = "sh -c 'make --no-print-directory xcheck-netlist `cat build/faults/xcheck-netlist.args 2>/dev/null`'"
says = "XCHECK FAIL xcheck-netlist"
needs = ["build/carpinus_det/6_final.v", "build/det_part/6_final.v"]
release = true

[[fault]]
name = "flat_timing_unbounded_scan_inputs"
build = "mkdir -p build/faults && grep -v -- '-from .scan_ports' flow/constraints/carpinus_det.sdc > build/faults/carpinus_det_unbounded.sdc && echo FLAT_SDC=build/faults/carpinus_det_unbounded.sdc FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=build/faults/flat_timing > build/faults/flat-timing.args"
command = "sh -c 'make --no-print-directory flat-timing `cat build/faults/flat-timing.args 2>/dev/null`'"
says = "FAIL flat-timing"
needs = ["build/carpinus_det/6_final.v", "build/carpinus_det/6_final.spef", "build/det_part/6_final.v", "build/det_part/6_final.spef"]
release = true

[[fault]]
name = "supply_lvs_partition_short"
build = "mkdir -p build/faults && python3 -u flow/checks/supply_lvs.py --gds build/det_part/6_final.gds --domain det_part=VDD_DET --domain carpinus_det=VDD --draw-short VDD_DET,VDD --output build/faults/det_part_short.gds && echo SUPPLY_GDS=build/faults/det_part_short.gds SUPPLY_OUT=build/faults/supply_lvs > build/faults/supply-lvs.args"
command = "sh -c 'make --no-print-directory supply-lvs `cat build/faults/supply-lvs.args 2>/dev/null`'"
says = "FAIL supply-lvs"
needs = ["build/carpinus_det/6_final.gds", "build/det_part/6_final.gds"]
release = true

[[fault]]
name = "cell_report_wide_channel"
build = "mkdir -p build/faults && printf '%s\\n' 'read_db build/carpinus_det/6_final.odb' '[[ord::get_db_block] findInst u_part_7] setPlacementStatus PLACED' '[[ord::get_db_block] findInst u_part_7] setLocation [expr {[lindex [[[ord::get_db_block] findInst u_part_7] getLocation] 0] + [ord::microns_to_dbu 5]}] [lindex [[[ord::get_db_block] findInst u_part_7] getLocation] 1]' '[[ord::get_db_block] findInst u_part_7] setPlacementStatus FIRM' 'write_db build/faults/carpinus_det_wide_channel.odb' > build/faults/wide_channel.tcl && openroad -no_init -no_splash -exit -threads 1 build/faults/wide_channel.tcl && echo CELL_TOP_DB=build/faults/carpinus_det_wide_channel.odb CELL_OUT=build/faults/cell_report > build/faults/cell-report.args"
command = "sh -c 'make --no-print-directory cell-report `cat build/faults/cell-report.args 2>/dev/null`'"
says = "FAIL channels"
needs = ["build/carpinus_det/6_final.odb", "build/det_part/6_final.odb"]
release = true

[[fault]]
name = "well_taps_stripe_untapped"
build = "mkdir -p build/faults && python3 -u flow/checks/tap_fault.py build/carpinus_det/6_final.gds build/faults/tap_fault.gds && echo WELL_GDS=build/faults/tap_fault.gds WELL_OUT=build/faults/well_taps > build/faults/well-taps.args"
command = "sh -c 'make --no-print-directory well-taps `cat build/faults/well-taps.args 2>/dev/null`'"
says = "WELL TAPS FAIL"
needs = ["build/carpinus_det/6_final.gds"]
release = true

# The power intent check catches a partition isolated on another partition's clamp enable
[[fault]]
name = "upf_wrong_clamp_bit"
build = "sed -i 's/{clamp_enable\\[3\\]}/{clamp_enable[4]}/' flow/upf/carpinus_det.upf"
command = "make --no-print-directory upf-check"
says = "FAIL upf-check"
needs = ["build/carpinus_det/6_final.v", "build/carpinus_det/views/carpinus_det.lef", "build/det_part/views/det_part.lef"]
release = true

# The hand-off read-back catches a top SPEF without one loaded net, a functional SDC that names a
# missing port and a slow timing model without the arcs of one output
[[fault]]
name = "handoff_damaged_views"
build = "mkdir -p build/faults/handoff_damaged && python3 -u flow/handoff/damage.py build/handoff build/faults/handoff_damaged && cp build/faults/handoff_damaged/carpinus_det.spef build/faults/handoff_damaged/carpinus_det_func.sdc build/faults/handoff_damaged/carpinus_det_slow.lib build/handoff/"
command = "make --no-print-directory handoff-check HANDOFF_SESSIONS=4"
says = "FAIL handoff-check"
needs = ["build/handoff/carpinus_det.gds", "build/handoff/carpinus_det.lef", "build/handoff/carpinus_det.spef", "build/handoff/carpinus_det.upf", "build/handoff/carpinus_det.v", "build/handoff/carpinus_det_det_off.sdc", "build/handoff/carpinus_det_fast.lib", "build/handoff/carpinus_det_func.sdc", "build/handoff/carpinus_det_scan_shift.sdc", "build/handoff/carpinus_det_slow.lib", "build/handoff/carpinus_det_typical.lib", "build/handoff/det_part.spef", "build/handoff/det_part.v", "build/handoff/manifest.toml"]
release = true
