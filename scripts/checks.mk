PYTHON ?= python3
OPENROAD ?= openroad -threads 4 -no_splash -exit
STA ?= sta -threads 4 -no_splash -exit

CHECKS := build/checks
CHECK_BANK := build/l2c_bank
CHECK_TOP := build/l2c

# The checks read what the flow has built and never rebuild it, so they name no flow target as a prerequisite.
# A missing input fails the check.

.PHONY: own-checks reset-x reset-x-fails scan-shift scan-shift-bank scan-shift-top scan-shift-fails \
	insertion-delay insertion-delay-bank insertion-delay-top trunk-rule trunk-rule-fails utilization utilization-fails flat-timing \
	strict-antenna strict-antenna-fails

own-checks: reset-x reset-x-fails scan-shift scan-shift-fails insertion-delay trunk-rule trunk-rule-fails \
	utilization utilization-fails flat-timing strict-antenna strict-antenna-fails

# Run a check on a bad input, and pass only if it fails with the expected message.
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(1) > $(CHECKS)/$(2).log 2>&1; then cat $(CHECKS)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -qF -- "$(3)" $(CHECKS)/$(2).log || { cat $(CHECKS)/$(2).log; echo "$(2): no message '$(3)'"; exit 1; }
endef

# RESET-X
# Icarus 13 rejects the RTL's variable indices into packed struct arrays, so by default it simulates the RTL as
# read_slang elaborates it. RESET_X_READER=icarus has Icarus read the RTL itself.
RESET_X_READER ?= yosys

reset-x:
	$(PYTHON) scripts/check_reset_x.py --design designs/l2c.json --reader $(RESET_X_READER) --work $(CHECKS)/reset_x

reset-x-fails:
	$(call expect_failure,$(PYTHON) scripts/check_reset_x.py --design tests/cases/reset_x_unknown/design.json \
		--work $(CHECKS)/reset_x_fails,reset-x-fails,control output in_ready is unknown after reset)
	@echo "reset-x-fails: the unreset ready flag was found as expected"

# SCAN-SHIFT
# Each level's final netlist once it has one, and a netlist written from its placed database before. The top is
# simulated with the bank's netlist under each bank instance.
# Each level's final netlist is its last ECO round's.
final_name = $(if $(filter %l2c_bank,$(1)),$(BANK_SIGNED),$(TOP_SIGNED))
stage_of = $(if $(wildcard $(1)/$(call final_name,$(1)).v),final,place)
netlist_of = $(if $(wildcard $(1)/$(call final_name,$(1)).v),$(1)/$(call final_name,$(1)).v,$(CHECKS)/scan_shift/$(notdir $(1)).place.v)
write_placed_netlist = $(if $(filter place,$(call stage_of,$(1))),DATABASE=$(1)/3_place.odb \
	NETLIST=$(call netlist_of,$(1)) $(OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/scan_shift/$(notdir $(1)).netlist.log,true)

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank:
	@mkdir -p $(CHECKS)/scan_shift
	$(call write_placed_netlist,$(CHECK_BANK))
	$(PYTHON) scripts/check_scan_shift.py --top l2c_bank --stage $(call stage_of,$(CHECK_BANK)) \
		--netlist $(call netlist_of,$(CHECK_BANK)) --report l2c_bank=$(CHECK_BANK)/reports/scan_chains.txt \
		--clock clk_core --high rst_n --work $(CHECKS)/scan_shift/l2c_bank

scan-shift-top: scan-shift-bank
	$(call write_placed_netlist,$(CHECK_TOP))
	$(PYTHON) scripts/check_scan_shift.py --top l2c --stage "$(call stage_of,$(CHECK_TOP)), bank $(call stage_of,$(CHECK_BANK))" \
		--netlist $(call netlist_of,$(CHECK_TOP)) --netlist $(call netlist_of,$(CHECK_BANK)) \
		--report l2c=$(CHECK_TOP)/reports/scan_chains.txt --report l2c_bank=$(CHECK_BANK)/reports/scan_chains.txt \
		--clock clk_core --clock clk_reg --high rst_core_n --high rst_reg_n --work $(CHECKS)/scan_shift/l2c

scan-shift-fails:
	$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py --top scan_pair \
		--netlist tests/cases/scan_shift_broken_chain/scan_pair.v \
		--report scan_pair=tests/cases/scan_shift_broken_chain/scan_chains.txt --clock clk_core --high rst_n \
		--work $(CHECKS)/scan_shift_fails,scan-shift-fails,chain 1 breaks after chain1.first)
	@grep -qF "chain 1: the pattern does not emerge at scan_out[1] after 3 cycles" $(CHECKS)/scan-shift-fails.log \
		|| { cat $(CHECKS)/scan-shift-fails.log; echo "scan-shift-fails: the simulation passed the broken chain"; exit 1; }
	@grep -qF "chain 0: 67 bits emerge at scan_out[0] after 2 cycles" $(CHECKS)/scan-shift-fails.log \
		|| { cat $(CHECKS)/scan-shift-fails.log; echo "scan-shift-fails: the whole chain did not pass"; exit 1; }
	@echo "scan-shift-fails: the broken chain was found by trace and by simulation as expected"

