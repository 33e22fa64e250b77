# ----------------------------------------------------------------------------
# rfix_views.sdc
# Functional constraints for the Liberty timing views
# ----------------------------------------------------------------------------

# The functional mode as sign-off reads it, with the port drivers left out
set undriven_inputs 1

source [file join [file dirname [info script]] rfix_func.sdc]
