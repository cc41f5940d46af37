# Stages that load two corners end by checks that read the first corner
# alone (STA-1556); both corners are reported by the stage itself.
check_run -allow {STA-1556} $::env(PNR_CHECKS)
source tools/pnr_hooks.tcl
source $::env(PNR_SCRIPT)
