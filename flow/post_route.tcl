# The SRAM pins carry an antenna gate area only in the run-time LEF, and
# single diodes left some nets over the limit, so repair keeps a 30% margin.
# Two rounds cleared all but 42 of 507 nets here. A third round's reroute
# around the new diodes ran for over 25 minutes without ending, so the rest
# is left to the repair after detailed routing.
repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
