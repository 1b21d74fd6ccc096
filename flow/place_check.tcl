# stop on an unconstrained endpoint
set unconstrained $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained] > 0} {
  error "unconstrained endpoints, listed in $unconstrained"
}

# placed timing, slow corner
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