# INSERTION-DELAY
# Each level from its latest database after the tree, with that stage's parasitics where the flow extracted them.
# The top counts the banks' latency from their timing views until both levels are final, and is then read flat.
latest_tree = $(firstword $(wildcard $(1)/$(call final_name,$(1)).odb $(1)/5_route.odb $(1)/4_cts.odb) $(1)/4_cts.odb)
both_final = $(and $(wildcard $(CHECK_TOP)/$(TOP_SIGNED).v),$(wildcard $(CHECK_TOP)/$(TOP_SIGNED).spef),\
	$(wildcard $(CHECK_BANK)/$(BANK_SIGNED).v),$(wildcard $(CHECK_BANK)/$(BANK_SIGNED).spef))
insertion_database = DATABASE=$(call latest_tree,$(1)) SPEF=$(wildcard $(patsubst %.odb,%.spef,$(call latest_tree,$(1))))

insertion-delay: insertion-delay-bank insertion-delay-top

# The slow corner is judged, and the fast corner is read for the integration notes. A bank read from its database
# at fast takes sign-off's fast extraction of the signed bank where it exists.
bank_spef = $(if $(filter fast,$(1)),$(or $(wildcard $(CHECK_BANK)/parasitics_$(BANK_SIGNED)/parasitics/$(call kit_corner,fast).spef),\
	$(wildcard $(patsubst %.odb,%.spef,$(call latest_tree,$(CHECK_BANK))))),$(wildcard $(patsubst %.odb,%.spef,$(call latest_tree,$(CHECK_BANK)))))

define insertion_bank
	BLOCK=l2c_bank INSERTION_CORNER=$(1) DATABASE=$(call latest_tree,$(CHECK_BANK)) SPEF=$(call bank_spef,$(1)) \
		OUT=$(CHECKS)/insertion_delay/l2c_bank$(2).txt $(OPENROAD) scripts/check_insertion_delay.tcl \
		> $(CHECKS)/insertion_delay/l2c_bank$(2).log 2>&1 || { grep -v "^Warning" $(CHECKS)/insertion_delay/l2c_bank$(2).log | tail -30; exit 1; }
	@tail -1 $(CHECKS)/insertion_delay/l2c_bank$(2).txt
endef

define insertion_top
	BLOCK=l2c INSERTION_CORNER=$(1) OUT=$(CHECKS)/insertion_delay/l2c$(2).txt \
		$(if $(both_final),$(STA),$(call insertion_database,$(CHECK_TOP)) $(OPENROAD)) scripts/check_insertion_delay.tcl \
		> $(CHECKS)/insertion_delay/l2c$(2).log 2>&1 || { grep -v "^Warning" $(CHECKS)/insertion_delay/l2c$(2).log | tail -30; exit 1; }
	@tail -1 $(CHECKS)/insertion_delay/l2c$(2).txt
endef

insertion-delay-bank:
	@mkdir -p $(CHECKS)/insertion_delay
	$(call insertion_bank,slow,)
	$(call insertion_bank,fast,.fast)

