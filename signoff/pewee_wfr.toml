include = ["signoff/pewee_wfr.limits.toml", "signoff/pewee_wfr.power.toml"]
design = "design.json"

# Release 2.0 is a new base, built by the whole flow from the RTL; its final
# database is the closure ECO's 7_eco. An earlier stage's database can stand
# in while the flow is still running (-D stage=... -D gds_stage=...).
[vars]
stage = "7_eco"
gds_stage = "7_eco"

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
from = ["*mb_ring_live", "*mb_req_toggle", "*mb_ret_toggle", "*mb_ack_toggle"]
reason = "mailbox toggles and the ring stage's live flag, each into a two-flop synchronizer of the other clock"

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

# Hand-off views committed in views/, each written by make views from the
# final database (flow/lef_outline.py, flow/pin_order.py, flow/spare_list.py,
# flow/view_timing.tcl, flow/view_sdc.tcl); sign-off compares them with the
# ones the run has just built.
[[rebuilt]]
committed = "views/pewee_wfr.lef"
built = "build/pewee_wfr/views/pewee_wfr.lef"

[[rebuilt]]
committed = "views/pewee_wfr_pins.txt"
built = "build/pewee_wfr/views/pewee_wfr_pins.txt"

[[rebuilt]]
committed = "views/pewee_wfr_spares.txt"
built = "build/pewee_wfr/views/pewee_wfr_spares.txt"

[[rebuilt]]
committed = "views/*.lib"
built = "build/pewee_wfr/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/pewee_wfr/views/*.sdc"
