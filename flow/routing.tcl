# DETAILED ROUTE AND ANTENNAS
# The router, then up to three rounds of antenna repair, each rerouting only
# the nets that got a diode. Returns the router's and the antenna check's
# violation counts and the number of rounds.
proc route_with_antennas {drc_report antenna_report} {
  set route_args [list -droute_end_iter 64 -verbose 1]
  detailed_route -output_drc $drc_report {*}$route_args
  set rounds 0
  while {[check_antennas -report_file $antenna_report] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $drc_report {*}$route_args
    incr rounds
  }
  return [list [drt::detailed_route_num_drvs] [ant::antenna_violation_count] $rounds]
}
