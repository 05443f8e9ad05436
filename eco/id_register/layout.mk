ifndef KPD_ECO_ID_LAYOUT_MK
KPD_ECO_ID_LAYOUT_MK := 1

# The ID register's edit on the spare-celled grade top's final database. Its
# stages run through the grade's wrapper, so that the grade's settings hold
# and every spare cell is checked in place afterwards.
ECO_ID_LAYOUT := build/$(ECO_ID_LEVEL_NAME)
ECO_ID_BASE := build/kpd_top_1100
ECO_ID_ENV = $(call grade_env,kpd_top_1100) BUILD_DIR=$(ECO_ID_LAYOUT) ECO_BASE_DIR=$(ECO_ID_BASE)
ECO_ID_INPUTS = $(ECO_ID_BASE)/final.odb $(ECO_ID_BASE)/spare_cells.txt $(ECO_ID_BASE)/scan_chains.txt \
	$(call grade_inputs,kpd_top_1100) eco/id_register/eco.tcl eco/id_register/procs.tcl \
	eco/count_clear/procs.tcl flow/common/eco_route.tcl

.PHONY: eco-id-register eco-id-register-gds eco-id-register-views eco-id-register-signoff
.PRECIOUS: $(addprefix $(ECO_ID_LAYOUT)/,eco.sha256 eco.odb final.sha256 final.odb final.def final.v \
	gds.sha256 final.gds)

eco-id-register: $(ECO_ID_LAYOUT)/final.odb
eco-id-register-gds: $(ECO_ID_LAYOUT)/final.gds
eco-id-register-views: $(ECO_ID_LAYOUT)/views/done

$(ECO_ID_LAYOUT)/eco.sha256: $(ECO_ID_BASE)/final.odb kpd-force
	@mkdir -p $(ECO_ID_LAYOUT)
	@$(PYTHON) flow/setup/stamp.py $@ $(ECO_ID_INPUTS)

# A try whose route is left unclean sets the spares under the violations
# aside, and the edit is made again with the next ones, up to four tries.
$(ECO_ID_LAYOUT)/eco.odb: $(ECO_ID_LAYOUT)/eco.sha256
	@echo "ID register edit on the grade top"
	@cp $(ECO_ID_BASE)/spare_cells.txt $(ECO_ID_BASE)/scan_chains.txt $(ECO_ID_LAYOUT)/
	@rm -f $(ECO_ID_LAYOUT)/set_aside.txt $(ECO_ID_LAYOUT)/eco_try*.log $@
	@for try in 1 2 3 4; do \
		env $(ECO_ID_ENV) FLOW_STAGE_SCRIPT=eco/id_register/eco.tcl \
			$(PNR_RUN) flow/common/grade_stage.tcl > $(ECO_ID_LAYOUT)/eco_try$$try.log 2>&1 \
			&& { cp $(ECO_ID_LAYOUT)/eco_try$$try.log $(ECO_ID_LAYOUT)/eco.log; break; }; \
		grep -q 'set aside, run again' $(ECO_ID_LAYOUT)/eco_try$$try.log \
			|| { tail -n 30 $(ECO_ID_LAYOUT)/eco_try$$try.log; rm -f $@; exit 1; }; \
		grep -h '^Error' $(ECO_ID_LAYOUT)/eco_try$$try.log | cut -c 1-160; \
		rm -f $@; \
	done
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# final database, DEF, netlist and parasitics by the top's own final script
$(ECO_ID_LAYOUT)/final.sha256: $(ECO_ID_LAYOUT)/eco.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(call grade_inputs,kpd_top_1100) flow/kpd_top/final.tcl

$(ECO_ID_LAYOUT)/final.odb: $(ECO_ID_LAYOUT)/final.sha256
	@echo "final database of the ID register's top"
	@env $(ECO_ID_ENV) FLOW_LEVEL=kpd_top FLOW_FINAL_FROM=eco FLOW_STAGE_SCRIPT=flow/kpd_top/final.tcl \
		$(PNR_RUN) flow/common/grade_stage.tcl > $(ECO_ID_LAYOUT)/final.log 2>&1 \
		|| { tail -n 30 $(ECO_ID_LAYOUT)/final.log; rm -f $@; exit 1; }
	@for file in $@ $(ECO_ID_LAYOUT)/final.def $(ECO_ID_LAYOUT)/final.v; do test -s $$file || { echo "$$file was not written"; exit 1; }; done

$(ECO_ID_LAYOUT)/final.def $(ECO_ID_LAYOUT)/final.v: $(ECO_ID_LAYOUT)/final.odb ;

$(ECO_ID_LAYOUT)/gds.sha256: $(ECO_ID_LAYOUT)/final.def kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(grade_setup)/setup.tcl flow/kpd_top/merge_gds.py \
		build/kpd_bank_1100/final.gds build/kpd_bank_1100/views/kpd_bank.lef

