# Run signoff-9, ECO antenna trial: appended to flow/eco.tcl cut before its "# ANTENNAS" section (eco_route.tcl)
# TRIAL: the database after the ECO's route, and its antenna report
write_db /var/cache/t19/post_route.odb
puts "trial: [check_antennas -report_file /var/cache/t19/post_route_antennas.rpt] nets over the antenna ratio"
