# setup and hold slack of every timing endpoint, one corner and one mode
# openroad -exit scripts/endpoint_slack.tcl, with ENDPOINT_ODB, ENDPOINT_SPEF,
# ENDPOINT_CORNER (slow or fast), ENDPOINT_MODE (func or shift) and
# ENDPOINT_OUT (a tab-separated file: endpoint, setup ns, hold ns)
proc fail {message} {
  puts "endpoint_slack: FAIL $message"
  exit 1
}

foreach name {ENDPOINT_ODB ENDPOINT_SPEF ENDPOINT_CORNER ENDPOINT_MODE ENDPOINT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(ENDPOINT_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc constraints/pewee_wfr.$::env(ENDPOINT_MODE).sdc
foreach file [list $::env(ENDPOINT_ODB) $::env(ENDPOINT_SPEF) $sdc] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# one corner loaded, clocks propagated, as the sign-off sessions do
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(ENDPOINT_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ENDPOINT_SPEF)] 1]
read_spef $::env(ENDPOINT_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Once the constraints have asked for a clock arrival, the timer keeps each
# net's reduced model, which loads set later do not reach, so the
# parasitics are read again.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ENDPOINT_SPEF)] 1]
read_spef $::env(ENDPOINT_SPEF)
sta::set_path_divider /

set count 0
set channel [open $::env(ENDPOINT_OUT) w]
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" && $hold eq "INF"} {
    continue
  }
  puts $channel "[get_full_name $pin]\t$setup\t$hold"
  incr count
}
close $channel
if {$count == 0} {
  fail "no timed endpoint"
}
puts "endpoint_slack: $count endpoints, worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
