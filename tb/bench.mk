# testbench targets; everything they build lands under build/bench
.PHONY: bench ci-bench cases bench-lanes fourstate reset-commit

BENCH_BUILD := build/bench
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS := $(BENCH_BUILD)/models
VERILATOR_BENCH := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-assign unique --x-initial unique -Itb

bench:
	signoff run signoff/ptu.toml --only lock,design,bench --out $(BENCH_BUILD)/signoff

ci-bench: reset-commit
	signoff run signoff/ptu.toml --only lock,design,bench,mutants,coverage --out $(BENCH_BUILD)/ci

cases:
	python3 tests/gen_cases.py

$(BENCH_MODELS)/.done: tb/kit_models.py
	python3 tb/kit_models.py $(BENCH_MODELS)
	touch $@

# the other configurations: two and three lanes, 8 and 6 cycles an anchor
bench-lanes: $(BENCH_MODELS)/.done
	set -e; for lanes in 2 3; do \
	  $(VERILATOR_BENCH) --top-module ptu_lanes_tb -GLANES=$$lanes --Mdir $(BENCH_BUILD)/lanes$$lanes -o bench \
	    $(BENCH_MODELS)/*.v $(BENCH_RTL) tb/ptu_lanes_tb.sv > $(BENCH_BUILD)/lanes$$lanes.build.log 2>&1; \
	  $(BENCH_BUILD)/lanes$$lanes/bench +period_ns=12 | tee $(BENCH_BUILD)/lanes$$lanes.log | grep -v "^\[" ; \
	  grep -q "^BENCH PASS" $(BENCH_BUILD)/lanes$$lanes.log; \
	done

# four-state simulation: no control output unknown after reset
fourstate: $(BENCH_MODELS)/.done
	iverilog -g2012 -o $(BENCH_BUILD)/fourstate.vvp -s ptu_fourstate_tb $(BENCH_MODELS)/*.v $(BENCH_RTL) tb/ptu_fourstate_tb.sv
	vvp -n $(BENCH_BUILD)/fourstate.vvp $(FOURSTATE_ARGS) | tee $(BENCH_BUILD)/fourstate.log
	grep -q "^FOURSTATE PASS" $(BENCH_BUILD)/fourstate.log

# core reset against a waiting commit and a correction in flight, with the
# late valid bit forced inside the design
reset-commit: $(BENCH_MODELS)/.done
	iverilog -g2012 -Itb -o $(BENCH_BUILD)/reset_commit.vvp -s ptu_reset_commit_tb $(BENCH_MODELS)/*.v $(BENCH_RTL) tb/ptu_reset_commit_tb.sv
	vvp -n $(BENCH_BUILD)/reset_commit.vvp | tee $(BENCH_BUILD)/reset_commit.log
	grep -q "^BENCH PASS" $(BENCH_BUILD)/reset_commit.log
