UNIT_BUILD = build/unit
UNIT_TESTS = $(basename $(notdir $(wildcard tests/unit/*.f)))
BENCH_BUILD = build/bench
BENCH_RUNS = workload latency missrate idle merge backpressure shootdown retry reset_core reset_fab config random
BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: docs unit bench model

# every document builds without a warning
docs:
	@for document in doc/*.rst tests/unit/README.rst tests/tb/README.rst model/README.rst tools/README.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$document /dev/null || { echo "$$document does not build"; exit 1; }; \
	done
	@echo "documents build"

# unit testbenches, each ending in PASS or FAIL
unit:
	@mkdir -p $(UNIT_BUILD)
	@for test in $(UNIT_TESTS); do \
	  verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 4 --top-module $${test}_tb -f tests/unit/$$test.f \
	    --Mdir $(UNIT_BUILD)/$$test -o $${test}_tb > $(UNIT_BUILD)/$$test.build.log 2>&1 \
	    || { tail -20 $(UNIT_BUILD)/$$test.build.log; exit 1; }; \
	  $(UNIT_BUILD)/$$test/$${test}_tb > $(UNIT_BUILD)/$$test.log 2>&1; \
	  grep -qE "^(PASS|[0-9]+ passed, 0 failed)" $(UNIT_BUILD)/$$test.log && ! grep -qE "^FAIL|[1-9][0-9]* failed" $(UNIT_BUILD)/$$test.log \
	    || { tail -20 $(UNIT_BUILD)/$$test.log; echo "$$test failed"; exit 1; }; \
	  echo "$$test passed"; \
	done

# the top-level testbench in Verilator, every run
bench:
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j 4 -Irtl $(BENCH_FILES) sim/*.v --top-module boleite_rtu_tb \
	  -o tb --Mdir $(BENCH_BUILD)/obj > $(BENCH_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  timeout 300 $(BENCH_BUILD)/obj/tb +test=$$run +period_ns=0.64 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH' $(BENCH_BUILD)/$$run.log | tail -1); \
	  echo "$$run: $$last"; \
	  grep FIGURE $(BENCH_BUILD)/$$run.log || true; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

model:
	$(MAKE) -C model
