# Power of each instance at the typical corner, in sign-off's table format

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)

# This stands in for the virus workload until sign-off has simulated it.
# Every signal toggles on half the cycles, and the clocks reach every
# register as if every gate were open.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)

set table [open $::env(IR_POWER) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
  set total [expr {$total + [lindex $figures 3]}]
  incr count
}
close $table
puts [format "instances %d, total %.3f mW" $count [expr {$total * 1e3}]]
