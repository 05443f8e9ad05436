ifndef KPD_CHECKS_MK
KPD_CHECKS_MK := 1

include tools/tools.mk
include tools/checks.mk

PYTHON ?= python3
CHECKS_STAGE ?= 4_place

# The levels under check. CHECKS_TOP=kpd_top_count_clear takes the ECO'd top
# with its patched RTL, its own sign-off runs and the base top's stages.
# CHECKS_GRADE=1100 takes the speed grade's top kpd_top_1100, its partition
# kpd_bank_1100 and the grade's set-up with LVT. CHECKS_GRADE=compact takes
# the compact derivative's kpd_top_compact and kpd_bank_compact, which the
# 1.0 GHz set-up laid out. CHECKS_BUILD, or each folder alone, can point at
# the build of another checkout.
CHECKS_GRADE ?=
checks_grade = $(if $(CHECKS_GRADE),_$(CHECKS_GRADE))
checks_compact = $(filter compact,$(CHECKS_GRADE))
CHECKS_TOP ?= kpd_top$(checks_grade)
CHECKS_BANK ?= kpd_bank$(checks_grade)
CHECKS_SETUP ?= $(KPD_SETUP)$(if $(checks_compact),,$(checks_grade))
CHECKS_BUILD ?= build
CHECKS_TOP_BUILD ?= $(CHECKS_BUILD)/$(CHECKS_TOP)
CHECKS_TOP_STAGES ?= $(CHECKS_TOP_BUILD)
CHECKS_TOP_DESIGN ?= designs/$(CHECKS_TOP).json
CHECKS_TOP_CONFIG ?= signoff/$(CHECKS_TOP).toml
CHECKS_BANK_BUILD ?= $(CHECKS_BUILD)/$(CHECKS_BANK)
CHECKS_BANK_DESIGN ?= designs/$(CHECKS_BANK).json
CHECKS_BANK_CONFIG ?= signoff/$(CHECKS_BANK).toml
CHECKS_SIGNOFF_DIR ?= $(CHECKS_BUILD)/signoff
CHECKS_TOP_SIGNOFF ?= $(CHECKS_SIGNOFF_DIR)/$(CHECKS_TOP)
CHECKS_BANK_SIGNOFF ?= $(CHECKS_SIGNOFF_DIR)/$(CHECKS_BANK)
CHECKS_IDLE_DIR ?= $(CHECKS_SIGNOFF_DIR)
CHECKS_DIR ?= build/checks$(if $(filter-out kpd_top,$(CHECKS_TOP)),/$(CHECKS_TOP))

# a setting of a level's sign-off configuration and the files it includes
checks_setting = $(shell $(PYTHON) scripts/level_settings.py $1 $2)

# level name in the reports: kpd_bank or kpd_top, with the grade
CHECKS_TOP_LABEL ?= kpd_top$(checks_grade)
checks_label = $(if $(filter kpd_top,$1),$(CHECKS_TOP_LABEL),$1$(checks_grade))

# a level's build folder and sign-off run
checks_build = $(if $(filter kpd_top,$1),$(CHECKS_TOP_BUILD),$(CHECKS_BANK_BUILD))
checks_signoff = $(if $(filter kpd_top,$1),$(CHECKS_TOP_SIGNOFF),$(CHECKS_BANK_SIGNOFF))

# The grade's levels hold spare cells, listed in each level's build. An ECO
# level of the grade also lists the spares that it took into its logic
# (CHECKS_TOP_USED, a file of the top's build), which count as logic again.
CHECKS_SPARES ?= $(if $(CHECKS_GRADE),yes)
CHECKS_TOP_USED ?=
checks_spare_list = $(call checks_build,$1)/spare_cells.txt$(if $(and $(filter kpd_top,$1),$(CHECKS_TOP_USED)),:$(CHECKS_TOP_BUILD)/$(CHECKS_TOP_USED))
checks_spares = $(if $(CHECKS_SPARES),--spares $(call checks_spare_list,$1))

# run a script, keep its output beside the run and pass on its status
checks_run = mkdir -p $(dir $2) && { $1 > $2 2>&1; status=$$?; cat $2; exit $$status; }

.PHONY: checks checks-scan checks-scan-kpd_bank checks-scan-kpd_top checks-test

checks-scan: checks-scan-kpd_bank checks-scan-kpd_top

