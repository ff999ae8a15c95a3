# The kit's extra rule decks on the final database, which the main
# configuration leaves out. Run alone, with its own output folder, since the
# extra decks take hours on this die:
#   signoff run signoff/pewee_wfr_extra.toml --only drc --out build/signoff/extra
include = ["signoff/pewee_wfr.limits.toml"]
name = "pewee_wfr-extra"
design = "design.json"
patience = 20

[vars]
stage = "7_eco"
gds_stage = "7_eco"

[files]
synth = "build/pewee_wfr/1_synth.v"
odb = "build/pewee_wfr/$stage.odb"
gds = "build/pewee_wfr/$gds_stage.gds"

[decks]
extra_rules = true
density = false

[[mode]]
name = "func"
sdc = ["constraints/pewee_wfr.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
