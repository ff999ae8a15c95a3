include = ["signoff/pewee_wfr.limits.toml", "signoff/pewee_wfr.power.toml"]
design = "design.json"

# Release 1.3 is a metal-only revision of release 1.2: release 1.2's final
# database, built again from that release's files under build/release_1.2,
# with the change file eco/clamped.eco applied by the metal ECO stage. An
# earlier stage's database can stand in while the flow is still running
# (-D stage=... -D gds_stage=...).
[vars]
stage = "8_clamped"
gds_stage = "8_clamped"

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

# Hand-off views committed in views/, each written by make views from the
# revised database (flow/lef_outline.py, flow/pin_order.py, flow/spare_list.py,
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

# The base layers, the cells and their places are release 1.2's. Left out:
# netlist and logic, which the change alters by design (STATUS bit 3); the
# two spare scan flip-flops taken join the core_clk tree as new sinks, which
# the clock-tree item would count.
[frozen]
start = "build/release_1.2/build/pewee_wfr/7_eco.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_c091_sdff_0", "spare_c103_sdff_0"]
reason = "metal-only revision of release 1.2 on its spare cells; the two spare flip-flops taken are clocked from core_clk leaf nets"
