THREADS ?= 8

# SYNTHESIS
# $(SYNTH) LEVEL SDC OUT BLOCKS RTL...
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# PLACE AND ROUTE
# Each stage runs under --no-guess, so that a constraint that matches nothing
# or a setting that is dropped stops it, and ends by the checks named here.
PNR_CHECKS_floorplan = clocked
PNR_CHECKS_pdn = power_grid
PNR_CHECKS_global_place = clocked timed
PNR_CHECKS_detail_place = placement clocked timed
PNR_CHECKS_views = clocked
pnr = LEVEL=$(1) FLOW_THREADS=$(THREADS) PNR_CHECKS="$(PNR_CHECKS_$(2))" PNR_SCRIPT=flow/$(2).tcl \
	laypnr --no-guess -exit tools/pnr_stage.tcl

# PICTURES
picture = LEVEL=$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# EQUIVALENCE
# $(EQUIVALENCE) LEVEL NETLIST STAGES LIBERTY RTL...
EQUIVALENCE = THREADS=$(THREADS) tools/eqcheck.sh

# SIGN-OFF
SIGNOFF = signoff run

# FLOORPLAN CHECK
check_floorplan = LEVEL=$(1) STAGE=$(2) FAULTS=$(3) openroad -no_init -exit scripts/check_floorplan.tcl
