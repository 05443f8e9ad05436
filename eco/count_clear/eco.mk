ifndef KPD_ECO_COUNT_CLEAR_MK
KPD_ECO_COUNT_CLEAR_MK := 1

# counter clear of release 1.2, an ECO on the routed top of release 1.1
ECO_CC := build/eco/count_clear
ECO_CC_PATCHES := $(sort $(wildcard eco/count_clear/*.patch))

.PHONY: eco-count-clear-sources
.PRECIOUS: $(ECO_CC)/src/sources.sha256 $(ECO_CC)/src/done

eco-count-clear-sources: $(ECO_CC)/src/done

# patched copies of the RTL, the bench and the model; rtl/, tb/ and model/
# stay as release 1.1 has them
$(ECO_CC)/src/sources.sha256: kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $(ECO_CC_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py))

$(ECO_CC)/src/done: $(ECO_CC)/src/sources.sha256
	@set -e; rm -rf $(ECO_CC)/src/rtl $(ECO_CC)/src/tb $(ECO_CC)/src/model $@; \
	mkdir -p $(ECO_CC)/src/model; \
	cp -r rtl tb $(ECO_CC)/src/; \
	cp -r model/*.py model/tests $(ECO_CC)/src/model/; \
	for patch in $(ECO_CC_PATCHES); do \
		patch -s -p1 -d $(ECO_CC)/src < $$patch || { echo "$$patch: does not apply"; exit 1; }; \
	done; \
	touch $@; echo "patched sources in $(ECO_CC)/src"

# the patched bench on the patched RTL, every run with and without the
# watchers, and the fault cases tests/cases/eco_count_clear_*.patch on copies
# of the patched RTL
ECO_CC_SIM = $(MAKE) --no-print-directory -f sim/sim.mk SIM_DESIGN=designs/kpd_top_count_clear.json \
	SIM_DIR=$(ECO_CC)/sim SIM_WATCH=$(ECO_CC)/src/tb/kpd_tb_watch.sv \
	SIM_RTL_DIR=$(ECO_CC)/src/rtl SIM_CASE_PREFIX=eco_count_clear_

.PHONY: eco-count-clear-sim eco-count-clear-sim-cases eco-count-clear-test-model

eco-count-clear-sim: $(ECO_CC)/src/done
	@$(ECO_CC_SIM) sim

eco-count-clear-sim-%: $(ECO_CC)/src/done
	@$(ECO_CC_SIM) sim-$*

eco-count-clear-sim-cases: $(ECO_CC)/src/done
	@$(ECO_CC_SIM) -k sim-cases

# the deposit watcher (eco/count_clear/kpd_tb_deposit.sv) beside the other
# watchers: the counters set near saturation at the first COUNT_CLEAR of the
# two counter-clear runs; its fault cases are tests/cases/eco_saturate_*.patch
ECO_CC_DEPOSIT = $(MAKE) --no-print-directory -f sim/sim.mk SIM_DESIGN=designs/kpd_top_count_clear.json \
	SIM_DIR=$(ECO_CC)/sim/deposit SIM_WATCH="$(ECO_CC)/src/tb/kpd_tb_watch.sv eco/count_clear/kpd_tb_deposit.sv" \
	SIM_WATCH_ARGS=+deposit SIM_RTL_DIR=$(ECO_CC)/src/rtl SIM_CASE_PREFIX=eco_saturate_

.PHONY: eco-count-clear-sim-deposit eco-count-clear-sim-deposit-cases

eco-count-clear-sim-deposit: $(ECO_CC)/src/done
	@$(ECO_CC_DEPOSIT) sim-count_clear sim-count_clear_traffic
	@for run in count_clear count_clear_traffic; do \
		log=$(ECO_CC)/sim/deposit/run.$$run.watch.log; \
		grep -q '^deposit watcher: clear cycle' $$log || { echo "$$run: the deposit watcher met no clear cycle, see $$log"; exit 1; }; \
		grep -h '^deposit watcher' $$log; \
	done

eco-count-clear-sim-deposit-cases: $(ECO_CC)/src/done
	@$(ECO_CC_DEPOSIT) -k sim-cases

# the patched model's tests, run from the root for the traces in tests/cases
eco-count-clear-test-model: $(ECO_CC)/src/done
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_CC)/src/model/tests

# synthesis of the patched RTL, the reference for the ECO netlist
build/synth/kpd_top_count_clear/inputs.sha256: $(ECO_CC)/src/done

# the ECO netlist against the patched synthesis and the patched RTL, and the
# same proofs on a copy with one gate's input moved, which must fail
.PHONY: eco-count-clear-equiv eco-count-clear-equiv-fault
eco-count-clear-equiv: build/synth/kpd_top_count_clear/synth.v
	@$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_LEVEL=kpd_top_count_clear EQUIV_LAYOUT_HINTS=

eco-count-clear-equiv-fault: build/synth/kpd_top_count_clear/synth.v
	@$(MAKE) --no-print-directory equiv-layout-fault EQUIV_LAYOUT_LEVEL=kpd_top_count_clear EQUIV_LAYOUT_HINTS=

# the project's own checks on the ECO'd top, with the patched RTL, the ECO's
# sign-off runs and the base top's stages, beside the unchanged bank
.PHONY: eco-count-clear-checks
eco-count-clear-checks:
	$(MAKE) -k -f scripts/checks.mk checks CHECKS_STAGE=final CHECKS_TOP=kpd_top_count_clear \
		CHECKS_TOP_STAGES=build/kpd_top

# The ECO on release 1.1's final top. Its stages read the base's database
# and the partition's views, and write build/kpd_top_count_clear.
ECO_CC_LEVEL := build/kpd_top_count_clear
ECO_CC_ENV = BUILD_DIR=$(ECO_CC_LEVEL) ECO_BASE_DIR=build/kpd_top SETUP_DIR=$(KPD_SETUP) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=constraints/kpd_top.sdc FLOW_BANK_VIEWS=build/kpd_bank/views
ECO_CC_INPUTS = build/kpd_top/final.odb build/kpd_top/scan_chains.txt $(kpd_top_inputs) \
	eco/count_clear/eco.tcl eco/count_clear/procs.tcl flow/common/scan_stitch.tcl

.PHONY: eco-count-clear eco-count-clear-gds eco-count-clear-views
.PRECIOUS: $(ECO_CC_LEVEL)/eco.sha256 $(ECO_CC_LEVEL)/eco.odb $(ECO_CC_LEVEL)/final.sha256 \
	$(ECO_CC_LEVEL)/final.odb $(ECO_CC_LEVEL)/final.def $(ECO_CC_LEVEL)/final.v \
	$(ECO_CC_LEVEL)/gds.sha256 $(ECO_CC_LEVEL)/final.gds

eco-count-clear: $(ECO_CC_LEVEL)/final.odb
eco-count-clear-gds: $(ECO_CC_LEVEL)/final.gds
eco-count-clear-views: $(ECO_CC_LEVEL)/views/done

$(ECO_CC_LEVEL)/eco.sha256: build/kpd_top/final.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $(ECO_CC_INPUTS)

$(ECO_CC_LEVEL)/eco.odb: $(ECO_CC_LEVEL)/eco.sha256
	@mkdir -p $(ECO_CC_LEVEL)
	@echo "counter-clear ECO on the final top"
	@env $(ECO_CC_ENV) $(PNR_RUN) eco/count_clear/eco.tcl > $(ECO_CC_LEVEL)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_CC_LEVEL)/eco.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# final database, DEF, netlist and parasitics by the top's own final script
$(ECO_CC_LEVEL)/final.sha256: $(ECO_CC_LEVEL)/eco.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/kpd_top/final.tcl

$(ECO_CC_LEVEL)/final.odb: $(ECO_CC_LEVEL)/final.sha256
	@echo "final database of the counter-clear top"
	@env $(ECO_CC_ENV) FLOW_FINAL_FROM=eco $(PNR_RUN) flow/kpd_top/final.tcl > $(ECO_CC_LEVEL)/final.log 2>&1 \
		|| { tail -n 30 $(ECO_CC_LEVEL)/final.log; rm -f $@; exit 1; }
	@for file in $@ $(ECO_CC_LEVEL)/final.def $(ECO_CC_LEVEL)/final.v; do test -s $$file || { echo "$$file was not written"; exit 1; }; done

$(ECO_CC_LEVEL)/final.def $(ECO_CC_LEVEL)/final.v $(ECO_CC_LEVEL)/scan_chains.txt: $(ECO_CC_LEVEL)/final.odb ;

$(ECO_CC_LEVEL)/gds.sha256: $(ECO_CC_LEVEL)/final.def kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< build/kpd_bank/final.gds build/kpd_bank/views/kpd_bank.lef \
		flow/kpd_top/merge_gds.py $(KPD_SETUP)/setup.tcl

$(ECO_CC_LEVEL)/final.gds: $(ECO_CC_LEVEL)/gds.sha256
	@echo "GDS of the counter-clear top"
	@$(PYTHON_EXE) flow/kpd_top/merge_gds.py --setup $(KPD_SETUP)/setup.tcl --platform $(KPD_PLATFORM) \
		--def $(ECO_CC_LEVEL)/final.def --top kpd_top --block build/kpd_bank/views/kpd_bank.lef build/kpd_bank/final.gds \
		--allow-empty 'fakeregfile_*' --out $@ > $(ECO_CC_LEVEL)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_CC_LEVEL)/gds.log; rm -f $@; exit 1; }

# hand-off views of the counter-clear top
$(ECO_CC_LEVEL)/views.sha256: $(ECO_CC_LEVEL)/final.odb build/kpd_bank/views/done kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/common/write_views.tcl

$(ECO_CC_LEVEL)/views/done: $(ECO_CC_LEVEL)/views.sha256
	@rm -rf $(ECO_CC_LEVEL)/views && mkdir -p $(ECO_CC_LEVEL)/views
	@for view in lef netlist $(FLOW_CORNERS); do \
		echo "$$view view of the counter-clear top"; \
		env $(ECO_CC_ENV) FLOW_LEVEL=kpd_top FLOW_VIEW=$$view FLOW_VIEWS_FROM=final \
			$(PNR_RUN) flow/common/write_views.tcl > $(ECO_CC_LEVEL)/views/$$view.log 2>&1 \
			|| { tail -n 30 $(ECO_CC_LEVEL)/views/$$view.log; exit 1; }; \
	done
	@touch $@

# picture of the ECO'd top around the counters, added cells red and the
# counter-reset nets yellow, drawn from the GDS and DEF
runs/kpd_top_count_clear_eco.png: $(ECO_CC_LEVEL)/final.gds $(ECO_CC_LEVEL)/final.def eco/count_clear/eco_picture.py
	$(PYTHON_EXE) eco/count_clear/eco_picture.py --gds $(ECO_CC_LEVEL)/final.gds --def $(ECO_CC_LEVEL)/final.def \
		--cells $(ECO_CC_LEVEL)/eco_cells.txt --area 70 65 180 112 --width 900 --height 420 --out $(ECO_CC_LEVEL)/eco_zoom.png
	magick $(ECO_CC_LEVEL)/eco_zoom.png -colors 32 -strip $@

# the bench with its watchers on the routed netlists of the ECO'd top and the
# bank, from X and from a random start, every run, the watchers' counts from
# X compared with the RTL's in the same simulator; the fault target opens one way macro's read clock gate in
# the bank's netlist, and the idle run must fail on it
ECO_CC_NETLIST_BENCH = $(PYTHON) scripts/netlist_bench.py --design designs/kpd_top_count_clear.json \
	--watch $(ECO_CC)/src/tb/kpd_tb_watch.sv --netlist $(ECO_CC_LEVEL)/final.v --netlist build/kpd_bank/final.v \
	--simulator '$(CHECKS_SIM) $(CHECKS_SIM_TIMESCALE)' --random-start '$(CHECKS_SIM_RANDOM_START)' --jobs 3

.PHONY: eco-count-clear-netlist-bench eco-count-clear-netlist-bench-fault

eco-count-clear-netlist-bench: $(ECO_CC)/src/done $(ECO_CC_LEVEL)/final.v build/kpd_bank/final.v
	@$(ECO_CC_NETLIST_BENCH) --out $(ECO_CC)/netlist_bench | grep -v '^running: '

eco-count-clear-netlist-bench-fault: $(ECO_CC)/src/done $(ECO_CC_LEVEL)/final.v build/kpd_bank/final.v
	@$(ECO_CC_NETLIST_BENCH) --runs idle --starts x --out $(ECO_CC)/netlist_bench_fault \
		--edit 1 '\u_lookup.g_way[0].u_ram.u_read_gate.u_icg  (.ENA(\u_lookup._2320_ ),' \
		'\u_lookup.g_way[0].u_ram.u_read_gate.u_icg  (.ENA(1'"'"'b1),' \
		> $(ECO_CC)/netlist_bench_fault.txt 2>&1; status=$$?; grep -v '^running: ' $(ECO_CC)/netlist_bench_fault.txt; \
	test $$status -eq 1 && grep -q 'bank [0-3] way 0 read clock rose' $(ECO_CC)/netlist_bench_fault/run.idle.x.log \
		&& echo "netlist bench fails on the opened read clock gate, as expected" \
		|| { echo "netlist bench did not fail on the opened read clock gate"; exit 1; }

# whole sign-off of the ECO'd top, on the patched RTL and bench
.PHONY: eco-count-clear-signoff
eco-count-clear-signoff: $(ECO_CC)/src/done build/synth/kpd_top_count_clear/synth.v $(ECO_CC_LEVEL)/final.def \
		$(ECO_CC_LEVEL)/final.gds
	signoff run signoff/kpd_top_count_clear.toml -j $(SIGNOFF_THREADS)

endif
