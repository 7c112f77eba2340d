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
sources.VSS = [["M9", 22.2, 16.0], ["M9", 22.2, 22.0], ["M9", 22.2, 28.0], ["M9", 18.2, 16.0], ["M9", 18.2, 22.0], ["M9", 18.2, 28.0], ["M9", 26.2, 16.0], ["M9", 26.2, 22.0], ["M9", 26.2, 28.0], ["M9", 14.6, 16.0], ["M9", 14.6, 22.0], ["M9", 14.6, 28.0], ["M9", 29.8, 16.0], ["M9", 29.8, 22.0], ["M9", 29.8, 28.0], ["M9", 22.2, 166.0], ["M9", 22.2, 172.0], ["M9", 22.2, 178.0], ["M9", 18.2, 166.0], ["M9", 18.2, 172.0], ["M9", 18.2, 178.0], ["M9", 26.2, 166.0], ["M9", 26.2, 172.0], ["M9", 26.2, 178.0], ["M9", 14.6, 166.0], ["M9", 14.6, 172.0], ["M9", 14.6, 178.0], ["M9", 29.8, 166.0], ["M9", 29.8, 172.0], ["M9", 29.8, 178.0], ["M9", 72.2, 116.0], ["M9", 72.2, 122.0], ["M9", 72.2, 128.0], ["M9", 68.2, 116.0], ["M9", 68.2, 122.0], ["M9", 68.2, 128.0], ["M9", 76.2, 116.0], ["M9", 76.2, 122.0], ["M9", 76.2, 128.0], ["M9", 64.6, 116.0], ["M9", 64.6, 122.0], ["M9", 64.6, 128.0], ["M9", 79.8, 116.0], ["M9", 79.8, 122.0], ["M9", 79.8, 128.0], ["M9", 122.2, 66.0], ["M9", 122.2, 72.0], ["M9", 122.2, 78.0], ["M9", 118.2, 66.0], ["M9", 118.2, 72.0], ["M9", 118.2, 78.0], ["M9", 126.2, 66.0], ["M9", 126.2, 72.0], ["M9", 126.2, 78.0], ["M9", 114.6, 66.0], ["M9", 114.6, 72.0], ["M9", 114.6, 78.0], ["M9", 129.8, 66.0], ["M9", 129.8, 72.0], ["M9", 129.8, 78.0], ["M9", 172.2, 16.0], ["M9", 172.2, 22.0], ["M9", 172.2, 28.0], ["M9", 168.2, 16.0], ["M9", 168.2, 22.0], ["M9", 168.2, 28.0], ["M9", 176.2, 16.0], ["M9", 176.2, 22.0], ["M9", 176.2, 28.0], ["M9", 164.6, 16.0], ["M9", 164.6, 22.0], ["M9", 164.6, 28.0], ["M9", 179.8, 16.0], ["M9", 179.8, 22.0], ["M9", 179.8, 28.0], ["M9", 172.2, 166.0], ["M9", 172.2, 172.0], ["M9", 172.2, 178.0], ["M9", 168.2, 166.0], ["M9", 168.2, 172.0], ["M9", 168.2, 178.0], ["M9", 176.2, 166.0], ["M9", 176.2, 172.0], ["M9", 176.2, 178.0], ["M9", 164.6, 166.0], ["M9", 164.6, 172.0], ["M9", 164.6, 178.0], ["M9", 179.8, 166.0], ["M9", 179.8, 172.0], ["M9", 179.8, 178.0], ["M9", 222.2, 116.0], ["M9", 222.2, 122.0], ["M9", 222.2, 128.0], ["M9", 218.2, 116.0], ["M9", 218.2, 122.0], ["M9", 218.2, 128.0], ["M9", 226.2, 116.0], ["M9", 226.2, 122.0], ["M9", 226.2, 128.0], ["M9", 214.6, 116.0], ["M9", 214.6, 122.0], ["M9", 214.6, 128.0], ["M9", 229.8, 116.0], ["M9", 229.8, 122.0], ["M9", 229.8, 128.0], ["M9", 272.2, 66.0], ["M9", 272.2, 72.0], ["M9", 272.2, 78.0], ["M9", 268.2, 66.0], ["M9", 268.2, 72.0], ["M9", 268.2, 78.0], ["M9", 276.2, 66.0], ["M9", 276.2, 72.0], ["M9", 276.2, 78.0], ["M9", 264.6, 66.0], ["M9", 264.6, 72.0], ["M9", 264.6, 78.0], ["M9", 279.8, 66.0], ["M9", 279.8, 72.0], ["M9", 279.8, 78.0], ["M9", 322.2, 16.0], ["M9", 322.2, 22.0], ["M9", 322.2, 28.0], ["M9", 318.2, 16.0], ["M9", 318.2, 22.0], ["M9", 318.2, 28.0], ["M9", 326.2, 16.0], ["M9", 326.2, 22.0], ["M9", 326.2, 28.0], ["M9", 314.6, 16.0], ["M9", 314.6, 22.0], ["M9", 314.6, 28.0], ["M9", 329.8, 16.0], ["M9", 329.8, 22.0], ["M9", 329.8, 28.0], ["M9", 322.2, 166.0], ["M9", 322.2, 172.0], ["M9", 322.2, 178.0], ["M9", 318.2, 166.0], ["M9", 318.2, 172.0], ["M9", 318.2, 178.0], ["M9", 326.2, 166.0], ["M9", 326.2, 172.0], ["M9", 326.2, 178.0], ["M9", 314.6, 166.0], ["M9", 314.6, 172.0], ["M9", 314.6, 178.0], ["M9", 329.8, 166.0], ["M9", 329.8, 172.0], ["M9", 329.8, 178.0], ["M9", 372.2, 116.0], ["M9", 372.2, 122.0], ["M9", 372.2, 128.0], ["M9", 368.2, 116.0], ["M9", 368.2, 122.0], ["M9", 368.2, 128.0], ["M9", 376.2, 116.0], ["M9", 376.2, 122.0], ["M9", 376.2, 128.0], ["M9", 364.6, 116.0], ["M9", 364.6, 122.0], ["M9", 364.6, 128.0], ["M9", 379.8, 116.0], ["M9", 379.8, 122.0], ["M9", 379.8, 128.0], ["M9", 422.2, 66.0], ["M9", 422.2, 72.0], ["M9", 422.2, 78.0], ["M9", 418.2, 66.0], ["M9", 418.2, 72.0], ["M9", 418.2, 78.0], ["M9", 426.2, 66.0], ["M9", 426.2, 72.0], ["M9", 426.2, 78.0], ["M9", 414.6, 66.0], ["M9", 414.6, 72.0], ["M9", 414.6, 78.0], ["M9", 429.8, 66.0], ["M9", 429.8, 72.0], ["M9", 429.8, 78.0], ["M9", 472.2, 16.0], ["M9", 472.2, 22.0], ["M9", 472.2, 28.0], ["M9", 468.2, 16.0], ["M9", 468.2, 22.0], ["M9", 468.2, 28.0], ["M9", 476.2, 16.0], ["M9", 476.2, 22.0], ["M9", 476.2, 28.0], ["M9", 464.6, 16.0], ["M9", 464.6, 22.0], ["M9", 464.6, 28.0], ["M9", 479.8, 16.0], ["M9", 479.8, 22.0], ["M9", 479.8, 28.0], ["M9", 472.2, 166.0], ["M9", 472.2, 172.0], ["M9", 472.2, 178.0], ["M9", 468.2, 166.0], ["M9", 468.2, 172.0], ["M9", 468.2, 178.0], ["M9", 476.2, 166.0], ["M9", 476.2, 172.0], ["M9", 476.2, 178.0], ["M9", 464.6, 166.0], ["M9", 464.6, 172.0], ["M9", 464.6, 178.0], ["M9", 479.8, 166.0], ["M9", 479.8, 172.0], ["M9", 479.8, 178.0], ["M9", 522.2, 116.0], ["M9", 522.2, 122.0], ["M9", 522.2, 128.0], ["M9", 518.2, 116.0], ["M9", 518.2, 122.0], ["M9", 518.2, 128.0], ["M9", 526.2, 116.0], ["M9", 526.2, 122.0], ["M9", 526.2, 128.0], ["M9", 514.6, 116.0], ["M9", 514.6, 122.0], ["M9", 514.6, 128.0], ["M9", 529.8, 116.0], ["M9", 529.8, 122.0], ["M9", 529.8, 128.0], ["M9", 572.2, 66.0], ["M9", 572.2, 72.0], ["M9", 572.2, 78.0], ["M9", 568.2, 66.0], ["M9", 568.2, 72.0], ["M9", 568.2, 78.0], ["M9", 576.2, 66.0], ["M9", 576.2, 72.0], ["M9", 576.2, 78.0], ["M9", 564.6, 66.0], ["M9", 564.6, 72.0], ["M9", 564.6, 78.0], ["M9", 579.8, 66.0], ["M9", 579.8, 72.0], ["M9", 579.8, 78.0], ["M9", 622.2, 16.0], ["M9", 622.2, 22.0], ["M9", 622.2, 28.0], ["M9", 618.2, 16.0], ["M9", 618.2, 22.0], ["M9", 618.2, 28.0], ["M9", 626.2, 16.0], ["M9", 626.2, 22.0], ["M9", 626.2, 28.0], ["M9", 614.6, 16.0], ["M9", 614.6, 22.0], ["M9", 614.6, 28.0], ["M9", 629.8, 16.0], ["M9", 629.8, 22.0], ["M9", 629.8, 28.0], ["M9", 622.2, 166.0], ["M9", 622.2, 172.0], ["M9", 622.2, 178.0], ["M9", 618.2, 166.0], ["M9", 618.2, 172.0], ["M9", 618.2, 178.0], ["M9", 626.2, 166.0], ["M9", 626.2, 172.0], ["M9", 626.2, 178.0], ["M9", 614.6, 166.0], ["M9", 614.6, 172.0], ["M9", 614.6, 178.0], ["M9", 629.8, 166.0], ["M9", 629.8, 172.0], ["M9", 629.8, 178.0], ["M9", 672.2, 116.0], ["M9", 672.2, 122.0], ["M9", 672.2, 128.0], ["M9", 668.2, 116.0], ["M9", 668.2, 122.0], ["M9", 668.2, 128.0], ["M9", 676.2, 116.0], ["M9", 676.2, 122.0], ["M9", 676.2, 128.0], ["M9", 664.6, 116.0], ["M9", 664.6, 122.0], ["M9", 664.6, 128.0], ["M9", 679.8, 116.0], ["M9", 679.8, 122.0], ["M9", 679.8, 128.0], ["M9", 722.2, 66.0], ["M9", 722.2, 72.0], ["M9", 722.2, 78.0], ["M9", 718.2, 66.0], ["M9", 718.2, 72.0], ["M9", 718.2, 78.0], ["M9", 726.2, 66.0], ["M9", 726.2, 72.0], ["M9", 726.2, 78.0], ["M9", 714.6, 66.0], ["M9", 714.6, 72.0], ["M9", 714.6, 78.0], ["M9", 729.8, 66.0], ["M9", 729.8, 72.0], ["M9", 729.8, 78.0], ["M9", 772.2, 16.0], ["M9", 772.2, 22.0], ["M9", 772.2, 28.0], ["M9", 768.2, 16.0], ["M9", 768.2, 22.0], ["M9", 768.2, 28.0], ["M9", 776.2, 16.0], ["M9", 776.2, 22.0], ["M9", 776.2, 28.0], ["M9", 764.6, 16.0], ["M9", 764.6, 22.0], ["M9", 764.6, 28.0], ["M9", 779.8, 16.0], ["M9", 779.8, 22.0], ["M9", 779.8, 28.0], ["M9", 772.2, 166.0], ["M9", 772.2, 172.0], ["M9", 772.2, 178.0], ["M9", 768.2, 166.0], ["M9", 768.2, 172.0], ["M9", 768.2, 178.0], ["M9", 776.2, 166.0], ["M9", 776.2, 172.0], ["M9", 776.2, 178.0], ["M9", 764.6, 166.0], ["M9", 764.6, 172.0], ["M9", 764.6, 178.0], ["M9", 779.8, 166.0], ["M9", 779.8, 172.0], ["M9", 779.8, 178.0], ["M9", 822.2, 116.0], ["M9", 822.2, 122.0], ["M9", 822.2, 128.0], ["M9", 818.2, 116.0], ["M9", 818.2, 122.0], ["M9", 818.2, 128.0], ["M9", 826.2, 116.0], ["M9", 826.2, 122.0], ["M9", 826.2, 128.0], ["M9", 814.6, 116.0], ["M9", 814.6, 122.0], ["M9", 814.6, 128.0], ["M9", 829.8, 116.0], ["M9", 829.8, 122.0], ["M9", 829.8, 128.0], ["M9", 872.2, 66.0], ["M9", 872.2, 72.0], ["M9", 872.2, 78.0], ["M9", 868.2, 66.0], ["M9", 868.2, 72.0], ["M9", 868.2, 78.0], ["M9", 876.2, 66.0], ["M9", 876.2, 72.0], ["M9", 876.2, 78.0], ["M9", 864.6, 66.0], ["M9", 864.6, 72.0], ["M9", 864.6, 78.0], ["M9", 879.8, 66.0], ["M9", 879.8, 72.0], ["M9", 879.8, 78.0]]
sources.VDD = [["M9", 22.2, 66.0], ["M9", 22.2, 72.0], ["M9", 22.2, 78.0], ["M9", 18.2, 66.0], ["M9", 18.2, 72.0], ["M9", 18.2, 78.0], ["M9", 26.2, 66.0], ["M9", 26.2, 72.0], ["M9", 26.2, 78.0], ["M9", 14.6, 66.0], ["M9", 14.6, 72.0], ["M9", 14.6, 78.0], ["M9", 29.8, 66.0], ["M9", 29.8, 72.0], ["M9", 29.8, 78.0], ["M9", 72.2, 16.0], ["M9", 72.2, 22.0], ["M9", 72.2, 28.0], ["M9", 68.2, 16.0], ["M9", 68.2, 22.0], ["M9", 68.2, 28.0], ["M9", 76.2, 16.0], ["M9", 76.2, 22.0], ["M9", 76.2, 28.0], ["M9", 64.6, 16.0], ["M9", 64.6, 22.0], ["M9", 64.6, 28.0], ["M9", 79.8, 16.0], ["M9", 79.8, 22.0], ["M9", 79.8, 28.0], ["M9", 72.2, 166.0], ["M9", 72.2, 172.0], ["M9", 72.2, 178.0], ["M9", 68.2, 166.0], ["M9", 68.2, 172.0], ["M9", 68.2, 178.0], ["M9", 76.2, 166.0], ["M9", 76.2, 172.0], ["M9", 76.2, 178.0], ["M9", 64.6, 166.0], ["M9", 64.6, 172.0], ["M9", 64.6, 178.0], ["M9", 79.8, 166.0], ["M9", 79.8, 172.0], ["M9", 79.8, 178.0], ["M9", 122.2, 116.0], ["M9", 122.2, 122.0], ["M9", 122.2, 128.0], ["M9", 118.2, 116.0], ["M9", 118.2, 122.0], ["M9", 118.2, 128.0], ["M9", 126.2, 116.0], ["M9", 126.2, 122.0], ["M9", 126.2, 128.0], ["M9", 114.6, 116.0], ["M9", 114.6, 122.0], ["M9", 114.6, 128.0], ["M9", 129.8, 116.0], ["M9", 129.8, 122.0], ["M9", 129.8, 128.0], ["M9", 172.2, 66.0], ["M9", 172.2, 72.0], ["M9", 172.2, 78.0], ["M9", 168.2, 66.0], ["M9", 168.2, 72.0], ["M9", 168.2, 78.0], ["M9", 176.2, 66.0], ["M9", 176.2, 72.0], ["M9", 176.2, 78.0], ["M9", 164.6, 66.0], ["M9", 164.6, 72.0], ["M9", 164.6, 78.0], ["M9", 179.8, 66.0], ["M9", 179.8, 72.0], ["M9", 179.8, 78.0], ["M9", 222.2, 16.0], ["M9", 222.2, 22.0], ["M9", 222.2, 28.0], ["M9", 218.2, 16.0], ["M9", 218.2, 22.0], ["M9", 218.2, 28.0], ["M9", 226.2, 16.0], ["M9", 226.2, 22.0], ["M9", 226.2, 28.0], ["M9", 214.6, 16.0], ["M9", 214.6, 22.0], ["M9", 214.6, 28.0], ["M9", 229.8, 16.0], ["M9", 229.8, 22.0], ["M9", 229.8, 28.0], ["M9", 222.2, 166.0], ["M9", 222.2, 172.0], ["M9", 222.2, 178.0], ["M9", 218.2, 166.0], ["M9", 218.2, 172.0], ["M9", 218.2, 178.0], ["M9", 226.2, 166.0], ["M9", 226.2, 172.0], ["M9", 226.2, 178.0], ["M9", 214.6, 166.0], ["M9", 214.6, 172.0], ["M9", 214.6, 178.0], ["M9", 229.8, 166.0], ["M9", 229.8, 172.0], ["M9", 229.8, 178.0], ["M9", 272.2, 116.0], ["M9", 272.2, 122.0], ["M9", 272.2, 128.0], ["M9", 268.2, 116.0], ["M9", 268.2, 122.0], ["M9", 268.2, 128.0], ["M9", 276.2, 116.0], ["M9", 276.2, 122.0], ["M9", 276.2, 128.0], ["M9", 264.6, 116.0], ["M9", 264.6, 122.0], ["M9", 264.6, 128.0], ["M9", 279.8, 116.0], ["M9", 279.8, 122.0], ["M9", 279.8, 128.0], ["M9", 322.2, 66.0], ["M9", 322.2, 72.0], ["M9", 322.2, 78.0], ["M9", 318.2, 66.0], ["M9", 318.2, 72.0], ["M9", 318.2, 78.0], ["M9", 326.2, 66.0], ["M9", 326.2, 72.0], ["M9", 326.2, 78.0], ["M9", 314.6, 66.0], ["M9", 314.6, 72.0], ["M9", 314.6, 78.0], ["M9", 329.8, 66.0], ["M9", 329.8, 72.0], ["M9", 329.8, 78.0], ["M9", 372.2, 16.0], ["M9", 372.2, 22.0], ["M9", 372.2, 28.0], ["M9", 368.2, 16.0], ["M9", 368.2, 22.0], ["M9", 368.2, 28.0], ["M9", 376.2, 16.0], ["M9", 376.2, 22.0], ["M9", 376.2, 28.0], ["M9", 364.6, 16.0], ["M9", 364.6, 22.0], ["M9", 364.6, 28.0], ["M9", 379.8, 16.0], ["M9", 379.8, 22.0], ["M9", 379.8, 28.0], ["M9", 372.2, 166.0], ["M9", 372.2, 172.0], ["M9", 372.2, 178.0], ["M9", 368.2, 166.0], ["M9", 368.2, 172.0], ["M9", 368.2, 178.0], ["M9", 376.2, 166.0], ["M9", 376.2, 172.0], ["M9", 376.2, 178.0], ["M9", 364.6, 166.0], ["M9", 364.6, 172.0], ["M9", 364.6, 178.0], ["M9", 379.8, 166.0], ["M9", 379.8, 172.0], ["M9", 379.8, 178.0], ["M9", 422.2, 116.0], ["M9", 422.2, 122.0], ["M9", 422.2, 128.0], ["M9", 418.2, 116.0], ["M9", 418.2, 122.0], ["M9", 418.2, 128.0], ["M9", 426.2, 116.0], ["M9", 426.2, 122.0], ["M9", 426.2, 128.0], ["M9", 414.6, 116.0], ["M9", 414.6, 122.0], ["M9", 414.6, 128.0], ["M9", 429.8, 116.0], ["M9", 429.8, 122.0], ["M9", 429.8, 128.0], ["M9", 472.2, 66.0], ["M9", 472.2, 72.0], ["M9", 472.2, 78.0], ["M9", 468.2, 66.0], ["M9", 468.2, 72.0], ["M9", 468.2, 78.0], ["M9", 476.2, 66.0], ["M9", 476.2, 72.0], ["M9", 476.2, 78.0], ["M9", 464.6, 66.0], ["M9", 464.6, 72.0], ["M9", 464.6, 78.0], ["M9", 479.8, 66.0], ["M9", 479.8, 72.0], ["M9", 479.8, 78.0], ["M9", 522.2, 16.0], ["M9", 522.2, 22.0], ["M9", 522.2, 28.0], ["M9", 518.2, 16.0], ["M9", 518.2, 22.0], ["M9", 518.2, 28.0], ["M9", 526.2, 16.0], ["M9", 526.2, 22.0], ["M9", 526.2, 28.0], ["M9", 514.6, 16.0], ["M9", 514.6, 22.0], ["M9", 514.6, 28.0], ["M9", 529.8, 16.0], ["M9", 529.8, 22.0], ["M9", 529.8, 28.0], ["M9", 522.2, 166.0], ["M9", 522.2, 172.0], ["M9", 522.2, 178.0], ["M9", 518.2, 166.0], ["M9", 518.2, 172.0], ["M9", 518.2, 178.0], ["M9", 526.2, 166.0], ["M9", 526.2, 172.0], ["M9", 526.2, 178.0], ["M9", 514.6, 166.0], ["M9", 514.6, 172.0], ["M9", 514.6, 178.0], ["M9", 529.8, 166.0], ["M9", 529.8, 172.0], ["M9", 529.8, 178.0], ["M9", 572.2, 116.0], ["M9", 572.2, 122.0], ["M9", 572.2, 128.0], ["M9", 568.2, 116.0], ["M9", 568.2, 122.0], ["M9", 568.2, 128.0], ["M9", 576.2, 116.0], ["M9", 576.2, 122.0], ["M9", 576.2, 128.0], ["M9", 564.6, 116.0], ["M9", 564.6, 122.0], ["M9", 564.6, 128.0], ["M9", 579.8, 116.0], ["M9", 579.8, 122.0], ["M9", 579.8, 128.0], ["M9", 622.2, 66.0], ["M9", 622.2, 72.0], ["M9", 622.2, 78.0], ["M9", 618.2, 66.0], ["M9", 618.2, 72.0], ["M9", 618.2, 78.0], ["M9", 626.2, 66.0], ["M9", 626.2, 72.0], ["M9", 626.2, 78.0], ["M9", 614.6, 66.0], ["M9", 614.6, 72.0], ["M9", 614.6, 78.0], ["M9", 629.8, 66.0], ["M9", 629.8, 72.0], ["M9", 629.8, 78.0], ["M9", 672.2, 16.0], ["M9", 672.2, 22.0], ["M9", 672.2, 28.0], ["M9", 668.2, 16.0], ["M9", 668.2, 22.0], ["M9", 668.2, 28.0], ["M9", 676.2, 16.0], ["M9", 676.2, 22.0], ["M9", 676.2, 28.0], ["M9", 664.6, 16.0], ["M9", 664.6, 22.0], ["M9", 664.6, 28.0], ["M9", 679.8, 16.0], ["M9", 679.8, 22.0], ["M9", 679.8, 28.0], ["M9", 672.2, 166.0], ["M9", 672.2, 172.0], ["M9", 672.2, 178.0], ["M9", 668.2, 166.0], ["M9", 668.2, 172.0], ["M9", 668.2, 178.0], ["M9", 676.2, 166.0], ["M9", 676.2, 172.0], ["M9", 676.2, 178.0], ["M9", 664.6, 166.0], ["M9", 664.6, 172.0], ["M9", 664.6, 178.0], ["M9", 679.8, 166.0], ["M9", 679.8, 172.0], ["M9", 679.8, 178.0], ["M9", 722.2, 116.0], ["M9", 722.2, 122.0], ["M9", 722.2, 128.0], ["M9", 718.2, 116.0], ["M9", 718.2, 122.0], ["M9", 718.2, 128.0], ["M9", 726.2, 116.0], ["M9", 726.2, 122.0], ["M9", 726.2, 128.0], ["M9", 714.6, 116.0], ["M9", 714.6, 122.0], ["M9", 714.6, 128.0], ["M9", 729.8, 116.0], ["M9", 729.8, 122.0], ["M9", 729.8, 128.0], ["M9", 772.2, 66.0], ["M9", 772.2, 72.0], ["M9", 772.2, 78.0], ["M9", 768.2, 66.0], ["M9", 768.2, 72.0], ["M9", 768.2, 78.0], ["M9", 776.2, 66.0], ["M9", 776.2, 72.0], ["M9", 776.2, 78.0], ["M9", 764.6, 66.0], ["M9", 764.6, 72.0], ["M9", 764.6, 78.0], ["M9", 779.8, 66.0], ["M9", 779.8, 72.0], ["M9", 779.8, 78.0], ["M9", 822.2, 16.0], ["M9", 822.2, 22.0], ["M9", 822.2, 28.0], ["M9", 818.2, 16.0], ["M9", 818.2, 22.0], ["M9", 818.2, 28.0], ["M9", 826.2, 16.0], ["M9", 826.2, 22.0], ["M9", 826.2, 28.0], ["M9", 814.6, 16.0], ["M9", 814.6, 22.0], ["M9", 814.6, 28.0], ["M9", 829.8, 16.0], ["M9", 829.8, 22.0], ["M9", 829.8, 28.0], ["M9", 822.2, 166.0], ["M9", 822.2, 172.0], ["M9", 822.2, 178.0], ["M9", 818.2, 166.0], ["M9", 818.2, 172.0], ["M9", 818.2, 178.0], ["M9", 826.2, 166.0], ["M9", 826.2, 172.0], ["M9", 826.2, 178.0], ["M9", 814.6, 166.0], ["M9", 814.6, 172.0], ["M9", 814.6, 178.0], ["M9", 829.8, 166.0], ["M9", 829.8, 172.0], ["M9", 829.8, 178.0], ["M9", 872.2, 116.0], ["M9", 872.2, 122.0], ["M9", 872.2, 128.0], ["M9", 868.2, 116.0], ["M9", 868.2, 122.0], ["M9", 868.2, 128.0], ["M9", 876.2, 116.0], ["M9", 876.2, 122.0], ["M9", 876.2, 128.0], ["M9", 864.6, 116.0], ["M9", 864.6, 122.0], ["M9", 864.6, 128.0], ["M9", 879.8, 116.0], ["M9", 879.8, 122.0], ["M9", 879.8, 128.0]]
sources.VDD_DET = [["M9", 22.2, 116.0], ["M9", 22.2, 122.0], ["M9", 22.2, 128.0], ["M9", 18.2, 116.0], ["M9", 18.2, 122.0], ["M9", 18.2, 128.0], ["M9", 26.2, 116.0], ["M9", 26.2, 122.0], ["M9", 26.2, 128.0], ["M9", 14.6, 116.0], ["M9", 14.6, 122.0], ["M9", 14.6, 128.0], ["M9", 29.8, 116.0], ["M9", 29.8, 122.0], ["M9", 29.8, 128.0], ["M9", 72.2, 66.0], ["M9", 72.2, 72.0], ["M9", 72.2, 78.0], ["M9", 68.2, 66.0], ["M9", 68.2, 72.0], ["M9", 68.2, 78.0], ["M9", 76.2, 66.0], ["M9", 76.2, 72.0], ["M9", 76.2, 78.0], ["M9", 64.6, 66.0], ["M9", 64.6, 72.0], ["M9", 64.6, 78.0], ["M9", 79.8, 66.0], ["M9", 79.8, 72.0], ["M9", 79.8, 78.0], ["M9", 122.2, 16.0], ["M9", 122.2, 22.0], ["M9", 122.2, 28.0], ["M9", 118.2, 16.0], ["M9", 118.2, 22.0], ["M9", 118.2, 28.0], ["M9", 126.2, 16.0], ["M9", 126.2, 22.0], ["M9", 126.2, 28.0], ["M9", 114.6, 16.0], ["M9", 114.6, 22.0], ["M9", 114.6, 28.0], ["M9", 129.8, 16.0], ["M9", 129.8, 22.0], ["M9", 129.8, 28.0], ["M9", 122.2, 166.0], ["M9", 122.2, 172.0], ["M9", 122.2, 178.0], ["M9", 118.2, 166.0], ["M9", 118.2, 172.0], ["M9", 118.2, 178.0], ["M9", 126.2, 166.0], ["M9", 126.2, 172.0], ["M9", 126.2, 178.0], ["M9", 114.6, 166.0], ["M9", 114.6, 172.0], ["M9", 114.6, 178.0], ["M9", 129.8, 166.0], ["M9", 129.8, 172.0], ["M9", 129.8, 178.0], ["M9", 172.2, 116.0], ["M9", 172.2, 122.0], ["M9", 172.2, 128.0], ["M9", 168.2, 116.0], ["M9", 168.2, 122.0], ["M9", 168.2, 128.0], ["M9", 176.2, 116.0], ["M9", 176.2, 122.0], ["M9", 176.2, 128.0], ["M9", 164.6, 116.0], ["M9", 164.6, 122.0], ["M9", 164.6, 128.0], ["M9", 179.8, 116.0], ["M9", 179.8, 122.0], ["M9", 179.8, 128.0], ["M9", 222.2, 66.0], ["M9", 222.2, 72.0], ["M9", 222.2, 78.0], ["M9", 218.2, 66.0], ["M9", 218.2, 72.0], ["M9", 218.2, 78.0], ["M9", 226.2, 66.0], ["M9", 226.2, 72.0], ["M9", 226.2, 78.0], ["M9", 214.6, 66.0], ["M9", 214.6, 72.0], ["M9", 214.6, 78.0], ["M9", 229.8, 66.0], ["M9", 229.8, 72.0], ["M9", 229.8, 78.0], ["M9", 272.2, 16.0], ["M9", 272.2, 22.0], ["M9", 272.2, 28.0], ["M9", 268.2, 16.0], ["M9", 268.2, 22.0], ["M9", 268.2, 28.0], ["M9", 276.2, 16.0], ["M9", 276.2, 22.0], ["M9", 276.2, 28.0], ["M9", 264.6, 16.0], ["M9", 264.6, 22.0], ["M9", 264.6, 28.0], ["M9", 279.8, 16.0], ["M9", 279.8, 22.0], ["M9", 279.8, 28.0], ["M9", 272.2, 166.0], ["M9", 272.2, 172.0], ["M9", 272.2, 178.0], ["M9", 268.2, 166.0], ["M9", 268.2, 172.0], ["M9", 268.2, 178.0], ["M9", 276.2, 166.0], ["M9", 276.2, 172.0], ["M9", 276.2, 178.0], ["M9", 264.6, 166.0], ["M9", 264.6, 172.0], ["M9", 264.6, 178.0], ["M9", 279.8, 166.0], ["M9", 279.8, 172.0], ["M9", 279.8, 178.0], ["M9", 322.2, 116.0], ["M9", 322.2, 122.0], ["M9", 322.2, 128.0], ["M9", 318.2, 116.0], ["M9", 318.2, 122.0], ["M9", 318.2, 128.0], ["M9", 326.2, 116.0], ["M9", 326.2, 122.0], ["M9", 326.2, 128.0], ["M9", 314.6, 116.0], ["M9", 314.6, 122.0], ["M9", 314.6, 128.0], ["M9", 329.8, 116.0], ["M9", 329.8, 122.0], ["M9", 329.8, 128.0], ["M9", 372.2, 66.0], ["M9", 372.2, 72.0], ["M9", 372.2, 78.0], ["M9", 368.2, 66.0], ["M9", 368.2, 72.0], ["M9", 368.2, 78.0], ["M9", 376.2, 66.0], ["M9", 376.2, 72.0], ["M9", 376.2, 78.0], ["M9", 364.6, 66.0], ["M9", 364.6, 72.0], ["M9", 364.6, 78.0], ["M9", 379.8, 66.0], ["M9", 379.8, 72.0], ["M9", 379.8, 78.0], ["M9", 422.2, 16.0], ["M9", 422.2, 22.0], ["M9", 422.2, 28.0], ["M9", 418.2, 16.0], ["M9", 418.2, 22.0], ["M9", 418.2, 28.0], ["M9", 426.2, 16.0], ["M9", 426.2, 22.0], ["M9", 426.2, 28.0], ["M9", 414.6, 16.0], ["M9", 414.6, 22.0], ["M9", 414.6, 28.0], ["M9", 429.8, 16.0], ["M9", 429.8, 22.0], ["M9", 429.8, 28.0], ["M9", 422.2, 166.0], ["M9", 422.2, 172.0], ["M9", 422.2, 178.0], ["M9", 418.2, 166.0], ["M9", 418.2, 172.0], ["M9", 418.2, 178.0], ["M9", 426.2, 166.0], ["M9", 426.2, 172.0], ["M9", 426.2, 178.0], ["M9", 414.6, 166.0], ["M9", 414.6, 172.0], ["M9", 414.6, 178.0], ["M9", 429.8, 166.0], ["M9", 429.8, 172.0], ["M9", 429.8, 178.0], ["M9", 472.2, 116.0], ["M9", 472.2, 122.0], ["M9", 472.2, 128.0], ["M9", 468.2, 116.0], ["M9", 468.2, 122.0], ["M9", 468.2, 128.0], ["M9", 476.2, 116.0], ["M9", 476.2, 122.0], ["M9", 476.2, 128.0], ["M9", 464.6, 116.0], ["M9", 464.6, 122.0], ["M9", 464.6, 128.0], ["M9", 479.8, 116.0], ["M9", 479.8, 122.0], ["M9", 479.8, 128.0], ["M9", 522.2, 66.0], ["M9", 522.2, 72.0], ["M9", 522.2, 78.0], ["M9", 518.2, 66.0], ["M9", 518.2, 72.0], ["M9", 518.2, 78.0], ["M9", 526.2, 66.0], ["M9", 526.2, 72.0], ["M9", 526.2, 78.0], ["M9", 514.6, 66.0], ["M9", 514.6, 72.0], ["M9", 514.6, 78.0], ["M9", 529.8, 66.0], ["M9", 529.8, 72.0], ["M9", 529.8, 78.0], ["M9", 572.2, 16.0], ["M9", 572.2, 22.0], ["M9", 572.2, 28.0], ["M9", 568.2, 16.0], ["M9", 568.2, 22.0], ["M9", 568.2, 28.0], ["M9", 576.2, 16.0], ["M9", 576.2, 22.0], ["M9", 576.2, 28.0], ["M9", 564.6, 16.0], ["M9", 564.6, 22.0], ["M9", 564.6, 28.0], ["M9", 579.8, 16.0], ["M9", 579.8, 22.0], ["M9", 579.8, 28.0], ["M9", 572.2, 166.0], ["M9", 572.2, 172.0], ["M9", 572.2, 178.0], ["M9", 568.2, 166.0], ["M9", 568.2, 172.0], ["M9", 568.2, 178.0], ["M9", 576.2, 166.0], ["M9", 576.2, 172.0], ["M9", 576.2, 178.0], ["M9", 564.6, 166.0], ["M9", 564.6, 172.0], ["M9", 564.6, 178.0], ["M9", 579.8, 166.0], ["M9", 579.8, 172.0], ["M9", 579.8, 178.0], ["M9", 622.2, 116.0], ["M9", 622.2, 122.0], ["M9", 622.2, 128.0], ["M9", 618.2, 116.0], ["M9", 618.2, 122.0], ["M9", 618.2, 128.0], ["M9", 626.2, 116.0], ["M9", 626.2, 122.0], ["M9", 626.2, 128.0], ["M9", 614.6, 116.0], ["M9", 614.6, 122.0], ["M9", 614.6, 128.0], ["M9", 629.8, 116.0], ["M9", 629.8, 122.0], ["M9", 629.8, 128.0], ["M9", 672.2, 66.0], ["M9", 672.2, 72.0], ["M9", 672.2, 78.0], ["M9", 668.2, 66.0], ["M9", 668.2, 72.0], ["M9", 668.2, 78.0], ["M9", 676.2, 66.0], ["M9", 676.2, 72.0], ["M9", 676.2, 78.0], ["M9", 664.6, 66.0], ["M9", 664.6, 72.0], ["M9", 664.6, 78.0], ["M9", 679.8, 66.0], ["M9", 679.8, 72.0], ["M9", 679.8, 78.0], ["M9", 722.2, 16.0], ["M9", 722.2, 22.0], ["M9", 722.2, 28.0], ["M9", 718.2, 16.0], ["M9", 718.2, 22.0], ["M9", 718.2, 28.0], ["M9", 726.2, 16.0], ["M9", 726.2, 22.0], ["M9", 726.2, 28.0], ["M9", 714.6, 16.0], ["M9", 714.6, 22.0], ["M9", 714.6, 28.0], ["M9", 729.8, 16.0], ["M9", 729.8, 22.0], ["M9", 729.8, 28.0], ["M9", 722.2, 166.0], ["M9", 722.2, 172.0], ["M9", 722.2, 178.0], ["M9", 718.2, 166.0], ["M9", 718.2, 172.0], ["M9", 718.2, 178.0], ["M9", 726.2, 166.0], ["M9", 726.2, 172.0], ["M9", 726.2, 178.0], ["M9", 714.6, 166.0], ["M9", 714.6, 172.0], ["M9", 714.6, 178.0], ["M9", 729.8, 166.0], ["M9", 729.8, 172.0], ["M9", 729.8, 178.0], ["M9", 772.2, 116.0], ["M9", 772.2, 122.0], ["M9", 772.2, 128.0], ["M9", 768.2, 116.0], ["M9", 768.2, 122.0], ["M9", 768.2, 128.0], ["M9", 776.2, 116.0], ["M9", 776.2, 122.0], ["M9", 776.2, 128.0], ["M9", 764.6, 116.0], ["M9", 764.6, 122.0], ["M9", 764.6, 128.0], ["M9", 779.8, 116.0], ["M9", 779.8, 122.0], ["M9", 779.8, 128.0], ["M9", 822.2, 66.0], ["M9", 822.2, 72.0], ["M9", 822.2, 78.0], ["M9", 818.2, 66.0], ["M9", 818.2, 72.0], ["M9", 818.2, 78.0], ["M9", 826.2, 66.0], ["M9", 826.2, 72.0], ["M9", 826.2, 78.0], ["M9", 814.6, 66.0], ["M9", 814.6, 72.0], ["M9", 814.6, 78.0], ["M9", 829.8, 66.0], ["M9", 829.8, 72.0], ["M9", 829.8, 78.0], ["M9", 872.2, 16.0], ["M9", 872.2, 22.0], ["M9", 872.2, 28.0], ["M9", 868.2, 16.0], ["M9", 868.2, 22.0], ["M9", 868.2, 28.0], ["M9", 876.2, 16.0], ["M9", 876.2, 22.0], ["M9", 876.2, 28.0], ["M9", 864.6, 16.0], ["M9", 864.6, 22.0], ["M9", 864.6, 28.0], ["M9", 879.8, 16.0], ["M9", 879.8, 22.0], ["M9", 879.8, 28.0], ["M9", 872.2, 166.0], ["M9", 872.2, 172.0], ["M9", 872.2, 178.0], ["M9", 868.2, 166.0], ["M9", 868.2, 172.0], ["M9", 868.2, 178.0], ["M9", 876.2, 166.0], ["M9", 876.2, 172.0], ["M9", 876.2, 178.0], ["M9", 864.6, 166.0], ["M9", 864.6, 172.0], ["M9", 864.6, 178.0], ["M9", 879.8, 166.0], ["M9", 879.8, 172.0], ["M9", 879.8, 178.0]]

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
