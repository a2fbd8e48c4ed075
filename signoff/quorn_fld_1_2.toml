include = "signoff/quorn_fld.limits.toml"
design = "designs/quorn_fld.json"
patience = 4

[files]
synth = "build/flow/quorn_fld/1_synth.v"
odb = "build/flow/quorn_fld_1_2/6_final.odb"
gds = "build/flow/quorn_fld_1_2/6_final.gds"

# RELEASE 1.2
# Spare groups with their tie cells, decaps in place of the filler, and the
# clock trunks rerouted with their spacing rule, on the signed-off database
# of release 1.1, timed with the 1.2 partition. No 1.1 cell moves.
[frozen]
start = "build/flow/quorn_fld_1_1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "the spare flops are registers added with their clock, data and scan pins tied low and their reset tied high, on no scan chain"

[[goal]]
figure = "power_mw"
max = 137.8                        # release 1.1's goal, partitions included

# Worst setup and hold slack within 10 ps of release 1.1's (0.112166 and
# 0.082974 ns in its --record sign-off).
[[goal]]
figure = "setup_slack_ns"
min = 0.102166
max = 0.122166

[[goal]]
figure = "hold_slack_ns"
min = 0.072974
max = 0.092974

[[mode]]
name = "func"
sdc = ["constraints/quorn_fld.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quorn_fld.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "fld_part"
lef = "build/flow/fld_part_1_2/fld_part.lef"
gds = "build/flow/fld_part_1_2/6_final.gds"
lib = { slow = "build/flow/fld_part_1_2/fld_part_slow.lib", typical = "build/flow/fld_part_1_2/fld_part_typ.lib", fast = "build/flow/fld_part_1_2/fld_part_fast.lib" }
report = "build/signoff/fld_part_1_2/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers, whose bits 1 and 0 are ignored (interface specification, Top-level ports)"

# CROSSINGS
# Each partition takes the raw core reset into its own two-stage reset
# synchronizer, which the partition's sign-off run judges; at the top the
# partition is a macro whose inside is not searched.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "the raw core reset enters each partition at its rst_n pin and reaches only the partition's own reset synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_front.req_toggle"]
reason = "request toggle from the APB half to the core half"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_back.ack_toggle"]
reason = "acknowledge toggle from the core half to the APB half"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_rst_n"]
to = ["u_apb_front.u_sync_core.stage1", "u_apb_back.u_sync_apb.stage1"]
modes = ["func"]
reason = "each bridge half sees the other domain's reset through a two-stage synchronizer on both edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_front.hold_addr*", "u_apb_front.hold_wdata*", "u_apb_front.hold_write"]
reason = "address and data held from the request until the acknowledge, taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_back.core_rdata*"]
reason = "read data held until the acknowledge, taken on the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "raw resets reach only reset synchronizers, in the top and in every partition"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and shift holds both resets high"
