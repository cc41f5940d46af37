# HAND-OFF VIEWS
# $(call handoff_views,LEVEL,CORNER[,MODE]): the abstract and one corner's
# timing model of the mode (func unless given), one thread a session, from
# the level's hand-off source. write_timing_model warns (LPN-0006) that it
# leaves out exceptions with -to; at the top these are the clock-to-clock
# bounds of the timestamp crossing, which end at no port.
handoff_views = LEVEL=$(1) CORNER=$(2) MODE=$(or $(3),func) SOURCE=$(HANDOFF_SOURCE_$(1)) HANDOFF=$(HANDOFF) FLOW_THREADS=1 \
	laypnr --no-guess --allow LPN-0006 -exit handoff/views.tcl

# $(call handoff_design,LEVEL,MODE): both netlists and the mode's reference pins
handoff_design = LEVEL=$(1) MODE=$(2) SOURCE=$(HANDOFF_SOURCE_$(1)) HANDOFF=$(HANDOFF) FLOW_THREADS=1 \
	laypnr --no-guess -exit handoff/design.tcl

# $(call handoff_flat,LEVEL,CORNER,SDC,OUT[,MODE]): port slacks of the
# delivered netlists with their SPEF, for the mode's ports, and the reference
# pins of the mode's delivered SDC
handoff_flat = LEVEL=$(1) CORNER=$(2) MODE=$(or $(5),func) SDC=$(3) OUT=$(4) HANDOFF=$(HANDOFF) \
	PORTS="$(call handoff_ports,$(1),$(5))" DELIVERED_SDC=$(HANDOFF)/$(1)/$(1)_$(or $(5),func).sdc \
	laypnr -threads 1 -exit handoff/flat_ports.tcl