checks-scan-kpd_bank:
	@$(call checks_run,$(PYTHON) scripts/scan_shift.py --top kpd_bank \
		--netlist $(CHECKS_BANK_BUILD)/$(CHECKS_STAGE).v --chains $(CHECKS_BANK_BUILD)/scan_chains.txt $(call checks_spares,kpd_bank) \
		--out $(CHECKS_DIR)/scan/kpd_bank --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/scan/kpd_bank.txt)

# the banks are black boxes in the top's netlist, so each stands in with
# short chains whose length tells which top chain reached it
checks-scan-kpd_top:
	@$(call checks_run,$(PYTHON) scripts/scan_shift.py --top kpd_top \
		--netlist $(CHECKS_TOP_BUILD)/$(CHECKS_STAGE).v --chains $(CHECKS_TOP_BUILD)/scan_chains.txt $(call checks_spares,kpd_top) \
		--partition kpd_bank=$(CHECKS_BANK_BUILD)/$(CHECKS_STAGE).v:scan_in:scan_out:clk:ctl_bank_id:2 \
		--out $(CHECKS_DIR)/scan/kpd_top --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/scan/kpd_top.txt)

# Both resets are held for their minimum length, 8 clk or 4 pclk periods,
# whichever is longer (40 ns at the functional clocks of either grade). The
# bank alone is held for 8 clk periods.
CHECKS_RESET_TOP = --clock clk:$(call checks_setting,$(CHECKS_TOP_CONFIG),clock) --clock pclk:10 \
	--reset rst_n:40 --reset presetn:40 \
	--output 'tok*_tready' --output 'col*_tvalid' --output apb_pready --output apb_pslverr \
	$(foreach bank,0 1 2 3,$(foreach port,req_credit rsp_valid ctl_busy evt_insert evt_conflict evt_full, \
		--output u_bank$(bank).$(port)))
CHECKS_RESET_BANK = --clock clk:$(call checks_setting,$(CHECKS_BANK_CONFIG),clock) \
	--reset rst_n:$(call checks_setting,$(CHECKS_BANK_CONFIG),clock --periods 8) \
	--output req_credit --output rsp_valid --output ctl_busy --output 'evt_*'
CHECKS_BANK_NETLIST ?= $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_BANK_BUILD)/final.v,$(CHECKS_BUILD)/synth/$(CHECKS_BANK)/synth.v)
CHECKS_TOP_NETLIST ?= $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_TOP_BUILD)/final.v,$(CHECKS_BUILD)/synth/$(CHECKS_TOP)/synth.v)

.PHONY: checks-reset checks-reset-kpd_bank-rtl checks-reset-kpd_bank-netlist \
	checks-reset-kpd_top-rtl checks-reset-kpd_top-netlist

checks-reset: checks-reset-kpd_bank-rtl checks-reset-kpd_bank-netlist checks-reset-kpd_top-rtl checks-reset-kpd_top-netlist

checks-reset-kpd_bank-rtl:
	@$(call checks_run,$(PYTHON) scripts/reset_xcheck.py --design $(CHECKS_BANK_DESIGN) $(CHECKS_RESET_BANK) \
		--out $(CHECKS_DIR)/reset/kpd_bank_rtl --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/reset/kpd_bank_rtl.txt)

checks-reset-kpd_bank-netlist:
	@$(call checks_run,$(PYTHON) scripts/reset_xcheck.py --design $(CHECKS_BANK_DESIGN) $(CHECKS_RESET_BANK) \
		--netlist $(CHECKS_BANK_NETLIST) \
		--out $(CHECKS_DIR)/reset/kpd_bank_netlist --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/reset/kpd_bank_netlist.txt)

checks-reset-kpd_top-rtl:
	@$(call checks_run,$(PYTHON) scripts/reset_xcheck.py --design $(CHECKS_TOP_DESIGN) $(CHECKS_RESET_TOP) \
		--out $(CHECKS_DIR)/reset/kpd_top_rtl --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/reset/kpd_top_rtl.txt)

# the bank's netlist stands in for each black box of the top's
checks-reset-kpd_top-netlist:
	@$(call checks_run,$(PYTHON) scripts/reset_xcheck.py --design $(CHECKS_TOP_DESIGN) $(CHECKS_RESET_TOP) \
		--netlist $(CHECKS_TOP_NETLIST) \
		$(foreach bank,0 1 2 3,--partition u_bank$(bank)=kpd_bank:$(CHECKS_BANK_NETLIST)) \
		--out $(CHECKS_DIR)/reset/kpd_top_netlist --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/reset/kpd_top_netlist.txt)

