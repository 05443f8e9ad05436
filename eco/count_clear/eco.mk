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

# the patched model's tests, run from the root for the traces in tests/cases
eco-count-clear-test-model: $(ECO_CC)/src/done
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_CC)/src/model/tests

endif
