# Routed wire runs longer than the global route's estimate. With no margin, the lane of record kept 12
# clock gate enables at 350 ps against the 320 ps limit and one endpoint at -0.3 ps, both after routing.
# The repairs at this step work to a margin on both.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