insertion-delay-top:
	@mkdir -p $(CHECKS)/insertion_delay
	$(call insertion_top,slow,)
	$(call insertion_top,fast,.fast)

# TRUNK-RULE
# Each level's routed database. Both levels' reports go into build/checks/trunk_rule.txt. The release carries each
# level's report on its signed database, written by flow/release.mk.
TOP_TRUNK_OPTIONS = --clock clk_core --clock clk_reg --lef $(CHECK_BANK)/views/l2c_bank.lef \
	--liberty $(CHECK_BANK)/views/l2c_bank_slow.lib
trunk_source = $(if $(wildcard $(1)/$(call final_name,$(1)).def),--def $(1)/$(call final_name,$(1)).def,--database $(1)/5_route.odb)

trunk-rule:
	@mkdir -p $(CHECKS)/trunk_rule
	@status=0; \
	$(PYTHON) scripts/check_trunk_rule.py $(call trunk_source,$(CHECK_BANK)) --clock clk_core \
		--out $(CHECKS)/trunk_rule/l2c_bank.txt || status=1; \
	$(PYTHON) scripts/check_trunk_rule.py $(call trunk_source,$(CHECK_TOP)) $(TOP_TRUNK_OPTIONS) \
		--out $(CHECKS)/trunk_rule/l2c.txt || status=1; \
	cat $(CHECKS)/trunk_rule/l2c_bank.txt $(CHECKS)/trunk_rule/l2c.txt > $(CHECKS)/trunk_rule.txt; \
	exit $$status

trunk-rule-fails:
	$(call expect_failure,$(PYTHON) scripts/check_trunk_rule.py --def tests/cases/trunk_rule_metal3/clock_tree.def \
		--clock clk_core --out $(CHECKS)/trunk_rule_fails.txt,trunk-rule-fails,layer root_out wire on Metal3)
	@grep -qF "trunk-rule: FAIL 1 trunk segments lie outside Metal4 and Metal5" $(CHECKS)/trunk-rule-fails.log \
		|| { cat $(CHECKS)/trunk-rule-fails.log; echo "trunk-rule-fails: no verdict on the Metal3 trunk"; exit 1; }
	@echo "trunk-rule-fails: the trunk on Metal3 was found as expected"

# UTILIZATION
# The specification's figure is taken on the routed bank. Before routing the latest database stands in, and the
# report says so.
UTILIZATION_DB = $(firstword $(wildcard $(CHECK_BANK)/$(BANK_SIGNED).odb $(CHECK_BANK)/6_final.odb $(CHECK_BANK)/5_route.odb $(CHECK_BANK)/4_cts.odb \
	$(CHECK_BANK)/3_place.odb) $(CHECK_BANK)/$(BANK_SIGNED).odb)

utilization:
	$(PYTHON) scripts/check_utilization.py --block l2c_bank --database $(UTILIZATION_DB) --out $(CHECKS)/utilization.txt

utilization-fails:
	$(call expect_failure,$(PYTHON) scripts/check_utilization.py --block l2c_bank \
		--def tests/cases/utilization_low/l2c_bank.def,utilization-fails,is outside 52 +- 2%)
	@echo "utilization-fails: the nearly empty bank was rejected as expected"

# FLAT-TIMING
flat-timing:
	STA="$(STA)" $(PYTHON) scripts/check_flat_timing.py --work $(CHECKS)/flat_timing --out $(CHECKS)/flat_timing.txt

# STRICT-ANTENNA
# The top's GDS, banks included, through a copy of the kit's antenna deck that gives no credit for a diode joined
# only by a higher metal. It takes about 25 minutes. Each marker over the limit is traced through the routed DEF
# files of both levels to its cell and input nets.
# The check reruns only when its inputs' contents change, so that it can run beside the top's sign-off.
$(CHECKS)/stamps/strict_antenna: FORCE
	@$(STAMP) $@ $(CHECK_TOP)/$(TOP_SIGNED).gds $(CHECK_TOP)/$(TOP_SIGNED).def $(CHECK_BANK)/$(BANK_SIGNED).def \
		scripts/check_strict_antenna.py

