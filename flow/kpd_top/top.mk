# The top's stages after placement open the partition's abstract and
# views, so those and the top's own opener count as inputs of each stage.
KPD_TOP_BANK_VIEWS := build/kpd_bank/views/kpd_bank.lef build/kpd_bank/views/kpd_bank_ss.lib \
	build/kpd_bank/views/kpd_bank_tt.lib build/kpd_bank/views/kpd_bank_ff.lib
kpd_top_inputs = constraints/kpd_top.sdc /opt/signoff/sdc.tcl $(call flow_common,kpd_top) \
	flow/kpd_top/open.tcl $(KPD_TOP_BANK_VIEWS)

build/kpd_top/5_cts.sha256: build/kpd_top/4_place.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/kpd_top/cts.tcl

build/kpd_top/6_grt.sha256: build/kpd_top/5_cts.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/kpd_top/grt.tcl tools/hooks/grt_estimate.tcl

build/kpd_top/7_route.sha256: build/kpd_top/6_grt.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/kpd_top/route.tcl

build/kpd_top/8_eco.sha256: build/kpd_top/7_route.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/kpd_top/eco.tcl

# the final database from the top's own script, which reads the partition's views
build/kpd_top/final.sha256: build/kpd_top/$(call flow_final_from,kpd_top).odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/kpd_top/final.tcl

build/kpd_top/final.odb: build/kpd_top/final.sha256
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a place-and-route script and exits"; exit 1; }
	@echo "final database of kpd_top"
	@env $(call flow_env,kpd_top) FLOW_FINAL_FROM=$(call flow_final_from,kpd_top) \
		$(PNR_RUN) flow/kpd_top/final.tcl > build/kpd_top/final.log 2>&1 \
		|| { tail -n 30 build/kpd_top/final.log; rm -f $@; exit 1; }
	@for file in $@ build/kpd_top/final.def build/kpd_top/final.v; do test -s $$file || { echo "$$file was not written"; exit 1; }; done

# the top's views also read the partition's
build/kpd_top/views.sha256: build/kpd_top/$(call flow_views_from,kpd_top).odb build/kpd_bank/views/done kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(kpd_top_inputs) flow/common/write_views.tcl

# GDS of the top with the routed partition's GDS in each partition instance
build/kpd_top/gds.sha256: build/kpd_top/final.def kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< build/kpd_bank/final.gds build/kpd_bank/views/kpd_bank.lef \
		flow/kpd_top/merge_gds.py $(KPD_SETUP)/setup.tcl

build/kpd_top/final.gds: build/kpd_top/gds.sha256
	@echo "GDS of kpd_top"
	@$(PYTHON_EXE) flow/kpd_top/merge_gds.py --setup $(KPD_SETUP)/setup.tcl --platform $(KPD_PLATFORM) \
		--def build/kpd_top/final.def --top kpd_top --block build/kpd_bank/views/kpd_bank.lef build/kpd_bank/final.gds \
		--allow-empty 'fakeregfile_*' --out $@ > build/kpd_top/gds.log 2>&1 \
		|| { tail -n 20 build/kpd_top/gds.log; rm -f $@; exit 1; }
