ifndef KPD_ECO_ID_REGISTER_MK
KPD_ECO_ID_REGISTER_MK := 1

# read-only ID register of the 1100 grade's top, a metal-only ECO on its
# routed top; the patches apply after the counter clear's
ECO_ID := build/eco/id_register
ECO_ID_LEVEL_NAME := kpd_top_1100_id
ECO_ID_PATCHES := $(sort $(wildcard eco/id_register/*.patch))
ECO_ID_DOCS := doc/specification.rst doc/interface.rst

.PHONY: eco-id-register-sources
.PRECIOUS: $(ECO_ID)/src/sources.sha256 $(ECO_ID)/src/done

eco-id-register-sources: $(ECO_ID)/src/done

# patched copies of the counter-clear sources and of the specification and
# interface text
$(ECO_ID)/src/sources.sha256: kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $(ECO_ID_PATCHES) $(ECO_CC_PATCHES) $(ECO_ID_DOCS) \
		$(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py))

$(ECO_ID)/src/done: $(ECO_ID)/src/sources.sha256 $(ECO_CC)/src/done
	@set -e; rm -rf $(ECO_ID)/src/rtl $(ECO_ID)/src/tb $(ECO_ID)/src/model $(ECO_ID)/src/doc $@; \
	mkdir -p $(ECO_ID)/src/doc; \
	cp -r $(ECO_CC)/src/rtl $(ECO_CC)/src/tb $(ECO_CC)/src/model $(ECO_ID)/src/; \
	rm -rf $(ECO_ID)/src/model/__pycache__ $(ECO_ID)/src/model/tests/__pycache__; \
	cp $(ECO_ID_DOCS) $(ECO_ID)/src/doc/; \
	for patch in $(ECO_ID_PATCHES); do \
		patch -s -p1 -d $(ECO_ID)/src < $$patch || { echo "$$patch: does not apply"; exit 1; }; \
	done; \
	touch $@; echo "patched sources in $(ECO_ID)/src"

# the patched bench on the patched RTL at the grade's period, every run with
# and without the watchers, and the fault cases tests/cases/eco_id_*.patch on
# copies of the patched RTL
ECO_ID_PERIOD_NS := 0.909
ECO_ID_SIM = $(MAKE) --no-print-directory -f sim/sim.mk SIM_DESIGN=designs/$(ECO_ID_LEVEL_NAME).json \
	SIM_DIR=$(ECO_ID)/sim SIM_WATCH=$(ECO_ID)/src/tb/kpd_tb_watch.sv SIM_PERIOD_NS=$(ECO_ID_PERIOD_NS) \
	SIM_RTL_DIR=$(ECO_ID)/src/rtl SIM_CASE_PREFIX=eco_id_

.PHONY: eco-id-register-sim eco-id-register-sim-cases eco-id-register-sim-base eco-id-register-test-model

eco-id-register-sim: $(ECO_ID)/src/done
	@$(ECO_ID_SIM) sim

eco-id-register-sim-%: $(ECO_ID)/src/done
	@$(ECO_ID_SIM) sim-$*

eco-id-register-sim-cases: $(ECO_ID)/src/done
	@$(ECO_ID_SIM) -k sim-cases

# The patched bench on the grade top's RTL, which has no ID register, must
# fail the APB run on the read of 0x010.
ECO_ID_BASE_DIR := $(ECO_ID)/sim/base
ECO_ID_BASE_SIM = $(MAKE) --no-print-directory -f sim/sim.mk SIM_DESIGN=designs/kpd_top_1100.json \
	SIM_DIR=$(ECO_ID_BASE_DIR) SIM_BENCH="$(ECO_ID)/src/tb/kpd_tb_pkg.sv $(ECO_ID)/src/tb/kpd_tb.sv"

eco-id-register-sim-base: $(ECO_ID)/src/done
	@$(ECO_ID_BASE_SIM) -s $(ECO_ID_BASE_DIR)/obj/bench
	@timeout 300 $(ECO_ID_BASE_DIR)/obj/bench +test=apb +period_ns=$(ECO_ID_PERIOD_NS) > $(ECO_ID_BASE_DIR)/run.apb.log 2>&1 || true
	@grep -q 'BENCH FAIL' $(ECO_ID_BASE_DIR)/run.apb.log || { echo "the grade top's RTL passed the ID bench's APB run"; exit 1; }
	@grep -q 'APB read of ID ended with pslverr' $(ECO_ID_BASE_DIR)/run.apb.log \
		|| { echo "the grade top's RTL failed the ID bench for another reason, see $(ECO_ID_BASE_DIR)/run.apb.log"; exit 1; }
	@echo "the grade top's RTL fails the ID bench's APB run, as expected:"; grep -m 3 '^ERROR' $(ECO_ID_BASE_DIR)/run.apb.log

# the patched model's tests, run from the root for the traces in tests/cases
eco-id-register-test-model: $(ECO_ID)/src/done
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_ID)/src/model/tests

# the project's own checks on the ID register's top, with the patched RTL,
# its own sign-off runs and the grade top's stages, beside the grade bank;
# the spares that the edit took count as its logic
.PHONY: eco-id-register-checks
eco-id-register-checks: $(grade_setup)/setup.json $(ECO_ID)/src/done
	$(MAKE) -k -f scripts/checks.mk checks CHECKS_STAGE=final CHECKS_GRADE=1100 CHECKS_TOP=$(ECO_ID_LEVEL_NAME) \
		CHECKS_TOP_LABEL=$(ECO_ID_LEVEL_NAME) CHECKS_TOP_STAGES=$(CHECKS_BUILD)/kpd_top_1100 CHECKS_TOP_USED=spares_used.txt

# synthesis of the patched RTL with the grade's set-up, the reference for the
# ECO netlist; the proofs read the grade's Liberty
build/synth/$(ECO_ID_LEVEL_NAME)/inputs.sha256: $(ECO_ID)/src/done
build/synth/$(ECO_ID_LEVEL_NAME)/equiv/inputs.sha256: build/synth/%/equiv/inputs.sha256: \
	build/synth/%/synth.v $(grade_setup)/setup.json

endif
