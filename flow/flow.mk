export TMPDIR ?= /tmp
PYTHON ?= python3
OPENROAD ?= openroad -threads 4 -no_splash -exit
YOSYS ?= yosys
STAMP = $(PYTHON) scripts/stamp.py

KIT := build/kit
BANK := build/l2c_bank
TOP := build/l2c

KIT_FILES := $(KIT)/kit.tcl $(KIT)/grade.tcl $(KIT)/trunk_rule.tcl
LIB_RTL := $(wildcard rtl/lib/*.sv)
BANK_RTL := $(LIB_RTL) $(wildcard rtl/bank/*.sv)
TOP_RTL := $(BANK_RTL) $(wildcard rtl/top/*.sv)
ROLES := slow typical fast
BANK_VIEWS := $(BANK)/views/l2c_bank.lef $(foreach role,$(ROLES),$(BANK)/views/l2c_bank_$(role).lib)

.PHONY: FORCE kit bank-synth bank-floorplan bank-place bank-views top-synth top-floorplan top-place \
	ci-flow check-floorplan check-floorplan-fails

# Run a stage, keeping its log, and show the log's end when it fails.
define run_stage
	@mkdir -p $(dir $(2))logs
	@echo "$(2): $(1)"
	@$(1) > $(dir $(2))logs/$(notdir $(2)).log 2>&1 || { tail -40 $(dir $(2))logs/$(notdir $(2)).log; exit 1; }
endef

# KIT
kit: $(KIT)/kit.tcl

$(KIT)/stamps/grade: FORCE
	@$(STAMP) $@ scripts/grade_kit.py --value "$(PDK_ROOT)"

$(KIT_FILES) &: $(KIT)/stamps/grade
	$(PYTHON) scripts/grade_kit.py --out $(KIT)

# BANK
FLOW_COMMON := flow/lib/common.tcl flow/lib/parasitics.tcl $(KIT_FILES)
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
	$(call run_stage,BLOCK=l2c_bank $(OPENROAD) flow/lib/floorplan.tcl,$@)

$(BANK)/stamps/3_place: $(BANK)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BANK)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl flow/l2c_bank/pins.tcl \
		$(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK)/3_place.odb: $(BANK)/stamps/3_place
	$(call run_stage,BLOCK=l2c_bank $(OPENROAD) flow/lib/place.tcl,$@)

$(BANK)/stamps/views: $(BANK)/3_place.odb FORCE
	@$(STAMP) $@ $(BANK)/3_place.odb flow/lib/views.tcl $(BANK_SETTINGS) $(FLOW_COMMON)

$(BANK_VIEWS) &: $(BANK)/stamps/views
	$(call run_stage,BLOCK=l2c_bank CORNER_ROLE=slow TIMING_MODEL=1 $(OPENROAD) flow/lib/views.tcl,$(BANK)/views/slow)
	$(call run_stage,BLOCK=l2c_bank CORNER_ROLE=typical TIMING_MODEL=1 $(OPENROAD) flow/lib/views.tcl,$(BANK)/views/typical)
	$(call run_stage,BLOCK=l2c_bank CORNER_ROLE=fast TIMING_MODEL=1 $(OPENROAD) flow/lib/views.tcl,$(BANK)/views/fast)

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
	$(call run_stage,BLOCK=l2c $(OPENROAD) flow/lib/floorplan.tcl,$@)

$(TOP)/stamps/3_place: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/2_floorplan.odb $(BANK_VIEWS) flow/lib/place.tcl flow/lib/scan.tcl flow/l2c/pins.tcl \
		$(TOP_SETTINGS) $(FLOW_COMMON)

$(TOP)/3_place.odb: $(TOP)/stamps/3_place
	$(call run_stage,BLOCK=l2c $(OPENROAD) flow/lib/place.tcl,$@)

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
