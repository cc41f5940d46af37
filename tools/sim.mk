# Simulator command lines of the project's own checks. The sign-off runs its
# own benches, so only the four-state check of the port controls and the
# random-start reset run stand here.

SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM = poppy sim -nospecify $(SIM_CELLS) models/fakeregfile_128x64.v $(SIM_RTL)

# FOUR-STATE CHECK
# No control output of the top may be unknown after reset. The run without
# reset must fail, or the check shows nothing.
xcheck:
	mkdir -p build/sim
	$(SIM) tb/xcheck.sv --top lock_coordinator_xcheck --seed 1 2>&1 | tee build/sim/xcheck.log
	tail -n 1 build/sim/xcheck.log | grep -qx 'BENCH PASS'

xcheck-fails:
	mkdir -p build/sim
	! $(SIM) tb/xcheck.sv --top lock_coordinator_xcheck --seed 1 +no_reset > build/sim/xcheck_fails.log 2>&1
	@echo "four-state check: the run without reset failed, as it must"

# RANDOM START
# Both resets at their minimum length from a random two-state start.
random-start:
	mkdir -p build/sim
	for seed in 1 2 3; do \
	    $(SIM) tb/lock_model.sv tb/lock_coordinator_tb.sv --top lock_coordinator_tb --seed $$seed \
	        --two-state=random:$$seed --two-state-module lock_coordinator +test=reset_both +period_ns=1.176 \
	        > build/sim/random_start_$$seed.log 2>&1; \
	    tail -n 1 build/sim/random_start_$$seed.log | grep -qx 'BENCH PASS' || { echo "random start $$seed failed"; exit 1; }; \
	done

.PHONY: xcheck xcheck-fails random-start
