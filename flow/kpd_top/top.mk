ifndef KPD_TOP_MK
KPD_TOP_MK := 1

include tools/tools.mk

TOP_BUILD := build/kpd_top
TOP_NETLIST ?= build/synth/kpd_top/synth.v
TOP_BANK_VIEWS ?= build/kpd_bank/views
TOP_THREADS := 4
TOP_SCRIPTS := flow/common/procs.tcl flow/kpd_top/config.tcl
TOP_INPUTS := $(TOP_NETLIST) $(TOP_BANK_VIEWS)/kpd_bank.lef $(TOP_BANK_VIEWS)/kpd_bank_ss.lib \
	constraints/kpd_top.sdc $(KPD_SETUP)/setup.json

TOP_ENV := BUILD_DIR=$(TOP_BUILD) SETUP_DIR=$(KPD_SETUP) FLOW_THREADS=$(TOP_THREADS) \
	FLOW_SDC=constraints/kpd_top.sdc FLOW_NETLIST=$(TOP_NETLIST) FLOW_BANK_VIEWS=$(TOP_BANK_VIEWS) KPD_MODE=func

# one stage: its script, log and wall time; a failed stage leaves no database
define top_stage
	@test -n "$(PNR)" || { echo "no place and route command: tools/tools.mk sets PNR"; exit 1; }
	@mkdir -p $(TOP_BUILD)
	@echo "kpd_top $(1)"
	@rm -f $@
	@start=$$(date +%s); \
		$(TOP_ENV) $(PNR) -exit flow/kpd_top/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
		|| { tail -n 30 $(TOP_BUILD)/$(1).log; rm -f $@; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" > $(TOP_BUILD)/$(1).time
	@test -s $@ || { echo "$@ was not written"; exit 1; }
endef

.PHONY: kpd_top-floorplan kpd_top-pdn kpd_top-place kpd_top-picture kpd_top-check kpd_top-early

kpd_top-floorplan: $(TOP_BUILD)/1_floorplan.odb
kpd_top-pdn: $(TOP_BUILD)/2_pdn.odb
kpd_top-place: $(TOP_BUILD)/4_place.odb
kpd_top-picture: $(TOP_BUILD)/4_place.png

$(TOP_BUILD)/1_floorplan.odb: flow/kpd_top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_INPUTS)
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_pdn.odb: flow/kpd_top/pdn.tcl $(TOP_BUILD)/1_floorplan.odb $(TOP_SCRIPTS)
	$(call top_stage,pdn)

$(TOP_BUILD)/3_scan.odb: flow/kpd_top/scan.tcl flow/common/scan_swap.tcl $(TOP_BUILD)/2_pdn.odb $(TOP_SCRIPTS)
	$(call top_stage,scan)

$(TOP_BUILD)/4_place.odb: flow/kpd_top/place.tcl flow/common/scan_stitch.tcl $(TOP_BUILD)/3_scan.odb $(TOP_SCRIPTS)
	$(call top_stage,place)

$(TOP_BUILD)/4_place.def: $(TOP_BUILD)/4_place.odb

# pictures come from OpenROAD itself, which cannot read the router's database
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/kpd_top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/kpd_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

kpd_top-check: $(TOP_BUILD)/4_place.def
	@lefs=$$(sed -n 's/^KPD_TECH_LEF := //p; s/^KPD_CELL_LEF_[A-Z]* := //p; s/^KPD_MACRO_LEFS := //p' $(KPD_SETUP)/setup.mk); \
		test -n "$$lefs" || { echo "$(KPD_SETUP)/setup.mk: no LEF files"; exit 1; }; \
		$(PYTHON) flow/check_layout.py --def $< --config flow/kpd_top/config.tcl \
		--figures $(TOP_BUILD)/1_floorplan.figures --chains $(TOP_BUILD)/scan_chains.txt \
		$$(for lef in $$lefs $(TOP_BANK_VIEWS)/kpd_bank.lef; do printf -- '--lef %s ' $$lef; done)

kpd_top-early: $(TOP_BUILD)/4_place.def
	signoff run signoff/kpd_top.toml -j $(TOP_THREADS) --early $< --out $(TOP_BUILD)/early

endif
