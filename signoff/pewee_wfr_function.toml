# Coverage and mutants over the bench runs that pass, while a locked run
# fails and stands in tb/pending: the design is design.json without the runs
# that the pending list names, written by scripts/function_probe.py. This
# stands in for sign-off's coverage and mutants checks, which need every run
# to pass, and signs nothing off. make function_probe runs it:
#   signoff run signoff/pewee_wfr_function.toml --only coverage,mutants --out build/function/signoff
include = ["signoff/pewee_wfr.limits.toml"]
name = "pewee_wfr-function"
design = "build/function/design.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains during layout"
