check_run -allow {STA-1556} $::env(PNR_CHECKS)
source tools/pnr_hooks.tcl
source tools/eco_hooks.tcl
source $::env(PNR_SCRIPT)
