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
PNR_CHECKS_spares = clocked timed
PNR_CHECKS_detail_place = placement clocked timed
PNR_CHECKS_clock_tree = placement clocked timed
PNR_CHECKS_global_route = placement clocked timed
PNR_CHECKS_detail_route = placement clocked timed routed
PNR_CHECKS_eco = placement clocked timed routed route_violations
PNR_CHECKS_final = placement routed
PNR_CHECKS_views = clocked
# A detailed route that leaves markers stops under --no-guess, so the route
# and ECO stages run under --run-record alone. The route goes on to the ECO
# stage, whose checks at the end fail on any marker that is left.
PNR_GUARD_detail_route = --run-record build/$(1)/8_route.record.json
PNR_GUARD_eco = --run-record build/$(1)/9_eco.record.json
pnr = LEVEL=$(1) FLOW_THREADS=$(THREADS) PNR_CHECKS="$(PNR_CHECKS_$(2))" PNR_SCRIPT=flow/$(2).tcl \
	laypnr $(or $(PNR_GUARD_$(2)),--no-guess) -exit tools/pnr_stage.tcl

# PICTURES
picture = LEVEL=$(1) STAGE=$(2) IMAGE=$(or $(3),$(1)) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# EQUIVALENCE
# $(EQUIVALENCE) LEVEL NETLIST STAGES LIBERTY RTL...
EQUIVALENCE = THREADS=$(THREADS) tools/eqcheck.sh

# SIGN-OFF
SIGNOFF = signoff run

# FLOORPLAN CHECK
check_floorplan = LEVEL=$(1) STAGE=$(2) FAULTS=$(3) openroad -no_init -exit scripts/check_floorplan.tcl

# OWN CHECKS
# $(call flat,LEVEL,MODE,CORNER,FAULTS), $(call targets,LEVEL,FAULTS,STAGE)
# and $(call ir_spread,SEGMENT)
flat = LEVEL=$(1) MODE=$(2) CORNER=$(3) FAULTS=$(4) laypnr -threads $(THREADS) -exit scripts/flat_timing.tcl
targets = LEVEL=$(1) FAULTS=$(2) STAGE=$(or $(3),10_final) openroad -no_init -exit scripts/targets.tcl
rcx_extract = LEVEL=$(1) openroad -no_init -exit scripts/rcx_extract.tcl
ir_spread = SEGMENT=$(or $(1),5.4) SIGNOFF_OUT=$(SIGNOFF_OUT) openroad -no_init -exit scripts/ir_spread.tcl