# LEF files as the set-up lists them, every Vt of the grade's included,
# read when the recipe runs
checks_lefs = $$(sed -n 's/^KPD_TECH_LEF := //p; s/^KPD_CELL_LEF_[A-Z]* := //p; s/^KPD_MACRO_LEFS := //p' \
	$(CHECKS_SETUP)/setup.mk | tr ' ' '\n' | sed -n 's/^./--lef &/p')
CHECKS_FIGURES_STAGE ?= $(CHECKS_STAGE)

# the logic's starting utilization, which the spare area is given beside,
# comes from the scan stage, before the spares are placed
checks_start = $(if $(CHECKS_SPARES),--start $(if $(filter kpd_top,$1),$(CHECKS_TOP_STAGES),$(CHECKS_BANK_BUILD))/3_scan.figures)

# Liberty of sign-off's power corner, for the pin loads of the spares
checks_power_liberty = $$(sed -n 's/^KPD_LIBS_TT_[A-Z]* := //p; s/^KPD_MACRO_LIBS := //p' \
	$(CHECKS_SETUP)/setup.mk | tr ' ' '\n' | sed -n 's/^./--liberty &/p')$(if $(filter kpd_top,$1), \
	--liberty $(CHECKS_BANK_BUILD)/views/kpd_bank_tt.lib)

.PHONY: checks-figures checks-figures-routed $(foreach level,kpd_bank kpd_top, \
	checks-area-$(level) checks-capacitance-$(level) checks-margins-$(level) checks-power-$(level) \
	checks-idle-signoff-$(level)) checks-gating checks-power checks-stacks

checks-figures: checks-area-kpd_bank checks-area-kpd_top checks-gating

checks-figures-routed: checks-capacitance-kpd_bank checks-capacitance-kpd_top \
	checks-margins-kpd_bank checks-margins-kpd_top checks-power checks-ir checks-ir-estimate checks-stacks

checks-area-kpd_bank:
	@$(call checks_run,$(PYTHON) scripts/figures.py area --level $(call checks_label,kpd_bank) \
		--def $(CHECKS_BANK_BUILD)/$(CHECKS_FIGURES_STAGE).def $(checks_lefs) \
		$(call checks_spares,kpd_bank) $(call checks_start,kpd_bank),$(CHECKS_DIR)/figures/area_kpd_bank.txt)

checks-area-kpd_top:
	@$(call checks_run,$(PYTHON) scripts/figures.py area --level $(call checks_label,kpd_top) \
		--def $(CHECKS_TOP_BUILD)/$(CHECKS_FIGURES_STAGE).def $(checks_lefs) --lef $(CHECKS_BANK_BUILD)/views/kpd_bank.lef \
		$(call checks_spares,kpd_top) $(call checks_start,kpd_top),\
		$(CHECKS_DIR)/figures/area_kpd_top.txt)

# the top's share counts its own flops and those of its four banks, and with
# spares it is also given without the spare flops
checks-gating:
	@$(call checks_run,$(PYTHON) scripts/figures.py gating --level $(call checks_label,kpd_bank) \
		--netlist $(CHECKS_BANK_BUILD)/$(CHECKS_FIGURES_STAGE).v --top kpd_bank $(call checks_spares,kpd_bank) \
		&& $(PYTHON) scripts/figures.py gating --level $(call checks_label,kpd_top) \
		--netlist $(CHECKS_TOP_BUILD)/$(CHECKS_FIGURES_STAGE).v --top kpd_top $(call checks_spares,kpd_top) \
		--netlist $(CHECKS_BANK_BUILD)/$(CHECKS_FIGURES_STAGE).v:4 --top kpd_bank $(call checks_spares,kpd_bank),\
		$(CHECKS_DIR)/figures/gating.txt)

# estimate after global route against the flow's OpenRCX extraction of the
# routed layout
$(foreach level,kpd_bank kpd_top,checks-capacitance-$(level)): checks-capacitance-%:
	@$(call checks_run,$(PYTHON) scripts/figures.py capacitance --level $(call checks_label,$*) \
		--estimate $(if $(filter kpd_top,$*),$(CHECKS_TOP_STAGES),$(CHECKS_BANK_BUILD))/6_grt_ss.spef \
		--extracted $(call checks_build,$*)/final.spef --def $(call checks_build,$*)/final.def,\
		$(CHECKS_DIR)/figures/capacitance_$*.txt)