$(CHECKS)/strict_antenna.status: $(CHECKS)/stamps/strict_antenna
	$(PYTHON) scripts/check_strict_antenna.py --gds $(CHECK_TOP)/$(TOP_SIGNED).gds --top l2c --work $(CHECKS)/strict_antenna \
		--def $(CHECK_TOP)/$(TOP_SIGNED).def --block l2c_bank=$(CHECK_BANK)/$(BANK_SIGNED).def --threads 4 \
		--out $(CHECKS)/strict_antenna.txt; echo $$? > $@

strict-antenna: $(CHECKS)/strict_antenna.status
	@cat $(CHECKS)/strict_antenna.txt
	@test "$$(cat $<)" = 0

# A 1 mm Metal2 wire on an inverter input, with a diode that only Metal3 joins, passes the kit's deck and must fail
# the strict copy, with all 12 markers traced into the turned block to the inverter. The case's GDS is drawn from
# the kit's cells at run time.
STRICT_ANTENNA_CASE := tests/cases/strict_antenna_long_wire

strict-antenna-fails:
	@mkdir -p $(CHECKS)/strict_antenna_fails
	$(PYTHON) $(STRICT_ANTENNA_CASE)/long_wire.py --out $(CHECKS)/strict_antenna_fails/long_wire.gds
	$(call expect_failure,$(PYTHON) scripts/check_strict_antenna.py --gds $(CHECKS)/strict_antenna_fails/long_wire.gds \
		--top long_wire --def $(STRICT_ANTENNA_CASE)/long_wire.def \
		--block long_wire_block=$(STRICT_ANTENNA_CASE)/long_wire_block.def --threads 2 \
		--work $(CHECKS)/strict_antenna_fails --out $(CHECKS)/strict_antenna_fails.txt,strict-antenna-fails,strict-antenna: FAIL 12 markers over a ratio of 220)
	@test "$$(grep -cF 'u_block/u_inverter (sg13g2_inv_1) A=long_wire at' $(CHECKS)/strict_antenna_fails.txt)" = 12 \
		|| { cat $(CHECKS)/strict_antenna_fails.txt; echo "strict-antenna-fails: the markers were not traced to the inverter"; exit 1; }
	@echo "strict-antenna-fails: the long wire was rejected and traced to its inverter as expected"

# FLOORPLAN OF THE TOP
# The top's placed database against the specification's floorplan. The bank's own check runs in CI from the flow.
.PHONY: check-floorplan-top check-floorplan-top-fails

own-checks: check-floorplan-top check-floorplan-top-fails

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --block l2c --database $(CHECK_TOP)/3_place.odb --lef $(CHECK_BANK)/views/l2c_bank.lef

# The plan as the specification draws it must pass, and the same plan with one core 2 pin on the west side must not.
check-floorplan-top-fails:
	$(PYTHON) scripts/check_floorplan.py --block l2c --def tests/cases/floorplan_top_plan/l2c.def \
		--lef tests/cases/floorplan_top_plan/l2c_bank.lef
	$(call expect_failure,$(PYTHON) scripts/check_floorplan.py --block l2c --def tests/cases/floorplan_top_wrong_side/l2c.def \
		--lef tests/cases/floorplan_top_wrong_side/l2c_bank.lef,check-floorplan-top-fails,pin core2_snp_valid (core 2) is on the west side)
	@echo "check-floorplan-top-fails: the core 2 pin on the west side was rejected as expected"

# MUTANT PROOFS
# Survivors 19, 20 and 29 of the bank's mutant draw are proved equivalent on copies of rtl/ that hold the mutant's
# version of the signal beside the design's. The same harness with a planted fault must fail.
.PHONY: mutant-proofs

own-checks: mutant-proofs

SBY ?= sby
MUTANT_CASE := tests/cases/mutant_equivalence
MUTANT_PROOFS := $(CHECKS)/mutant_proofs
SBY_FAILED := DONE (FAIL, rc=2)

