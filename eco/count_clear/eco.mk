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

# synthesis of the patched RTL, the reference for the ECO netlist
build/synth/kpd_top_count_clear/inputs.sha256: $(ECO_CC)/src/done

# the ECO netlist against the patched synthesis and the patched RTL, and the
# same proofs on a copy with one gate's input moved, which must fail
.PHONY: eco-count-clear-equiv eco-count-clear-equiv-fault
eco-count-clear-equiv: build/synth/kpd_top_count_clear/synth.v
	@$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_LEVEL=kpd_top_count_clear

eco-count-clear-equiv-fault: build/synth/kpd_top_count_clear/synth.v
	@$(MAKE) --no-print-directory equiv-layout-fault EQUIV_LAYOUT_LEVEL=kpd_top_count_clear

# the project's own checks on the ECO'd top, with the patched RTL, the ECO's
# sign-off runs and the base top's stages, beside the unchanged bank
.PHONY: eco-count-clear-checks
eco-count-clear-checks:
	$(MAKE) -k -f scripts/checks.mk checks CHECKS_STAGE=final CHECKS_TOP=kpd_top_count_clear \
		CHECKS_TOP_STAGES=build/kpd_top

endif
