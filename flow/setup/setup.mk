ifndef KPD_SETUP_MK
KPD_SETUP_MK := 1

PYTHON ?= python3
KPD_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KPD_SETUP := build/setup
KPD_SETUP_SOURCES := flow/setup/make_setup.py flow/setup/kit.py

.PHONY: setup kpd-force

setup: $(KPD_SETUP)/setup.json

# the kit files that the last run read count as inputs, so a changed kit reruns it.
# The generator replaces the whole folder, so the stamp is written again after it.
KPD_SETUP_STAMP = $(PYTHON) flow/setup/stamp.py $(KPD_SETUP)/inputs.sha256 $(KPD_SETUP_SOURCES) \
	--text "platform $(KPD_PLATFORM)" --inputs-of $(KPD_SETUP)/setup.json

$(KPD_SETUP)/inputs.sha256: kpd-force
	@$(KPD_SETUP_STAMP)

$(KPD_SETUP)/setup.json: $(KPD_SETUP)/inputs.sha256
	$(PYTHON) flow/setup/make_setup.py --platform $(KPD_PLATFORM) --out $(KPD_SETUP)
	@$(KPD_SETUP_STAMP) >/dev/null
	@touch $@

kpd-force:

endif
