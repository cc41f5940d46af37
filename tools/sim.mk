# Simulator command lines of the project's own checks. The sign-off runs its
# own benches, so only the four-state check of the port controls, the
# random-start reset run, the scan shift of the routed levels and the top
# bench on sources other than design.json's stand here.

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

# TOP BENCH ON GIVEN SOURCES
# $(call sim_top_bench,FILES,PLUSARGS) runs one run of the top bench on the
# RTL and bench files given, which need not be those of design.json, on one
# thread.
sim_top_bench = poppy sim -nospecify --threads 1 --build-threads 1 $(SIM_CELLS) models/fakeregfile_128x64.v $(1) \
	--top lock_coordinator_tb --seed 1 $(2) +period_ns=1.176

# SCAN SHIFT
# Every chain of a routed level shifted in shift mode, against the lengths
# that the chain walk found in the same netlist. The cell models come in the
# regular threshold flavour only, so each flavour of the netlist gets a
# renamed copy.
SCAN_CELLS = $(foreach flavour,R L SL,build/scan/cells_$(flavour).v)
SCAN_SIM = poppy sim -nospecify $(SCAN_CELLS) models/fakeregfile_128x64.v

build/scan/cells_%.v: $(SCAN_MODELS)
	mkdir -p build/scan
	cat $(SCAN_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

scan-shift-%: build/scan/%.chains $(SCAN_CELLS)
	$(SCAN_SIM) $(SCAN_NETLISTS_$*) tb/scan_shift.sv --top scan_shift_tb -G 'LEVEL="$*"' --seed 1 \
	    +chains=build/scan/$*.chains 2>&1 | tee build/scan/$*.log
	tail -n 1 build/scan/$*.log | grep -qx 'BENCH PASS'

# Two flops of slice chain 3, 200 places apart, trade their SI nets. The walk
# must find the 200 flops between them on no chain, and the shift must find
# the chain shorter than the routed netlist's.
scan-shift-fails: build/scan/lock_slice.order $(SCAN_CELLS)
	mkdir -p build/scan/fault
	awk -v chain=3 -v first=100 -v second=300 -f tests/cases/scan_swap.awk \
	    build/scan/lock_slice.order build/lock_slice/10_final.v build/lock_slice/10_final.v > build/scan/fault/lock_slice.v
	! $(PYTHON) scripts/scan_chains.py lock_slice build/scan/fault/lock_slice.chains build/scan/fault/lock_slice.v \
	    --models $(SCAN_MODELS) models/fakeregfile_128x64.v > build/scan/fault/chains.log 2>&1
	grep -q '^CHAINS FAIL: 200 scan flops on no chain' build/scan/fault/chains.log
	! $(SCAN_SIM) build/scan/fault/lock_slice.v tb/scan_shift.sv --top scan_shift_tb -G 'LEVEL="lock_slice"' --seed 1 \
	    +chains=build/scan/lock_slice.chains > build/scan/fault/shift.log 2>&1
	grep -q 'chain 3: [0-9]* flops long, the netlist has [0-9]*$$' build/scan/fault/shift.log
	@echo "scan shift: the slice with two SI nets traded failed the chain walk and the shift, as it must"

.PHONY: scan-shift-fails
