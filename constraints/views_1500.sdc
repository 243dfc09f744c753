# ------------------------------------------------------------------------------
# views_1500.sdc : hand-off view constraints at 1.5 GHz
# ------------------------------------------------------------------------------

# The port drivers are left out, because a timing model counts a driver's
# delay into every arc; the integrating level gives its own drivers.
set ::timing_views 1
source constraints/func_1500.sdc
