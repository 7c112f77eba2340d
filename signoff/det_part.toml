# det_part: sign-off configuration of the hardened partition

include = "signoff/det_part.limits.toml"
design = "designs/det_part.json"

[files]
synth = "build/det_part/1_synth.v"
odb = "build/det_part/6_final.odb"
gds = "build/det_part/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/det_part.sdc"]

[[mode]]
name = "det_off"
sdc = ["flow/constraints/det_part.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/det_part.sdc"]

# Port budgets, as external delays from the mean clock arrival at the registers, in every mode.
# Inputs, 550 ps of 1,111: the top drives every partition input from a register no more than
# 250 um of wire away (the fan-out's second stage, the collector's llr_ready register, and the
# weight-broadcast and reset registers), so the budget covers that register's clock-to-output
# and up to 250 um of buffered wire. The 531 ps left inside, after 30 ps of setup uncertainty,
# reach the partition's input registers.
# Outputs, 600 ps: every partition output comes from a flip-flop beside its pin, and outside
# it meets the clamp gate on VDD, the wire through the strip to the top's first register, and
# that register's setup. The 481 ps left inside are mostly margin for the skew between the
# partition's clock tree and the top's.
# Minimum 0 on every port, so hold is checked against a neighbour that changes right at the edge.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, with their enables on scan_en, and are stitched into two chains after placement"
