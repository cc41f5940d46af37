# ECO STAGES
# $(call eco_pnr,SCRIPT,CHECKS): one step of the ECO under the router, in
# the top's set-up, ending by the checks named. The step that routes runs
# under --run-record alone, since markers left by the route stop --no-guess
# and the final step fails on any that remain.
eco_pnr = LEVEL=lock_coordinator FLOW_THREADS=$(THREADS) PNR_CHECKS="$(2)" PNR_SCRIPT=eco/$(1).tcl \
	laypnr $(or $(3),--no-guess) -exit tools/eco_stage.tcl
