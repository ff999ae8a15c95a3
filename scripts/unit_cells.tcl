# standard cells of each unit, from a synthesis that keeps the hierarchy
# yosys -c scripts/unit_cells.tcl, with DESIGN, LANES, RTL_FILES, SRAM_MACROS
# and BUILD_DIR as the Makefile exports them; writes reports/unit_cells.rpt
yosys -import

set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

read_liberty -lib -ignore_miss_dir -setattr blackbox $cell_lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_slang --keep-hierarchy --top $design -G LANES=$::env(LANES) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# the flow's mapping, without flattening
synth -top $design -noabc -run :fine
opt -purge
synth -top $design -noabc -run fine:check
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -D $::env(ABC_DELAY_PS) -liberty $cell_lib {*}$dont_use_args \
  -script "+strash;dch -f;map {D} -B 0.9;topo;stime -c;upsize -c;dnsize -c;stime -c"
opt_clean -purge

file mkdir $::env(BUILD_DIR)/reports
tee -q -o $::env(BUILD_DIR)/reports/unit_cells.rpt stat -liberty $cell_lib -top $design
