export TMPDIR ?= /tmp
PYTHON ?= python3
OPENROAD ?= openroad -threads 4 -no_splash -exit
# Thread counts are pinned, since the placer and the routers give other results at another count.
BANK_OPENROAD ?= openroad -threads 8 -no_splash -exit
TOP_OPENROAD ?= openroad -threads 4 -no_splash -exit
TOP_ROUTE_OPENROAD ?= openroad -threads 8 -no_splash -exit
ECO_OPENROAD ?= openroad -threads 8 -no_splash -exit
YOSYS ?= yosys
STAMP = $(PYTHON) scripts/stamp.py

KIT := build/kit
BANK := build/l2c_bank
TOP := build/l2c

KIT_FILES := $(KIT)/kit.tcl $(KIT)/grade.tcl $(KIT)/trunk_rule.tcl
PYTHON_EXE ?= python3
KIT_LEFS = $(shell sed -n 's/^set kit_\(tech_lef\|cell_lef\) //p; s/^set kit_sram_lefs {\(.*\)}/\1/p' $(KIT)/kit.tcl 2>/dev/null)
KIT_GDS = $(shell sed -n 's/^set kit_cell_gds //p; s/^set kit_sram_gds {\(.*\)}/\1/p' $(KIT)/kit.tcl 2>/dev/null)
BANK_STREAM = $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds))
LIB_RTL := $(wildcard rtl/lib/*.sv)
BANK_RTL := $(LIB_RTL) $(wildcard rtl/bank/*.sv)
TOP_RTL := $(BANK_RTL) $(wildcard rtl/top/*.sv)
ROLES := slow typical fast
BANK_VIEWS := $(BANK)/views/l2c_bank.lef $(foreach role,$(ROLES),$(BANK)/views/l2c_bank_$(role).lib)

.PHONY: FORCE kit bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-eco bank-views top-eco \
	top-synth top-floorplan top-place top-cts top-grt top-route top-final top-parasitics ci-flow check-floorplan \
	check-floorplan-fails

# Run a stage, keeping its log, and show the log's end when it fails.
define run_stage
	@mkdir -p $(dir $(2))logs
	@echo "$(2): $(1)"
	@$(1) > $(dir $(2))logs/$(notdir $(2)).log 2>&1 || { tail -40 $(dir $(2))logs/$(notdir $(2)).log; exit 1; }
endef

# KIT
kit: $(KIT)/kit.tcl

$(KIT)/stamps/grade: FORCE
	@$(STAMP) $@ scripts/grade_kit.py --value "$(PDK_ROOT)" --value "$(FLOW_HOME)"

$(KIT_FILES) &: $(KIT)/stamps/grade
	$(PYTHON) scripts/grade_kit.py --out $(KIT)

# BANK
FLOW_COMMON := flow/lib/common.tcl flow/lib/parasitics.tcl flow/lib/report.tcl $(KIT_FILES)
STREAM_GDS = $(PYTHON_EXE) scripts/stream_gds.py --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
LAYOUT_IMAGE = $(PYTHON_EXE) scripts/layout_image.py --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BANK_SETTINGS := flow/l2c_bank/setup.tcl constraints/l2c_bank.func.sdc

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-place: $(BANK)/3_place.odb
bank-views: $(BANK)/views/l2c_bank.lef

$(BANK)/stamps/1_synth: $(KIT_FILES) FORCE
	@$(STAMP) $@ $(BANK_RTL) flow/lib/synth.tcl flow/lib/abc.script flow/l2c_bank/setup.tcl $(KIT_FILES)

$(BANK)/1_synth.v: $(BANK)/stamps/1_synth
	$(call run_stage,BLOCK=l2c_bank $(YOSYS) -c flow/lib/synth.tcl,$@)

$(BANK)/stamps/2_floorplan: $(BANK)/1_synth.v $(KIT_FILES) FORCE
	@$(STAMP) $@ $(BANK)/1_synth.v flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/l2c_bank/floorplan.tcl \
		flow/l2c_bank/pins.tcl flow/l2c_bank/pdn.tcl $(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK)/2_floorplan.odb: $(BANK)/stamps/2_floorplan
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/floorplan.tcl,$@)

$(BANK)/stamps/3_place: $(BANK)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BANK)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl flow/l2c_bank/pins.tcl \
		$(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK)/3_place.odb: $(BANK)/stamps/3_place
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/place.tcl,$@)

$(BANK)/stamps/4_cts: $(BANK)/3_place.odb FORCE
	@$(STAMP) $@ $(BANK)/3_place.odb flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/leaves.tcl $(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK)/4_cts.odb: $(BANK)/stamps/4_cts
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/cts.tcl,$@)

$(BANK)/stamps/5_1_grt: $(BANK)/4_cts.odb FORCE
	@$(STAMP) $@ $(BANK)/4_cts.odb flow/lib/grt.tcl flow/lib/block_antennas.tcl $(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK)/5_1_grt.odb: $(BANK)/stamps/5_1_grt
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/grt.tcl,$@)

# The trunks route alone first and are then held while every other net routes (runs/trunk_first_route.rst).
ROUTE_FILES := flow/lib/route_trunks.tcl flow/lib/route.tcl flow/lib/def_session.tcl flow/lib/eco.tcl flow/lib/clock.tcl \
	flow/lib/guides.tcl

$(BANK)/stamps/5_route: $(BANK)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BANK)/5_1_grt.odb $(ROUTE_FILES) $(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK)/5_route.odb: $(BANK)/stamps/5_route
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/route_trunks.tcl,$(BANK)/5_0_trunks.odb)
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/route.tcl,$@)

$(BANK)/stamps/6_final: $(BANK)/5_route.odb FORCE
	@$(STAMP) $@ $(BANK)/5_route.odb flow/lib/final.tcl scripts/stream_gds.py scripts/layout_image.py $(BANK_SETTINGS) \
		$(FLOW_COMMON)

$(BANK)/6_final.odb $(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.spef $(BANK)/6_final.gds &: $(BANK)/stamps/6_final
	$(call run_stage,BLOCK=l2c_bank $(BANK_OPENROAD) flow/lib/final.tcl,$(BANK)/6_final.odb)
	$(call run_stage,$(STREAM_GDS) --def $(BANK)/6_final.def --top l2c_bank $(BANK_STREAM) --out $(BANK)/6_final.gds,$(BANK)/6_final.gds)
	$(call run_stage,$(LAYOUT_IMAGE) --gds $(BANK)/6_final.gds --out $(BANK)/reports/6_final.layout.png \
		--congestion $(BANK)/reports/5_1_grt.congestion.rpt,$(BANK)/reports/6_final.layout.png)

bank-cts: $(BANK)/4_cts.odb
bank-grt: $(BANK)/5_1_grt.odb
bank-route: $(BANK)/5_route.odb
bank-final: $(BANK)/6_final.gds

# ECO
# A round on a routed database repairs on the sign-off extraction of the database before it. The repair and
# legalization run on the database, and the detailed route in a session read from its DEF with the routed
# clock nets held (runs/bank_eco.rst). Arguments: folder, block, database before, database after, settings,
# stream options.
ECO_FILES = $(foreach ext,odb def v spef gds,$(1)/$(2).$(ext))

# The sign-off configuration counts without its stage line, which names the signed round and changes with it.
# The seventh argument names the edit script, flow/lib/eco_repair.tcl unless given.
define eco_round
$(1)/stamps/$(4): $(1)/$(3).odb FORCE
	@$$(STAMP) $$@ $(1)/$(3).odb $(1)/$(3).gds $(or $(7),flow/lib/eco_repair.tcl) flow/lib/eco_session.tcl flow/lib/eco_handover.tcl \
		flow/lib/eco_route.tcl flow/lib/def_session.tcl flow/lib/eco.tcl \
		scripts/stream_gds.py --text signoff/$(2).toml --ignore '^stage = ' $$($(5)) $$(FLOW_COMMON)

$(call ECO_FILES,$(1),$(4)) &: $(1)/stamps/$(4)
	$$(call run_stage,signoff run signoff/$(2).toml --only parasitics -D stage=$(3) -j 4 --out $(1)/parasitics_$(3),$(1)/parasitics_$(3))
	$$(call run_stage,BLOCK=$(2) ECO_FROM=$(3) ECO_TO=$(4) ECO_PARASITICS=$(1)/parasitics_$(3)/parasitics \
		$$(ECO_OPENROAD) $(or $(7),flow/lib/eco_repair.tcl),$(1)/$(4)_edit.odb)
	$$(call run_stage,BLOCK=$(2) ECO_TO=$(4) $$(ECO_OPENROAD) flow/lib/eco_route.tcl,$(1)/$(4).odb)
	$$(call run_stage,$$(STREAM_GDS) --def $(1)/$(4).def --top $(2) $$($(6)) --out $(1)/$(4).gds,$(1)/$(4).gds)
	$$(call run_stage,$$(LAYOUT_IMAGE) --gds $(1)/$(4).gds --out $(1)/reports/$(4).layout.png \
		--congestion $(1)/reports/5_1_grt.congestion.rpt,$(1)/reports/$(4).layout.png)
endef

# The signed bank is the ECO's database. Its views are written from the sign-off extraction of that database.
BANK_SIGNED := 8_eco
TOP_SIGNED := 11_eco
$(eval $(call eco_round,$(BANK),l2c_bank,6_final,7_eco,BANK_SETTINGS,BANK_STREAM))
# The repair round's detailed route lengthened a net that it had not changed, past the slew limit (net727, run 41),
# so an upsize round follows on sign-off's extraction here too.
$(eval $(call eco_round,$(BANK),l2c_bank,7_eco,8_eco,BANK_SETTINGS,BANK_STREAM,flow/lib/eco_upsize.tcl))

bank-eco: $(BANK)/$(BANK_SIGNED).gds

$(BANK)/stamps/parasitics_$(BANK_SIGNED): $(BANK)/$(BANK_SIGNED).odb FORCE
	@$(STAMP) $@ $(BANK)/$(BANK_SIGNED).odb $(BANK)/$(BANK_SIGNED).gds signoff/l2c_bank.toml

# The list of the extraction's checksums stands for the extraction in the views' stamp.
$(BANK)/parasitics_$(BANK_SIGNED).md5: $(BANK)/stamps/parasitics_$(BANK_SIGNED)
	$(call run_stage,signoff run signoff/l2c_bank.toml --only parasitics -D stage=$(BANK_SIGNED) -j 4 \
		--out $(BANK)/parasitics_$(BANK_SIGNED),$(BANK)/parasitics_$(BANK_SIGNED))
	@cd $(BANK)/parasitics_$(BANK_SIGNED)/parasitics && md5sum *.spef > ../../$(notdir $@)

$(BANK)/stamps/views: $(BANK)/$(BANK_SIGNED).odb $(BANK)/parasitics_$(BANK_SIGNED).md5 FORCE
	@$(STAMP) $@ $(BANK)/$(BANK_SIGNED).odb $(BANK)/parasitics_$(BANK_SIGNED).md5 flow/lib/views.tcl flow/lib/pin_antennas.tcl flow/lib/view_slacks.tcl \
		scripts/derate_view.py $(BANK_SETTINGS) $(FLOW_COMMON)

# Each corner's model has its setup and hold arcs shifted by the grade's derates, which the model leaves out.
define bank_view
	$(call run_stage,BLOCK=l2c_bank STAGE=$(BANK_SIGNED) CORNER_ROLE=$(1) TIMING_MODEL=1 VIEW_PARASITICS=$(BANK)/parasitics_$(BANK_SIGNED)/parasitics \
		$(OPENROAD) flow/lib/views.tcl,$(BANK)/views/$(1).model)
	$(call run_stage,$(PYTHON) scripts/derate_view.py --model $(BANK)/views/l2c_bank_$(1).model.lib \
		--slacks $(BANK)/views/l2c_bank_$(1).slacks --out $(BANK)/views/l2c_bank_$(1).lib,$(BANK)/views/$(1).derate)
endef

$(BANK_VIEWS) &: $(BANK)/stamps/views
	$(call bank_view,slow)
	$(call bank_view,typical)
	$(call bank_view,fast)

# TOP
TOP_SETTINGS := flow/l2c/setup.tcl constraints/l2c.func.sdc

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

$(TOP)/stamps/1_synth: $(KIT_FILES) FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/lib/synth.tcl flow/lib/abc.script flow/l2c/setup.tcl $(KIT_FILES)

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	$(call run_stage,BLOCK=l2c $(YOSYS) -c flow/lib/synth.tcl,$@)

$(TOP)/stamps/2_floorplan: $(TOP)/1_synth.v $(BANK_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(BANK_VIEWS) flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/l2c/floorplan.tcl \
		flow/l2c/pins.tcl flow/l2c/pdn.tcl $(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan
	$(call run_stage,BLOCK=l2c $(TOP_OPENROAD) flow/lib/floorplan.tcl,$@)

$(TOP)/stamps/3_place: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/2_floorplan.odb $(BANK_VIEWS) flow/lib/place.tcl flow/lib/scan.tcl flow/l2c/pins.tcl \
		$(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/3_place.odb: $(TOP)/stamps/3_place
	$(call run_stage,BLOCK=l2c $(TOP_OPENROAD) flow/lib/place.tcl,$@)

$(TOP)/stamps/4_cts: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.odb $(BANK_VIEWS) flow/lib/cts.tcl flow/lib/clock.tcl $(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/4_cts.odb: $(TOP)/stamps/4_cts
	$(call run_stage,BLOCK=l2c $(TOP_OPENROAD) flow/lib/cts.tcl,$@)

$(TOP)/stamps/5_1_grt: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/4_cts.odb flow/lib/grt.tcl flow/lib/block_antennas.tcl $(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/5_1_grt.odb: $(TOP)/stamps/5_1_grt
	$(call run_stage,BLOCK=l2c $(TOP_OPENROAD) flow/lib/grt.tcl,$@)

$(TOP)/stamps/5_route: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt.odb $(ROUTE_FILES) $(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/5_route.odb: $(TOP)/stamps/5_route
	$(call run_stage,BLOCK=l2c $(TOP_ROUTE_OPENROAD) flow/lib/route_trunks.tcl,$(TOP)/5_0_trunks.odb)
	$(call run_stage,BLOCK=l2c $(TOP_ROUTE_OPENROAD) flow/lib/route.tcl,$@)

$(TOP)/stamps/6_final: $(TOP)/5_route.odb $(BANK)/$(BANK_SIGNED).gds FORCE
	@$(STAMP) $@ $(TOP)/5_route.odb $(BANK)/$(BANK_SIGNED).gds flow/lib/final.tcl scripts/stream_gds.py $(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.gds &: $(TOP)/stamps/6_final
	$(call run_stage,BLOCK=l2c $(TOP_OPENROAD) flow/lib/final.tcl,$(TOP)/6_final.odb)
	$(call run_stage,$(STREAM_GDS) --def $(TOP)/6_final.def --top l2c --out $(TOP)/6_final.gds $(TOP_STREAM),$(TOP)/6_final.gds)
	$(call run_stage,$(LAYOUT_IMAGE) --gds $(TOP)/6_final.gds --out $(TOP)/reports/6_final.layout.png \
		--congestion $(TOP)/reports/5_1_grt.congestion.rpt,$(TOP)/reports/6_final.layout.png)

TOP_STREAM = $(BANK_STREAM) --lef $(BANK)/views/l2c_bank.lef --gds $(BANK)/$(BANK_SIGNED).gds
$(eval $(call eco_round,$(TOP),l2c,6_final,7_eco,TOP_SETTINGS,TOP_STREAM))
# The repair round's setup repair removed a buffer on u_bank3/req_wdata[40] after its slew repair (run 42), so an
# upsize round follows on sign-off's extraction.
$(eval $(call eco_round,$(TOP),l2c,7_eco,8_eco,TOP_SETTINGS,TOP_STREAM,flow/lib/eco_upsize.tcl))
# The repair round met setup on its own estimate and missed on sign-off's extraction (top run 46), so a round that
# sizes cells on that extraction follows.
$(eval $(call eco_round,$(TOP),l2c,8_eco,9_eco,TOP_SETTINGS,TOP_STREAM,flow/lib/eco_size_setup.tcl))
# The rebuilt tree clocked the read-data registers of u_mem_arb over 0.5 ns before the mean of the port registers
# (top run 48), so a round that delays their branch follows.
$(eval $(call eco_round,$(TOP),l2c,9_eco,10_eco,TOP_SETTINGS,TOP_STREAM,flow/lib/eco_port_skew.tcl))


# TRUNK ROUND
# An ECO's route reroutes a changed trunk net with the signal layers, and the port-skew round reached its delay
# cell's output on Metal2 and Metal3 outside the cell (top run 49). This round routes each such trunk alone on
# the clock layers and then the signal nets that it freed, as any round's route does. It reads the guides that
# the round before wrote and needs no extraction.
$(TOP)/stamps/11_eco: $(TOP)/10_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/10_eco.def $(TOP)/10_eco.gds $(TOP)/10_eco_edit.guides $(TOP)/10_eco_edit.core \
		flow/lib/eco_trunks.tcl flow/lib/eco_route.tcl flow/lib/def_session.tcl flow/lib/eco.tcl scripts/stream_gds.py \
		$(TOP_SETTINGS) $(FLOW_COMMON)

$(call ECO_FILES,$(TOP),11_eco) &: $(TOP)/stamps/11_eco
	$(call run_stage,BLOCK=l2c ECO_FROM=10_eco ECO_TO=11_eco $(ECO_OPENROAD) flow/lib/eco_trunks.tcl,$(TOP)/11_eco_edit.odb)
	$(call run_stage,BLOCK=l2c ECO_TO=11_eco $(ECO_OPENROAD) flow/lib/eco_route.tcl,$(TOP)/11_eco.odb)
	$(call run_stage,$(STREAM_GDS) --def $(TOP)/11_eco.def --top l2c $(TOP_STREAM) --out $(TOP)/11_eco.gds,$(TOP)/11_eco.gds)
	$(call run_stage,$(LAYOUT_IMAGE) --gds $(TOP)/11_eco.gds --out $(TOP)/reports/11_eco.layout.png \
		--congestion $(TOP)/reports/5_1_grt.congestion.rpt,$(TOP)/reports/11_eco.layout.png)

top-eco: $(TOP)/$(TOP_SIGNED).gds
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.gds
top-parasitics: $(TOP)/parasitics_$(TOP_SIGNED).md5

# The top's release views read sign-off's extraction of the signed top, as the bank's views read the bank's.
$(TOP)/stamps/parasitics_$(TOP_SIGNED): $(TOP)/$(TOP_SIGNED).odb FORCE
	@$(STAMP) $@ $(TOP)/$(TOP_SIGNED).odb $(TOP)/$(TOP_SIGNED).gds signoff/l2c.toml

$(TOP)/parasitics_$(TOP_SIGNED).md5: $(TOP)/stamps/parasitics_$(TOP_SIGNED)
	$(call run_stage,signoff run signoff/l2c.toml --only parasitics -D stage=$(TOP_SIGNED) -j 4 \
		--out $(TOP)/parasitics_$(TOP_SIGNED),$(TOP)/parasitics_$(TOP_SIGNED))
	@cd $(TOP)/parasitics_$(TOP_SIGNED)/parasitics && md5sum *.spef > ../../$(notdir $@)

# CI
ci-flow: $(BANK)/reports/checks.func.txt $(BANK)/reports/checks.shift.txt check-floorplan check-floorplan-fails

$(BANK)/reports/checks.%.txt: $(BANK)/3_place.odb flow/lib/checks.tcl scripts/flow_checks.py constraints/l2c_bank.%.sdc
	BLOCK=l2c_bank $(PYTHON) scripts/flow_checks.py --mode $* --out $@

check-floorplan: $(BANK)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --block l2c_bank --database $(BANK)/3_place.odb

# The check must reject a bank whose tag macro is not mirrored.
check-floorplan-fails: $(KIT_FILES)
	@if $(PYTHON) scripts/check_floorplan.py --block l2c_bank --def tests/cases/floorplan_wrong_orientation/l2c_bank.def \
		--settings tests/cases/floorplan_wrong_orientation/setup.tcl > $(TMPDIR)/check_floorplan_fails.log 2>&1; then \
		echo "check_floorplan.py passed a bank with a wrong macro orientation"; exit 1; \
	fi
	@grep -q "orientation" $(TMPDIR)/check_floorplan_fails.log || { cat $(TMPDIR)/check_floorplan_fails.log; exit 1; }
	@echo "check_floorplan.py rejected the wrong orientation as expected"
