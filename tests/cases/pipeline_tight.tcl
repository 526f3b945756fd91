# Limits that the placed tile must miss

set stage_spread_limit 0.1
set register_fanout_limit 2
