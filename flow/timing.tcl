# ------------------------------------------------------------------------------
# timing.tcl    Timing of the placed design at the slow corner
# ------------------------------------------------------------------------------

source flow/open.tcl

set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late
estimate_parasitics -placement

set report $::env(FLOW_OUT).rpt
report_checks -path_delay max -corner slow -format summary -group_path_count 1
report_checks -path_delay max -corner slow -format summary -group_path_count 1 > $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

puts "worst slack [format %.3f [sta::worst_slack -max]] ns"
puts "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
