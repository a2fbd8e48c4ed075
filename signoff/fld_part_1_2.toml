include = "signoff/fld_part.limits.toml"
design = "designs/fld_part.json"

[files]
synth = "build/flow/fld_part/1_synth.v"
odb = "build/flow/fld_part_1_2/6_final.odb"
gds = "build/flow/fld_part_1_2/6_final.gds"

# RELEASE 1.2
# Spare groups with their tie cells, decaps in place of the filler, and the
# clock trunks rerouted with their spacing rule, on the signed-off database
# of release 1.1. No 1.1 cell moves.
[frozen]
start = "build/flow/fld_part_1_1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "the spare flops are registers added with their clock, data and scan pins tied low and their reset tied high, on no scan chain"

[[goal]]
figure = "power_mw"
max = 24.2                         # release 1.1's goal

# Worst setup and hold slack within 10 ps of release 1.1's (0.113913 and
# 0.115242 ns in its --record sign-off).
[[goal]]
figure = "setup_slack_ns"
min = 0.103913
max = 0.123913

[[goal]]
figure = "hold_slack_ns"
min = 0.105242
max = 0.125242

[[mode]]
name = "func"
sdc = ["constraints/fld_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fld_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's average memories, which the bench needs around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# The partition's port budgets in the design specification, section Budgets.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["seed_*", "cfg_*", "drn_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_in*"]       # the top holds these pins to 0.5 ns
modes = ["func"]
input_ns = [0.5, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["seed_*", "cfg_*", "drn_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.5, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"
