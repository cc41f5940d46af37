check_run $::env(PNR_CHECKS)
source $::env(PNR_SCRIPT)
