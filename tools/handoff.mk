# HAND-OFF VIEWS
# $(call handoff_views,LEVEL,CORNER): the abstract and one corner's timing
# model, one thread a session. write_timing_model warns (LPN-0006) that it
# leaves out exceptions with -to; at the top these are the clock-to-clock
# bounds of the timestamp crossing, which end at no port.
handoff_views = LEVEL=$(1) CORNER=$(2) HANDOFF=$(HANDOFF) FLOW_THREADS=1 laypnr --no-guess --allow LPN-0006 -exit handoff/views.tcl

# $(call handoff_design,LEVEL,MODE): both netlists and the mode's reference pins
handoff_design = LEVEL=$(1) MODE=$(2) HANDOFF=$(HANDOFF) FLOW_THREADS=1 laypnr --no-guess -exit handoff/design.tcl

# $(call handoff_flat,LEVEL,CORNER,SDC,OUT): port slacks of the delivered
# netlists with their SPEF
handoff_flat = LEVEL=$(1) CORNER=$(2) SDC=$(3) OUT=$(4) HANDOFF=$(HANDOFF) PORTS="$(HANDOFF_PORTS_$(1))" \
	DELIVERED_SDC=$(HANDOFF)/$(1)/$(1)_func.sdc laypnr -threads 1 -exit handoff/flat_ports.tcl
