# ------------------------------------------------------------------------------
# eco2.mk : router options of the metal-only ECO of revision 2
# ------------------------------------------------------------------------------

# Detailed routing in the ECO's scratch design: new starts for up to ten
# minutes, and no antenna cure, whose cells would not reach the layout. The
# changed layout is then only checked, not routed.
ECO2_ROUTE_TOOL_ARGS = -droute_time_limit 600 -skip_antennas
ECO2_CHECK_TOOL_ARGS = -check_only
