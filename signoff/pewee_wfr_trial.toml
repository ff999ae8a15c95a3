# The trial metal-only ECO on a copy of the final database (release 2.0's),
# judged against that database and its netlist. make trial builds it with
# make metal_eco and runs this configuration in its own output folder:
#   signoff run signoff/pewee_wfr_trial.toml --out build/signoff/trial
include = ["signoff/pewee_wfr.limits.toml", "signoff/pewee_wfr.power.toml"]
name = "pewee_wfr-trial"
design = "design.json"

[vars]
stage = "8_trial"
gds_stage = "8_trial"

[files]
synth = "build/pewee_wfr/1_synth.v"
odb = "build/pewee_wfr/$stage.odb"
gds = "build/pewee_wfr/$gds_stage.gds"

# The kit's extra rule decks take two hours on this block, one part alone
# 105 minutes. The release bar leaves them out above 10,000 cells, and every
# complete run does so here too, which sign-off prints. They run on their own
# in signoff/pewee_wfr_extra.toml.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/pewee_wfr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pewee_wfr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan ports, which the specification leaves to the test set-up, get the ring
# ports' share of the period (18 of 40 ns)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# functional ports keep their func budgets while the chains shift
[[timing.port]]
name = ["px_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["dm_*", "tt_*"]
modes = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 18.0]

[[crossing]]
scheme = "synchroniser"
from = ["*mb_req_toggle", "*mb_ack_toggle"]
reason = "mailbox request and acknowledge toggles, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["*mb_cmd", "*mb_addr", "*mb_wdata", "*mb_rdata"]
reason = "held mailbox words, read only after the synchronized toggle has moved"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is released through a two-flop reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset ports bypass the synchronizers and change only between shifts"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains during layout"

# A metal-only change keeps the cells, their places and the netlist's logic
# but for the inverter pair of the trial, and redraws no base layer.
[frozen]
start = "build/pewee_wfr/7_eco.odb"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on spare cells after the base layers are on masks"