# The summed drop bounds a bank cell's drop only while every feed point of
# the bank's own drop run lands on a via stack from M6 to M8 in the top, in
# each of its four copies.
checks-stacks:
	@$(call checks_run,$(PYTHON) scripts/feed_stacks.py --def $(CHECKS_TOP_BUILD)/final.def $(checks_lefs) \
		--lef $(CHECKS_BANK_BUILD)/views/kpd_bank.lef --macro kpd_bank --copies 4 \
		--sources $(call checks_setting,$(CHECKS_BANK_CONFIG),sources),$(CHECKS_DIR)/figures/stacks.txt)

$(foreach level,kpd_bank kpd_top,checks-margins-$(level)): checks-margins-%:
	@$(call checks_run,$(PYTHON) scripts/figures.py margins --level $(call checks_label,$*) \
		--stages $(if $(filter kpd_top,$*),$(CHECKS_TOP_STAGES),$(CHECKS_BANK_BUILD)) \
		--signoff $(call checks_signoff,$*)/report.json,$(CHECKS_DIR)/figures/margins_$*.txt)

# The sustained figures come from each level's whole sign-off run. The idle
# ones come from a power-only run of signoff/LEVEL.idle.toml, which takes the
# bench's idle run as its workload, into CHECKS_IDLE_DIR. Each such run uses
# four cores and several GB, so start it only when at most one other sign-off
# run is going. Note that it reads the level's files where its configuration
# names them, under build/ of this checkout.
checks_config = $(if $(filter kpd_top,$1),$(CHECKS_TOP_CONFIG),$(CHECKS_BANK_CONFIG))
checks_idle_config = $(basename $(call checks_config,$1)).idle.toml
checks_idle = $(CHECKS_IDLE_DIR)/$(if $(filter kpd_top,$1),$(CHECKS_TOP),$(CHECKS_BANK)).idle

$(foreach level,kpd_bank kpd_top,checks-idle-signoff-$(level)): checks-idle-signoff-%:
	signoff validate $(call checks_idle_config,$*)
	signoff run $(call checks_idle_config,$*) --only power -j $(CHECKS_THREADS) --out $(call checks_idle,$*)

$(call checks_idle,kpd_bank)/report.json: $(CHECKS_BANK_BUILD)/final.def $(call checks_idle_config,kpd_bank)
	$(MAKE) -f scripts/checks.mk checks-idle-signoff-kpd_bank

$(call checks_idle,kpd_top)/report.json: $(CHECKS_TOP_BUILD)/final.def $(call checks_idle_config,kpd_top)
	$(MAKE) -f scripts/checks.mk checks-idle-signoff-kpd_top

checks-power-kpd_bank: $(call checks_idle,kpd_bank)/report.json
checks-power-kpd_top: $(call checks_idle,kpd_top)/report.json
$(foreach level,kpd_bank kpd_top,checks-power-$(level)): checks-power-%:
	@$(call checks_run,$(PYTHON) scripts/figures.py power --level $(call checks_label,$*) \
		--sustained $(call checks_signoff,$*)/report.json \
		--idle $(call checks_idle,$*)/report.json \
		$(if $(CHECKS_SPARES),$(call checks_spares,$*) $(call checks_power_liberty,$*)),$(CHECKS_DIR)/figures/power_$*.txt)

checks-power: checks-power-kpd_bank checks-power-kpd_top

.PHONY: checks-ir
checks-ir:
	@$(call checks_run,$(PYTHON) scripts/figures.py ir --level $(call checks_label,kpd_top) \
		--report $(CHECKS_TOP_SIGNOFF)/report.json \
		--report $(CHECKS_BANK_SIGNOFF)/report.json,$(CHECKS_DIR)/figures/ir.txt)

