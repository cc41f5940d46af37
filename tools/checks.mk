# OWN TIMING CHECKS
# Kept apart from tools.mk, whose content every flow stage's stamp reads.
PORT_ARRIVALS = laypnr -threads $(THREADS) -exit scripts/port_arrivals.tcl
