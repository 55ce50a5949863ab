# TXG functional mode (ps, fF)

# Speed grade
# The core period and the port budgets of the grade named by TXG_GRADE
source constraints/txg_grade.tcl

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off
# Scan shift and the reset bypass are timed in the shift mode. Holding both
# pins low here keeps the scan enables and reset muxes out of the
# functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]

# Port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {ports clock delay} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $delay $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# clk
set core_clock [at_mean_arrival clk]
set_port_budget {m_axi_*} $core_clock $axi_budget
set_port_budget {m_axis_*} $core_clock $axi_budget
set_port_budget {db_*} $core_clock $doorbell_budget
set_port_budget {iommu_*} $core_clock $iommu_budget
# Scan chains 0 to 14 hold the core flops and chain 15 the APB flops,
# so each chain's ports are timed on its own clock.
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set apb_scan_ports {scan_in[15] scan_out[15]}
set_port_budget [concat irq scan_en test_mode $core_scan_ports] $core_clock $axi_budget

# apb_clk
set apb_clock [at_mean_arrival apb_clk]
set_port_budget {apb_p*} $apb_clock 5000
# The APB chain's ports are on apb_clk, so their budget stays as in the
# 1.06 GHz grade in both grades
set_port_budget $apb_scan_ports $apb_clock 377

# jtag_tck
# TDO leaves on the falling edge and is taken on the next rising one
set tap_clock [at_mean_arrival jtag_tck]
set_port_budget {jtag_tms jtag_tdi jtag_tdo} $tap_clock 8000

# Asynchronous resets
# Each reset is taken by a two-stage synchronizer in every domain that it
# enters, and jtag_trst_n also clears the TAP directly. The bound keeps the
# wires to those stages short. An asynchronous pin has no hold to check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n jtag_trst_n}]

# Arrivals of the resets
# Each reset counts from an edge of the clock that it mostly serves, so that
# its paths are traced. The bound above still applies.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_input_delay 0 -clock jtag_tck [get_ports jtag_trst_n]

# Crossings into clk
# The request toggle and the BIST run level enter synchronizers. The bound
# keeps each source within one core cycle of its first stage, and hold
# between unrelated clocks has no meaning. Each crossing names its launching
# registers, so the exception reaches no other path.
set request_toggle [get_cells {u_register_link.request_toggle$*}]
set bist_run [get_cells {u_tap.bist_run*}]
set core_first_stages [get_pins {u_register_link.u_request_sync.first_stage*/D u_mbist.u_run_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [concat $request_toggle $bist_run] -to $core_first_stages
set_false_path -hold -from [concat $request_toggle $bist_run] -to $core_first_stages

# The held request has been still for two core cycles when it is taken
set request_held [get_cells {u_register_link.request_held*}]
set core_held [get_pins {u_register_link.target_request*/D}]
set_max_delay $core_period -ignore_clock_latency -from $request_held -to $core_held
set_false_path -hold -from $request_held -to $core_held

# Crossings into apb_clk
# The acknowledge toggle enters a synchronizer
set ack_toggle [get_cells {u_register_link.ack_toggle$*}]
set apb_first_stages [get_pins {u_register_link.u_ack_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from $ack_toggle -to $apb_first_stages
set_false_path -hold -from $ack_toggle -to $apb_first_stages

# The held response has been still for two APB cycles when it is taken
set response_held [get_cells {u_register_link.response_held*}]
set apb_held [get_pins {u_register_link.source_response*/D}]
set_max_delay $core_period -ignore_clock_latency -from $response_held -to $apb_held
set_false_path -hold -from $response_held -to $apb_held

# Crossings into jtag_tck
# BIST done enters a synchronizer
set bist_done [get_cells {u_mbist.bist_done*}]
set tap_first_stages [get_pins {u_tap.u_done_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from $bist_done -to $tap_first_stages
set_false_path -hold -from $bist_done -to $tap_first_stages

# The fail bits are captured only once done has crossed, and they hold
# until the next run
set bist_fail [get_cells {u_mbist.bist_fail*}]
set tap_held [get_pins {u_tap.data_shift*/D}]
set_max_delay $core_period -ignore_clock_latency -from $bist_fail -to $tap_held
set_false_path -hold -from $bist_fail -to $tap_held
