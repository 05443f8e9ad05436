ifndef KPD_SIM_MK
KPD_SIM_MK := 1

PYTHON ?= python3
SIM_DIR := build/sim
SIM_THREADS ?= 4
SIM_DESIGN := designs/kpd_top.json

# sources and runs come from the design file, as sign-off reads them
sim_design = $(shell $(PYTHON) -c "import json; d = json.load(open('$(SIM_DESIGN)')); print(' '.join($1))")
SIM_RTL := $(call sim_design,d['files'])
SIM_BENCH := $(call sim_design,d['bench']['files'])
SIM_RUNS := $(call sim_design,[run.split('=', 1)[1] for run in d['bench']['plusargs']])
SIM_MODELS := $(wildcard sim/models/*.v)
# the RTL folder that a fault case copies and patches, and the cases' names;
# a patched copy under build/ is given here from the command line
SIM_RTL_DIR := rtl
SIM_CASE_PREFIX := bench_
SIM_CASES := $(basename $(notdir $(wildcard tests/cases/$(SIM_CASE_PREFIX)*.patch)))
# watchers bound into the macros and banks, run with +watch beside the bench
SIM_WATCH := tb/kpd_tb_watch.sv
# further plusargs of the runs with the watchers and of the fault cases
SIM_WATCH_ARGS :=
# core clock period of the runs, which names the logs of runs at another period than 1 ns
SIM_PERIOD_NS ?= 1
SIM_LOG_TAG := $(if $(filter-out 1 1.0 1.000,$(SIM_PERIOD_NS)),.period$(SIM_PERIOD_NS))

VERILATOR_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --x-assign unique --top-module kpd_tb \
	--output-groups $(SIM_THREADS) --output-split-cfuncs 1000 -o bench

.PHONY: sim-depths sim sim-build sim-cases sim-check-design $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-case-,$(SIM_CASES))

sim-check-design:
	@test -n "$(SIM_RTL)" -a -n "$(SIM_BENCH)" -a -n "$(SIM_RUNS)" || { echo "cannot read $(SIM_DESIGN)"; exit 1; }

sim-build: $(SIM_DIR)/obj/bench $(SIM_DIR)/watch/bench

# verilator with the project's own macro and clock-gate models
$(SIM_DIR)/obj/bench: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(SIM_DESIGN) sim/sim.mk | sim-check-design
	@rm -rf $(SIM_DIR)/obj
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(SIM_DIR)/obj -f Vkpd_tb.mk -j $(SIM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(SIM_DIR)/compile.log 2>&1 \
		|| { tail -n 20 $(SIM_DIR)/compile.log; exit 1; }

$(SIM_DIR)/watch/bench: $(SIM_RTL) $(SIM_BENCH) $(SIM_WATCH) $(SIM_MODELS) $(SIM_DESIGN) sim/sim.mk | sim-check-design
	@rm -rf $(SIM_DIR)/watch
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/watch $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_WATCH) > $(SIM_DIR)/build_watch.log 2>&1 \
		|| { grep -m 5 '%Error' $(SIM_DIR)/build_watch.log; exit 1; }
	$(MAKE) -s -C $(SIM_DIR)/watch -f Vkpd_tb.mk -j $(SIM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(SIM_DIR)/compile_watch.log 2>&1 \
		|| { tail -n 20 $(SIM_DIR)/compile_watch.log; exit 1; }

# a run passes on BENCH PASS as its last line, with no failure printed; a
# second argument "watch" runs it with the watchers
define SIM_CHECK_RUN
check_run() { \
	if [ "$$2" = watch ]; then log=$(SIM_DIR)/run.$$1.watch$(SIM_LOG_TAG).log; bench="$(SIM_DIR)/watch/bench +watch $(SIM_WATCH_ARGS)"; \
	else log=$(SIM_DIR)/run.$$1$(SIM_LOG_TAG).log; bench=$(SIM_DIR)/obj/bench; fi; \
	timeout 300 $$bench +test=$$1 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	grep -E '^FIGURE |^ERROR |^reset sweep: ' $$log | head -n 5; \
	last=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1); \
	cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
		echo "$$1 $$2 passed, $$cpu s"; \
	else \
		echo "$$1 $$2 FAILED (exit $$status, last line: $$last), see $$log"; return 1; \
	fi; \
}
endef

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/obj/bench $(SIM_DIR)/watch/bench
	@$(SIM_CHECK_RUN); check_run $* && check_run $* watch

sim: $(SIM_DIR)/obj/bench $(SIM_DIR)/watch/bench
	@$(SIM_CHECK_RUN); \
	failed=""; \
	for run in $(SIM_RUNS); do \
		check_run $$run || failed="$$failed $$run"; \
		check_run $$run watch || failed="$$failed $$run+watch"; \
	done; \
	total=$$(cat $(addprefix $(SIM_DIR)/run.,$(addsuffix $(SIM_LOG_TAG).log,$(SIM_RUNS))) $(addprefix $(SIM_DIR)/run.,$(addsuffix .watch$(SIM_LOG_TAG).log,$(SIM_RUNS))) \
		| sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' | awk '{sum += $$1} END {printf "%.2f", sum}'); \
	echo "all runs: $$total s of processor time"; \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }

# each case patches a copy of the RTL, or of the bench, with a known fault,
# and its run, with the watchers, must fail with the message named in the patch
sim-cases: $(addprefix sim-case-,$(SIM_CASES))

$(addprefix sim-case-,$(SIM_CASES)): sim-case-%: tests/cases/%.patch $(SIM_RTL) $(SIM_BENCH) $(SIM_WATCH) $(SIM_MODELS) | sim-check-design
	@set -e; \
	case_dir=$(SIM_DIR)/cases/$*; \
	run=$$(sed -n 's/^run: //p' $<); \
	says=$$(sed -n 's/^says: //p' $<); \
	test -n "$$run" -a -n "$$says" || { echo "$<: needs 'run:' and 'says:' lines"; exit 1; }; \
	rm -rf $$case_dir; mkdir -p $$case_dir/$(dir $(SIM_RTL_DIR)); \
	cp -r $(SIM_RTL_DIR) $$case_dir/$(SIM_RTL_DIR); \
	for file in $(SIM_BENCH); do mkdir -p $$case_dir/$$(dirname $$file); cp $$file $$case_dir/$$file; done; \
	patch -s -p1 -d $$case_dir/$(dir $(SIM_RTL_DIR)) < $< || { echo "$<: does not apply to the RTL or the bench"; exit 1; }; \
	verilator $(VERILATOR_FLAGS) --Mdir $$case_dir/obj $(addprefix $$case_dir/,$(SIM_RTL)) $(SIM_MODELS) \
		$(addprefix $$case_dir/,$(SIM_BENCH)) $(SIM_WATCH) \
		> $$case_dir/build.log 2>&1 || { grep -m 5 '%Error' $$case_dir/build.log; exit 1; }; \
	$(MAKE) -s -C $$case_dir/obj -f Vkpd_tb.mk -j $(SIM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $$case_dir/compile.log 2>&1 \
		|| { tail -n 20 $$case_dir/compile.log; exit 1; }; \
	timeout 300 $$case_dir/obj/bench +test=$$run +watch $(SIM_WATCH_ARGS) +period_ns=$(SIM_PERIOD_NS) > $$case_dir/run.log 2>&1 || true; \
	grep -q 'BENCH FAIL' $$case_dir/run.log || { echo "$*: run $$run did not fail"; exit 1; }; \
	grep -q -F "$$says" $$case_dir/run.log || { echo "$*: run $$run failed without '$$says'"; grep -m 3 '^ERROR' $$case_dir/run.log; exit 1; }; \
	echo "$*: run $$run fails as expected"; grep -m 1 -F "$$says" $$case_dir/run.log

# the workload and the single-bank drain at other accepted queue depths, on a
# copy of the RTL, since the bench may not override the bank's parameter
SIM_DEPTHS ?= 8 10 12 14

sim-depths: $(addprefix sim-depth-,$(SIM_DEPTHS))

$(addprefix sim-depth-,$(SIM_DEPTHS)): sim-depth-%: $(SIM_RTL) $(SIM_BENCH) $(SIM_WATCH) $(SIM_MODELS) | sim-check-design
	@set -e; \
	depth_dir=$(SIM_DIR)/depth$*; \
	rm -rf $$depth_dir; mkdir -p $$depth_dir; \
	cp -r rtl $$depth_dir/rtl; \
	sed -i 's/parameter int QUEUE_DEPTH = [0-9]*/parameter int QUEUE_DEPTH = $*/' $$depth_dir/rtl/kpd_bank.sv; \
	grep -q 'QUEUE_DEPTH = $*$$' $$depth_dir/rtl/kpd_bank.sv || { echo "kpd_bank.sv: no QUEUE_DEPTH parameter to set"; exit 1; }; \
	verilator $(VERILATOR_FLAGS) --Mdir $$depth_dir/obj $(addprefix $$depth_dir/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) $(SIM_WATCH) \
		> $$depth_dir/build.log 2>&1 || { grep -m 5 '%Error' $$depth_dir/build.log; exit 1; }; \
	$(MAKE) -s -C $$depth_dir/obj -f Vkpd_tb.mk -j $(SIM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $$depth_dir/compile.log 2>&1 \
		|| { tail -n 20 $$depth_dir/compile.log; exit 1; }; \
	for run in workload single_bank; do \
		timeout 300 $$depth_dir/obj/bench +test=$$run +watch +queue_depth=$* +period_ns=1 > $$depth_dir/run.$$run.log 2>&1 || true; \
		grep -v '^- ' $$depth_dir/run.$$run.log | tail -n 1 | grep -q '^BENCH PASS' || { echo "depth $*: run $$run failed"; exit 1; }; \
		echo "depth $*: $$run $$(grep -E '^FIGURE (tokens_per_cycle|bank_drain_per_cycle)' $$depth_dir/run.$$run.log)"; \
	done

endif