define mutant_proof
	$(PYTHON) $(MUTANT_CASE)/prepare.py --mutant $(1) --work $(MUTANT_PROOFS)/mutant$(1)
	@(cd $(MUTANT_PROOFS)/mutant$(1) && $(SBY) -f mutant$(1).sby proof) > $(MUTANT_PROOFS)/mutant$(1)_proof.log 2>&1 \
		|| { tail -30 $(MUTANT_PROOFS)/mutant$(1)_proof.log; echo "mutant-proofs: mutant $(1) is not proved"; exit 1; }
	@grep -F "returned PASS" $(MUTANT_PROOFS)/mutant$(1)_proof.log
	$(call expect_failure,(cd $(MUTANT_PROOFS)/mutant$(1) && $(SBY) -f mutant$(1).sby fault),mutant_proofs/mutant$(1)_fault,$(SBY_FAILED))
	@grep -F "failed assertion" $(MUTANT_PROOFS)/mutant$(1)_fault.log
endef

mutant-proofs:
	$(call mutant_proof,19)
	$(call mutant_proof,20)
	$(call mutant_proof,29)
	@echo "mutant-proofs: mutants 19, 20 and 29 proved, and each harness failed with its planted fault as expected"

# REGISTER CROSSING
# The harness in tb/crossing runs csr and reg_port as l2c wires them, on one formal step, and every flop may see
# its D pin as it was one or two steps before its edge. The crossing in rtl/ must keep each rule, and the copy in
# tests/cases whose reset flags reach D pins directly must break one. It takes about 10 minutes at 4 threads.
# Task repeat asks that a command in flight when rst_core_n falls be performed again before reg_ack rises, which no
# synchronized reset flag can give. It must keep failing at that assertion, and the README lists it as a weakness:
# reg_port raises reg_ack at the second clk_reg edge after the fall for a command that the csr performed before it.
# Section Resets of Interface of the L2 controller allows that in the first two or three edges, and task
# repeat_seen checks the rule as it stands there.
.PHONY: register-crossing

own-checks: register-crossing

CROSSING := $(CHECKS)/register_crossing
CROSSING_CASE := tests/cases/register_crossing_unmended
CROSSING_PASSES := proof register take_once take_fields acknowledge read_data_low read_data_high repeat_seen
CROSSING_FAILS := reach_core_reset:reach_core_reset reach_register_reset:reach_register_reset \
	repeat:acknowledge_after_core_reset

register-crossing:
	@mkdir -p $(CROSSING)
	$(PYTHON) tb/crossing/prepare.py --case $(CROSSING_CASE) --work $(CROSSING)/unmended > $(CROSSING)/unmended_prepare.log
	$(call expect_failure,(cd $(CROSSING)/unmended && $(SBY) -f register_crossing.sby register),register_crossing/unmended,$(SBY_FAILED))
	@grep -F "failed assertion" $(CROSSING)/unmended.log
	$(PYTHON) tb/crossing/prepare.py --work $(CROSSING)/mended > $(CROSSING)/mended_prepare.log
	-@(cd $(CROSSING)/mended && $(SBY) -j 4 -f register_crossing.sby) > $(CROSSING)/mended.log 2>&1
	@status=0; \
	for task in $(CROSSING_PASSES); do \
		log=$(CROSSING)/mended/register_crossing_$$task/logfile.txt; \
		grep -F "DONE (PASS, rc=0)" $$log || { grep -hF "summary:   failed" $$log; \
			echo "register-crossing: task $$task did not pass"; status=1; }; \
	done; \
	for pair in $(CROSSING_FAILS); do \
		task=$${pair%%:*}; assertion=$${pair#*:}; \
		log=$(CROSSING)/mended/register_crossing_$$task/logfile.txt; \
		grep -F "failed assertion register_crossing.$$assertion " $$log \
			|| { echo "register-crossing: task $$task did not fail at $$assertion"; status=1; }; \
	done; \
	exit $$status
	@echo "register-crossing: the crossing kept every rule of section Resets, task repeat found the acknowledge window, and the crossing with reset flags split a command as expected"
