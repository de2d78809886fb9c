# Antenna diodes with a margin, before detailed routing
# The global route's own antenna repair judges the guides at the rule's ratio. The detailed router's wires
# then differ, and on revision 1's run it found 16 violations after the global route's repair had left
# none, and took four rounds of diodes and routing (16, 3, 3 and 1 violations, 2.5 minutes of routing and
# the router's set-up each); revision 3's took two (32 and 2). A net within the margin of the ratio on
# the guides gets its diode here, where placing it costs no routing round.
set margin $::env(GRT_ANTENNA_MARGIN)
puts "route_post: antenna repair on the global route with a ratio margin of $margin%"
repair_antennas -ratio_margin $margin -iterations 3
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