# Static drop of both routed levels with every macro at exactly the power
# that the limits give it (power.macro_mw: the requirements' 3 mW a 128x64
# and 1.5 mW a 32x46 at 1.0 GHz, 3.3 and 1.65 mW in the 1100 grade) and the
# cells at the workload power of each level's sign-off run, fed at the
# sign-off feed points, against each level's own drop limit. This is
# information beside sign-off's figure, never in its place: sign-off's drop
# analysis adds those figures to each macro's Liberty power, so its drop is
# the upper bound that is signed off. The solver is OpenROAD's, as in
# sign-off, and M8 and M9, which the kit leaves without a resistance, take
# M7's 0.401 ohm a square as sign-off gives them (the extraction rules give
# 0.338 and 0.356).
CHECKS_IR_SOLVER ?= openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_IR_DIR := $(CHECKS_DIR)/ir_estimate
checks_ir_macros = $(foreach config,$(CHECKS_BANK_CONFIG) $(CHECKS_TOP_CONFIG),\
	$(addprefix --macro ,$(call checks_setting,$(config),macro-power)))
checks_ir_level = $(PYTHON) scripts/ir_estimate.py level --rc $(CHECKS_SETUP)/rc.tcl --sheet M8=0.401 --sheet M9=0.401 \
	--solver '$(CHECKS_IR_SOLVER)' $(checks_ir_macros) $(checks_lefs)

