# simulation checks

SIM_CHECKS = build/checks
SIM_CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# scan shift through every chain, on netlists written from the databases
SCAN_PREEQ_DB ?= build/txs_preeq/6_final.odb
SCAN_SHAPER_DB ?= build/txs_shaper/6_final.odb
SCAN_NETLIST = openroad -threads 1 -no_splash -exit scripts/scan_shift/write_netlist.tcl
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --platform $(SIM_CHECKS_PLATFORM) --threads 3

# A database that is missing fails the check instead of a make error about a
# rule, so that every target reports in the same way.
define scan_netlist
	@test -f $(1) || { echo "FAIL scan_shift: no database $(1)"; exit 1; }
	SCAN_DB=$(1) SCAN_NETLIST=$(2) $(SCAN_NETLIST) >$(2).log 2>&1 || { cat $(2).log; echo "FAIL scan_shift: no netlist from $(1)"; exit 1; }
endef

.PHONY: scan-shift-txs_preeq scan-shift-txs_shaper scan-shift-bad
scan-shift-txs_preeq:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@
	$(call scan_netlist,$(SCAN_PREEQ_DB),$(SIM_CHECKS)/$@/txs_preeq.v)
	$(SCAN_SHIFT) --netlist $(SIM_CHECKS)/$@/txs_preeq.v --out $(SIM_CHECKS)/$@ >$(SIM_CHECKS)/$@/check.log 2>&1; \
	status=$$?; cat $(SIM_CHECKS)/$@/check.log; exit $$status

scan-shift-txs_shaper:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@
	$(call scan_netlist,$(SCAN_SHAPER_DB),$(SIM_CHECKS)/$@/txs_shaper.v)
	$(call scan_netlist,$(SCAN_PREEQ_DB),$(SIM_CHECKS)/$@/txs_preeq.v)
	$(SCAN_SHIFT) --netlist $(SIM_CHECKS)/$@/txs_shaper.v --partition $(SIM_CHECKS)/$@/txs_preeq.v --out $(SIM_CHECKS)/$@ \
	>$(SIM_CHECKS)/$@/check.log 2>&1; status=$$?; cat $(SIM_CHECKS)/$@/check.log; exit $$status

# One partition netlist gets a flop whose scan input is tied low, which breaks
# chain 2, and another gets two flops of chain 4 with their scan inputs
# swapped, which leaves chain 4 ten flops short beside a closed loop.
scan-shift-bad:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@/tie $(SIM_CHECKS)/$@/swap
	$(call scan_netlist,$(SCAN_PREEQ_DB),$(SIM_CHECKS)/$@/txs_preeq.v)
	python3 tests/cases/scan_broken_chain.py $(SIM_CHECKS)/$@/txs_preeq.v $(SIM_CHECKS)/$@/tie/txs_preeq.v --chain 2 --fault tie
	! $(SCAN_SHIFT) --netlist $(SIM_CHECKS)/$@/tie/txs_preeq.v --out $(SIM_CHECKS)/$@/tie >$(SIM_CHECKS)/$@/tie/check.log 2>&1
	cat $(SIM_CHECKS)/$@/tie/check.log
	grep -q '^FAIL scan_shift: chain 2 shows the pattern at no length' $(SIM_CHECKS)/$@/tie/check.log
	python3 tests/cases/scan_broken_chain.py $(SIM_CHECKS)/$@/txs_preeq.v $(SIM_CHECKS)/$@/swap/txs_preeq.v --chain 4 --fault swap
	! $(SCAN_SHIFT) --netlist $(SIM_CHECKS)/$@/swap/txs_preeq.v --out $(SIM_CHECKS)/$@/swap >$(SIM_CHECKS)/$@/swap/check.log 2>&1
	cat $(SIM_CHECKS)/$@/swap/check.log
	grep -q '^FAIL scan_shift: the chains hold [0-9]* flops, the netlist has [0-9]* scan flops' $(SIM_CHECKS)/$@/swap/check.log
	@echo "scan-shift-bad: the check failed on the tied chain and on the swapped flops"

# no unknown control output after reset, RTL in Icarus
.PHONY: fourstate fourstate-bad
fourstate:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@
	tests/run_icarus.sh fourstate rtl $(SIM_CHECKS)/$@

fourstate-bad:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@
	python3 tests/cases/fourstate_reset_removed.py rtl $(SIM_CHECKS)/$@/rtl
	! tests/run_icarus.sh fourstate $(SIM_CHECKS)/$@/rtl $(SIM_CHECKS)/$@ >$(SIM_CHECKS)/$@/check.log 2>&1
	cat $(SIM_CHECKS)/$@/check.log
	grep -q '^FAIL fourstate: fmt_req_valid unknown' $(SIM_CHECKS)/$@/check.log
	@echo "fourstate-bad: the check failed on the FIFO count without reset"

# partition output to trimmed scale
.PHONY: power-loop power-loop-bad
power-loop:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@
	tests/run_icarus.sh power_loop rtl $(SIM_CHECKS)/$@

# The limit is set below the measured loop, and a copy of the RTL with five
# more stages before the clip sum is held to the real limit.
power-loop-bad:
	@rm -rf $(SIM_CHECKS)/$@ && mkdir -p $(SIM_CHECKS)/$@/limit $(SIM_CHECKS)/$@/stages
	! tests/run_icarus.sh power_loop rtl $(SIM_CHECKS)/$@/limit +limit=3 >$(SIM_CHECKS)/$@/limit/check.log 2>&1
	cat $(SIM_CHECKS)/$@/limit/check.log
	grep -q '^FAIL power_loop: [0-9]* cycles from partition output to scale, above the limit of 3' $(SIM_CHECKS)/$@/limit/check.log
	python3 tests/cases/power_loop_extra_stage.py rtl $(SIM_CHECKS)/$@/stages/rtl 5
	! tests/run_icarus.sh power_loop $(SIM_CHECKS)/$@/stages/rtl $(SIM_CHECKS)/$@/stages >$(SIM_CHECKS)/$@/stages/check.log 2>&1
	cat $(SIM_CHECKS)/$@/stages/check.log
	grep -q '^FAIL power_loop: [0-9]* cycles from partition output to scale, above the limit of 8' $(SIM_CHECKS)/$@/stages/check.log
	@echo "power-loop-bad: the check failed on the low limit and on the longer loop"

# all of them, one after another
SIM_CHECKS_ALL = fourstate fourstate-bad power-loop power-loop-bad scan-shift-txs_preeq scan-shift-bad scan-shift-txs_shaper

.PHONY: checks-sim
checks-sim:
	@mkdir -p $(SIM_CHECKS)
	@passed=0; failed=0; \
	for check in $(SIM_CHECKS_ALL); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "checks-sim: $$check failed"; fi; \
	done; \
	echo "checks-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
