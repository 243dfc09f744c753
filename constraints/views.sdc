# ------------------------------------------------------------------------------
# views.sdc : functional constraints for the hand-off timing views
# ------------------------------------------------------------------------------

# The port drivers are left out, because a timing model counts a driver's
# delay into every arc; the integrating level gives its own drivers.
set ::timing_views 1
source constraints/func.sdc
