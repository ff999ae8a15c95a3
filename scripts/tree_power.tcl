proc fail {reason} {
  puts "tree_power: FAIL: $reason"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}

# settings
foreach name {DESIGN BUILD_DIR PDK_ROOT SRAM_MACROS FLOW_HOME} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set; run from the project's root with the Makefile's settings"
  }
}
set database [setting TREE_POWER_ODB $::env(BUILD_DIR)/6_1_cts.odb]
set activity [setting TREE_POWER_ACTIVITY $::env(BUILD_DIR)/tree_power/activity/activity.tcl]
set trial_log [setting TREE_POWER_LOG $::env(BUILD_DIR)/reports/tree_trials.csv]
set sdc [setting SDC_FILE constraints/$::env(DESIGN).func.sdc]
set label [setting TREE_POWER_LABEL ""]
if {$label eq ""} {
  fail "name the trial in TREE_POWER_LABEL"
}
if {[regexp {[,"\n]} $label]} {
  fail "the label may hold no comma, quote or line break: $label"
}

source [file dirname [info script]]/../flow/common.tcl

# typical views for power, slow views for the tree's latency
set corner_libs [dict create \
  typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach macro $sram_masters {
  dict lappend corner_libs typ $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  dict lappend corner_libs slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach file [concat [list $database $sdc $activity] {*}[dict values $corner_libs]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# activity against the database
# Sign-off's report.json lists each input of its run with a hash. The
# activity is taken only if that run read this very database, since another
# tree can give buffers of the same names other loads, which the share of
# annotated pins would not show.
if {[file tail $activity] ne "activity.tcl"} {
  fail "$activity is not the activity.tcl that sign-off's power check writes"
}
set signoff_report [file join [file dirname [file dirname $activity]] report.json]
if {![file isfile $signoff_report]} {
  fail "no report.json of sign-off's run beside [file dirname $activity], so the activity can't be matched to a database"
}
set channel [open $signoff_report]
set inputs [regexp -all -inline {"([^"]+\.odb)": "([0-9a-f]{64})"} [read $channel]]
close $channel
if {[llength $inputs] != 3} {
  fail "$signoff_report names [expr {[llength $inputs] / 3}] databases among its inputs, expected one"
}
lassign $inputs -> simulated simulated_hash
set database_hash [lindex [exec sha256sum $database] 0]
if {$simulated_hash ne $database_hash} {
  fail "the activity comes from another database: sign-off read $simulated ($simulated_hash), $database is $database_hash"
}

# design and wires
# Capacitance takes the flow's scale at the slow corner and none at the
# typical one, where sign-off reads its extraction unscaled.
if {[catch {
  read_db $database
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  set capacitance_scale [dict create typ 1.0 slow [dict get $capacitance_scale slow]]
  set_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
} error]} {
  fail "can't set up timing: [lindex [split $error \n] 0]"
}

# switching activity
# The file is a Tcl script that fills the table ::so::activity and then sets
# each pin's activity from it.
namespace eval ::so {}
if {[catch {source $activity} error]} {
  fail "can't read $activity: [lindex [split $error \n] 0]"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {input\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "the activity annotates no pin"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "tree_power: activity on %d of %d pins (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_pct]
set annotated_bar 95.0
if {$annotated_pct < $annotated_bar} {
  fail [format "the activity annotates %.2f%% of the pins, under %.0f%%" $annotated_pct $annotated_bar]
}

# power at the typical corner
report_power -corner typ -digits 4
set power [sta::design_power typ]
lassign $power total_internal total_switching total_leakage total
set groups [dict create]
foreach {group start} {sequential 4 combinational 8 clock 12 macro 16} {
  dict set groups $group [lindex $power [expr {$start + 3}]]
}

# core_clk latency at the slow corner
# A pin's max arrival is the larger of the two corners', always the slow
# one's. The SDC's late derate of 1.05 stays on, as in the tree-stage
# estimates of release 1.1, unlike the own clock skew check on the routed block.
set clock core_clk
set pins [get_pins -quiet [all_registers -clock_pins -clock $clock]]
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
}
set latencies {}
foreach pin $pins {
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || ![string is double $latency] || abs($latency) > 1e6} {
    fail "[get_full_name $pin] gets no $clock arrival"
  }
  lappend latencies [list $latency [get_full_name $pin]]
}
if {[llength $latencies] == 0} {
  fail "no register or SRAM clock pin on $clock"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] insertion latest_pin
set skew [expr {$insertion - $earliest}]
puts [format "tree_power: %s over %d clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
  $clock [llength $latencies] $earliest $earliest_pin $insertion $latest_pin]

# trial row
if {[catch {
  set commit [exec git rev-parse --short HEAD]
  if {[exec git status --porcelain] ne ""} {
    append commit -dirty
  }
} error]} {
  fail "can't name the commit of [pwd]: [lindex [split $error \n] 0]"
}
set columns {date_utc commit label database total_mw clock_mw sequential_mw combinational_mw
  macro_mw internal_mw switching_mw leakage_mw skew_ns insertion_ns annotated_pct}
set row [list [clock format [clock seconds] -format "%Y-%m-%d %H:%M:%S" -gmt 1] $commit $label $database \
  [milliwatts $total] [milliwatts [dict get $groups clock]] [milliwatts [dict get $groups sequential]] \
  [milliwatts [dict get $groups combinational]] [milliwatts [dict get $groups macro]] \
  [milliwatts $total_internal] [milliwatts $total_switching] [milliwatts $total_leakage] \
  [format %.3f $skew] [format %.3f $insertion] [format %.2f $annotated_pct]]

set heading [list "# trials of the clock tree stage, a row for each run of scripts/tree_power.tcl" [join $columns ,]]
if {[file exists $trial_log]} {
  set channel [open $trial_log]
  set lines [list [gets $channel] [gets $channel]]
  close $channel
  if {$lines ne $heading} {
    fail "$trial_log has other columns than this script writes; name another log in TREE_POWER_LOG"
  }
} else {
  file mkdir [file dirname $trial_log]
  set channel [open $trial_log w]
  puts $channel [join $heading \n]
  close $channel
}
set channel [open $trial_log a]
puts $channel [join $row ,]
close $channel

foreach column $columns value $row {
  puts [format "tree_power: %-17s %s" $column $value]
}
puts "tree_power: row added to $trial_log"
exit 0
