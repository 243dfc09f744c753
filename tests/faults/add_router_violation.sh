#!/bin/sh
# ------------------------------------------------------------------------------
# add_router_violation.sh : one short in the route report
# ------------------------------------------------------------------------------

# A short between two neighbouring digitizer inputs at the west pins
cat >> build/flow/reports/asap7/pomelo_psa/base/5_route_drc.rpt <<'REPORT'
violation type: Short
	srcs: net:dig_data_i\[0\] net:dig_data_i\[1\]
	bbox = (0.0000, 19.4400) - (0.0840, 19.4640) on Layer M4
REPORT