.PHONY: checks-ir-estimate
checks-ir-estimate:
	@mkdir -p $(CHECKS_IR_DIR) && rm -f $(CHECKS_IR_DIR)/*.json
	@(status=0; \
	$(checks_ir_level) --level $(call checks_label,kpd_bank) --def $(CHECKS_BANK_BUILD)/final.def \
		--power $(CHECKS_BANK_SIGNOFF)/power/instances.tsv --sources $(call checks_setting,$(CHECKS_BANK_CONFIG),sources) \
		--limit $(call checks_setting,$(CHECKS_BANK_CONFIG),ir-limit) \
		--out $(CHECKS_IR_DIR)/kpd_bank --result $(CHECKS_IR_DIR)/kpd_bank.json || status=$$?; \
	$(checks_ir_level) --level $(call checks_label,kpd_top) --def $(CHECKS_TOP_BUILD)/final.def \
		--lef $(CHECKS_BANK_BUILD)/views/kpd_bank.lef --power $(CHECKS_TOP_SIGNOFF)/power/instances.tsv \
		--partition kpd_bank=$(CHECKS_BANK_SIGNOFF)/power/instances.tsv \
		--sources $(call checks_setting,$(CHECKS_TOP_CONFIG),sources) --limit $(call checks_setting,$(CHECKS_TOP_CONFIG),ir-limit) \
		--out $(CHECKS_IR_DIR)/kpd_top --result $(CHECKS_IR_DIR)/kpd_top.json || status=$$(( $$? > status ? $$? : status )); \
	$(PYTHON) scripts/ir_estimate.py sum --level $(call checks_label,encoder) --limit 2.5 \
		$(CHECKS_IR_DIR)/kpd_bank.json $(CHECKS_IR_DIR)/kpd_top.json || status=$$(( $$? > status ? $$? : status )); \
	exit $$status) > $(CHECKS_IR_DIR).txt 2>&1; status=$$?; cat $(CHECKS_IR_DIR).txt; exit $$status

# Flat timing links the bank's netlist into each of the top's black boxes.
# A level without routed parasitics gets an estimate from its database.
CHECKS_FLAT_TOP_STAGE ?= $(if $(filter final,$(CHECKS_STAGE)),signoff,4_place)
CHECKS_FLAT_BANK_STAGE ?= $(if $(filter final,$(CHECKS_STAGE)),signoff,final)
CHECKS_FLAT_MODES := func shift
CHECKS_FLAT_CORNERS := SS FF
# the bank's constraints, whose macro derate the flat run applies to the banks' cells
CHECKS_FLAT_BANK_SDC ?= $(call checks_setting,$(CHECKS_BANK_CONFIG),sdc)

# The stage "signoff" takes a level's netlist and its parasitics at each
# corner from that level's last sign-off run, which extracted them from the
# routed layout that it judged.
flat_signoff = $(call checks_signoff,$1)
flat_stages = $(if $(filter kpd_top,$1),$(CHECKS_TOP_STAGES),$(CHECKS_BANK_BUILD))
flat_spef = $(if $(filter signoff,$2),$(flat_signoff)/parasitics/$${corner}.spef,$(if $(filter final,$2),$(call checks_build,$1)/final.spef,$(CHECKS_DIR)/flat/$1_$2.spef))
flat_netlist = $(if $(filter signoff,$2),$(flat_signoff)/layout/final.v,$(if $(filter final,$2),$(call checks_build,$1)/final.v,$(CHECKS_DIR)/flat/$1_$2.v))
flat_inputs = $(if $(filter signoff,$2),$(flat_signoff)/layout/final.v,$(call flat_spef,$1,$2))
flat_kind = $(if $(filter signoff,$2),extracted by sign-off from $(shell sed -n 's/^set ::so::def "\(.*\)"/\1/p' $(flat_signoff)/layout/export.tcl 2>/dev/null),$(if $(filter final,$2),extracted from the routed layout,estimated from the $2 database))
flat_estimate = $(if $(filter 6_grt,$1),-global_routing,-placement)
flat_propagated = $(if $(filter 4_place,$(CHECKS_FLAT_TOP_STAGE)),0,1)

define checks_flat_estimate
$(CHECKS_DIR)/flat/$1_$2.spef: $(call flat_stages,$1)/$2.odb scripts/flat_timing.tcl
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/flat
	@echo "parasitics of $1 estimated from $2"
	@env SETUP_DIR=$(CHECKS_SETUP) FLAT_THREADS=$(CHECKS_THREADS) FLAT_STEP=estimate FLAT_CORNER=SS \
		FLAT_EXTRA_LEFS=$(if $(filter kpd_top,$1),$(CHECKS_BANK_BUILD)/views/kpd_bank.lef,-) FLAT_DATABASE=$$< \
		FLAT_ESTIMATE=$(call flat_estimate,$2) FLAT_SPEF=$$@ FLAT_NETLIST=$(CHECKS_DIR)/flat/$1_$2.v \
		$(PNR_RUN) scripts/flat_timing.tcl \
		> $(CHECKS_DIR)/flat/$1_$2.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/flat/$1_$2.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }
endef
$(foreach level,kpd_bank kpd_top,$(foreach stage,4_place 5_cts 6_grt,$(eval $(call checks_flat_estimate,$(level),$(stage)))))

.PHONY: checks-flat-timing
checks-flat-timing: $(call flat_inputs,kpd_top,$(CHECKS_FLAT_TOP_STAGE)) $(call flat_inputs,kpd_bank,$(CHECKS_FLAT_BANK_STAGE))
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=""; \
	for mode in $(CHECKS_FLAT_MODES); do for corner in $(CHECKS_FLAT_CORNERS); do \
		log=$(CHECKS_DIR)/flat/time_$${mode}_$${corner}.log; \
		env SETUP_DIR=$(CHECKS_SETUP) FLAT_THREADS=$(CHECKS_THREADS) FLAT_STEP=time FLAT_CORNER=$$corner KPD_MODE=$$mode \
			FLAT_TOP_NETLIST=$(call flat_netlist,kpd_top,$(CHECKS_FLAT_TOP_STAGE)) \
			FLAT_BANK_NETLIST=$(call flat_netlist,kpd_bank,$(CHECKS_FLAT_BANK_STAGE)) \
			FLAT_SDC=$(call checks_setting,$(CHECKS_TOP_CONFIG),sdc) FLAT_PROPAGATED=$(flat_propagated) \
			FLAT_BANK_SDC=$(CHECKS_FLAT_BANK_SDC) \
			FLAT_TOP_SPEF=$(call flat_spef,kpd_top,$(CHECKS_FLAT_TOP_STAGE)) \
			FLAT_TOP_PARASITICS="$(call flat_kind,kpd_top,$(CHECKS_FLAT_TOP_STAGE))" \
			FLAT_BANK_SPEF=$(call flat_spef,kpd_bank,$(CHECKS_FLAT_BANK_STAGE)) \
			FLAT_BANK_PARASITICS="$(call flat_kind,kpd_bank,$(CHECKS_FLAT_BANK_STAGE))" \
			$(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1; \
		status=$$?; \
		grep -E '^FLAT' $$log | grep -v -E '^FLAT (parasitics|clocks|PATH)' ; \
		grep -E '^FLAT PATH' $$log | head -n 10; \
		if [ $$status -ne 0 ] || ! grep -q '^FLAT PASS' $$log; then failed="$$failed $$mode/$$corner"; fi; \
	done; done; \
	grep -h -E '^FLAT (parasitics|clocks)' $(CHECKS_DIR)/flat/time_func_SS.log; \
	test -z "$$failed" || { echo "flat timing failed in$$failed, see $(CHECKS_DIR)/flat"; exit 1; }

# The tables of runs/tables are written from the reports of the last layouts
# and sign-off runs, and fail when one of them is missing or out of date.
# The counter-clear top's stages before the ECO are read from the base top.
# The compact levels run the base scripts but have stages of their own.
.PHONY: tables
tables:
	$(PYTHON) scripts/tables.py all --level kpd_bank --level kpd_top --level kpd_top_count_clear \
		--level kpd_bank_1100 --level kpd_top_1100 --level kpd_top_1100_id \
		--level kpd_bank_compact --level kpd_top_compact --build build \
		--signoff $(CHECKS_SIGNOFF_DIR) --designs designs --out runs/tables

# Starting utilization of the partition, and outline and channels of the top,
# against each level's flow settings: the base level's, then its own.
checks_flow_configs = --config flow/$1/config.tcl $(addprefix --config ,$(filter-out flow/$1/config.tcl,\
	$(wildcard flow/$(if $(filter kpd_top,$1),$(CHECKS_TOP),$(CHECKS_BANK))/config.tcl)))
CHECKS_BANK_START ?= $(CHECKS_BANK_BUILD)/3_scan.figures

.PHONY: checks-floorplan checks-floorplan-kpd_bank checks-floorplan-kpd_top checks-feeds checks-setup
checks-floorplan: checks-floorplan-kpd_bank checks-floorplan-kpd_top

checks-floorplan-kpd_bank:
	@$(call checks_run,$(PYTHON) scripts/figures.py floorplan --level $(call checks_label,kpd_bank) \
		--def $(CHECKS_BANK_BUILD)/$(CHECKS_FIGURES_STAGE).def $(call checks_flow_configs,kpd_bank) \
		--start $(CHECKS_BANK_START),$(CHECKS_DIR)/figures/floorplan_kpd_bank.txt)

checks-floorplan-kpd_top:
	@$(call checks_run,$(PYTHON) scripts/figures.py floorplan --level $(call checks_label,kpd_top) \
		--def $(CHECKS_TOP_BUILD)/$(CHECKS_FIGURES_STAGE).def $(call checks_flow_configs,kpd_top) \
		--lef $(CHECKS_BANK_BUILD)/views/kpd_bank.lef --partition kpd_bank,$(CHECKS_DIR)/figures/floorplan_kpd_top.txt)

# feed points of each rail of the top, as its grid stage wrote them for
# sign-off's drop analysis
CHECKS_TOP_SOURCES ?= $(CHECKS_TOP_BUILD)/power_sources.toml
checks-feeds:
	@$(call checks_run,$(PYTHON) scripts/figures.py feeds --level $(call checks_label,kpd_top) \
		--sources $(CHECKS_TOP_SOURCES) --def $(CHECKS_TOP_BUILD)/$(CHECKS_FIGURES_STAGE).def \
		$(call checks_flow_configs,kpd_top),$(CHECKS_DIR)/figures/feeds.txt)

# The checks read the LEF, Liberty and RC files of CHECKS_SETUP, which must
# be the set-up that laid out both levels. One with more Vts than the
# layout's would pass them all, since every cell is still found.
checks-setup:
	@$(call checks_run,$(PYTHON) scripts/setup_match.py --level $(call checks_label,kpd_bank) --setup $(CHECKS_SETUP) \
		--stamp $(CHECKS_BANK_BUILD)/$(CHECKS_FIGURES_STAGE).sha256 --build $(CHECKS_BUILD) \
		&& $(PYTHON) scripts/setup_match.py --level $(call checks_label,kpd_top) --setup $(CHECKS_SETUP) \
		--stamp $(CHECKS_TOP_BUILD)/$(CHECKS_FIGURES_STAGE).sha256 --build $(CHECKS_BUILD),$(CHECKS_DIR)/setup.txt)

checks: checks-scan checks-reset checks-figures checks-flat-timing $(if $(filter final,$(CHECKS_STAGE)),checks-figures-routed) \
	$(if $(checks_compact),checks-setup checks-floorplan checks-feeds)

# each script fails on its bad inputs in tests/cases; flat timing reads the
# Liberty lists of both grades' set-ups
checks-test: $(KPD_SETUP)/setup.json
	$(PYTHON) -m pytest -q tests/test_scripts_scan.py tests/test_scripts_reset.py tests/test_scripts_figures.py \
		tests/test_scripts_flat.py tests/test_scripts_stacks.py tests/test_scripts_power.py tests/test_scripts_settings.py \
		tests/test_scripts_setup.py

endif
