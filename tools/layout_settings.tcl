# -----------------------------------------------------------------------------
# layout_settings.tcl  Router settings of the top's layout runs
# -----------------------------------------------------------------------------

# Sourced before macro placement. The setting is kept in the database, so
# every later stage and its repairs follow it.
set_signoff_parts -noise_cures 0

# Parts in force, for the log
set_signoff_parts