$(ECO_ID_LAYOUT)/final.gds: $(ECO_ID_LAYOUT)/gds.sha256
	@echo "GDS of the ID register's top"
	@$(PYTHON_EXE) flow/kpd_top/merge_gds.py --setup $(grade_setup)/setup.tcl --platform $(KPD_PLATFORM) \
		--def $(ECO_ID_LAYOUT)/final.def --top kpd_top \
		--block build/kpd_bank_1100/views/kpd_bank.lef build/kpd_bank_1100/final.gds \
		--allow-empty 'fakeregfile_*' --out $@ > $(ECO_ID_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_ID_LAYOUT)/gds.log; rm -f $@; exit 1; }

$(ECO_ID_LAYOUT)/views.sha256: $(ECO_ID_LAYOUT)/final.odb build/kpd_bank_1100/views/done kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(call grade_inputs,kpd_top_1100) flow/common/write_views.tcl

$(ECO_ID_LAYOUT)/views/done: $(ECO_ID_LAYOUT)/views.sha256
	@rm -rf $(ECO_ID_LAYOUT)/views && mkdir -p $(ECO_ID_LAYOUT)/views
	@for view in lef netlist $(FLOW_CORNERS); do \
		echo "$$view view of the ID register's top"; \
		env $(ECO_ID_ENV) FLOW_LEVEL=kpd_top FLOW_VIEW=$$view FLOW_VIEWS_FROM=final \
			FLOW_STAGE_SCRIPT=flow/common/write_views.tcl \
			$(PNR_RUN) flow/common/grade_stage.tcl > $(ECO_ID_LAYOUT)/views/$$view.log 2>&1 \
			|| { tail -n 30 $(ECO_ID_LAYOUT)/views/$$view.log; exit 1; }; \
	done
	@cp $(ECO_ID_LAYOUT)/spare_cells.txt $(ECO_ID_LAYOUT)/spares_used.txt $(ECO_ID_LAYOUT)/views/
	@touch $@

# pictures: each grade level with its spare groups red and their tie nets
# yellow, and the ID register's edit with the spares it uses red and its
# new nets yellow, drawn from the GDS and DEF
runs/%_1100_spares.png: build/%_1100/final.gds build/%_1100/final.def eco/count_clear/eco_picture.py
	$(PYTHON_EXE) eco/count_clear/eco_picture.py --gds build/$*_1100/final.gds --def build/$*_1100/final.def \
		--cells build/$*_1100/spare_cells.txt --net-prefix eco_spare_g --width 900 --height 520 \
		--out build/$*_1100/spares_picture.png
	magick build/$*_1100/spares_picture.png -colors 32 -strip $@

runs/$(ECO_ID_LEVEL_NAME)_eco.png: $(ECO_ID_LAYOUT)/final.gds $(ECO_ID_LAYOUT)/final.def eco/count_clear/eco_picture.py
	$(PYTHON_EXE) eco/count_clear/eco_picture.py --gds $(ECO_ID_LAYOUT)/final.gds --def $(ECO_ID_LAYOUT)/final.def \
		--cells $(ECO_ID_LAYOUT)/spares_used.txt --net-prefix eco_id_ --area 85 70 165 110 --width 900 --height 450 \
		--out $(ECO_ID_LAYOUT)/eco_picture.png
	magick $(ECO_ID_LAYOUT)/eco_picture.png -colors 32 -strip $@

# slack into the read-data and error flops before and after the edit
ECO_ID_APB_PATHS = @env $(ECO_ID_ENV) APB_PATHS_DIR=$1 APB_PATHS_FILE=$2 FLOW_STAGE_SCRIPT=eco/id_register/apb_paths.tcl \
	$(PNR_RUN) flow/common/grade_stage.tcl > $2.log 2>&1 || { tail -n 20 $2.log; exit 1; }

$(ECO_ID_LAYOUT)/apb_paths.txt: $(ECO_ID_LAYOUT)/final.odb $(ECO_ID_BASE)/final.odb eco/id_register/apb_paths.tcl
	$(call ECO_ID_APB_PATHS,$(ECO_ID_BASE),$(ECO_ID_LAYOUT)/apb_paths_before.txt)
	$(call ECO_ID_APB_PATHS,$(ECO_ID_LAYOUT),$@)

# whole sign-off of the ECO'd top, on the patched RTL and bench
eco-id-register-signoff: $(ECO_ID)/src/done build/synth/$(ECO_ID_LEVEL_NAME)/synth.v \
		$(ECO_ID_LAYOUT)/final.def $(ECO_ID_LAYOUT)/final.gds
	signoff run signoff/$(ECO_ID_LEVEL_NAME).toml -j $(SIGNOFF_THREADS)

endif
