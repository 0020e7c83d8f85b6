# layout checks of the plan's targets

CHECKS = build/checks
CHECKS_OPENROAD = openroad -threads 2 -no_splash -exit

CHECKS_PREEQ_DB ?= build/txs_preeq/6_final.odb
CHECKS_SHAPER_DB ?= build/txs_shaper/6_final.odb
CHECKS_PREEQ_RUN ?= build/signoff/txs_preeq
CHECKS_SHAPER_RUN ?= build/signoff/txs_shaper

.PHONY: slvt-share channel-widths ir-sum checks-layout-bad

slvt-share:
	@mkdir -p $(CHECKS)
	SLVT_PREEQ_DB=$(CHECKS_PREEQ_DB) SLVT_SHAPER_DB=$(CHECKS_SHAPER_DB) \
	$(CHECKS_OPENROAD) scripts/targets/slvt_share.tcl 2>&1 | tee $(CHECKS)/slvt_share.log

channel-widths:
	@mkdir -p $(CHECKS)
	CHANNEL_DB=$(CHECKS_SHAPER_DB) $(CHECKS_OPENROAD) scripts/targets/channel_widths.tcl 2>&1 | tee $(CHECKS)/channel_widths.log

ir-sum:
	@mkdir -p $(CHECKS)
	python3 scripts/targets/ir_sum.py $(CHECKS_PREEQ_RUN) $(CHECKS_SHAPER_RUN) 2>&1 | tee $(CHECKS)/ir_sum.log

# bad cases
# The faults are put into the placed databases, which exist before the final
# ones. Each check must fail on exactly the faults that its case puts in.
CHECKS_BAD = $(CHECKS)/bad
CHECKS_BAD_PREEQ_DB ?= build/txs_preeq/3_4_detail_place.odb
CHECKS_BAD_SHAPER_DB ?= build/txs_shaper/3_3_place.odb

checks-layout-bad:
	@mkdir -p $(CHECKS_BAD)
	CHECK_GOOD_DB=$(CHECKS_BAD_PREEQ_DB) CHECK_BAD_DB=$(CHECKS_BAD)/slvt_preeq.odb \
	$(CHECKS_OPENROAD) tests/cases/slvt_bad.tcl >$(CHECKS_BAD)/slvt_bad.log 2>&1
	! SLVT_PREEQ_DB=$(CHECKS_BAD)/slvt_preeq.odb SLVT_SHAPER_DB=$(CHECKS_BAD_SHAPER_DB) \
	$(CHECKS_OPENROAD) scripts/targets/slvt_share.tcl >$(CHECKS_BAD)/slvt_share.log 2>&1
	grep -q '^FAIL txs_preeq ' $(CHECKS_BAD)/slvt_share.log
	grep -q '^FAIL whole ' $(CHECKS_BAD)/slvt_share.log
	grep -q 'slvt_share: 1 passed, 2 failed' $(CHECKS_BAD)/slvt_share.log
	! SLVT_PREEQ_DB=$(CHECKS_BAD)/none.odb SLVT_SHAPER_DB=$(CHECKS_BAD_SHAPER_DB) \
	$(CHECKS_OPENROAD) scripts/targets/slvt_share.tcl >$(CHECKS_BAD)/slvt_share_none.log 2>&1
	grep -q 'SLVT_PREEQ_DB (.*none.odb) is not set or not readable' $(CHECKS_BAD)/slvt_share_none.log

	! python3 flow/txs_shaper/guide_usage.py build/txs_shaper/log/2_1_floorplan.log tests/cases/guide_bad.guide \
		>$(CHECKS_BAD)/guide_usage.log 2>&1
	grep -q 'guide_bad.guide line 7 is not a guide' $(CHECKS_BAD)/guide_usage.log

	CHECK_GOOD_DB=$(CHECKS_BAD_SHAPER_DB) CHECK_BAD_DB=$(CHECKS_BAD)/channel_shaper.odb \
	$(CHECKS_OPENROAD) tests/cases/channel_bad.tcl >$(CHECKS_BAD)/channel_bad.log 2>&1
	! CHANNEL_DB=$(CHECKS_BAD)/channel_shaper.odb \
	$(CHECKS_OPENROAD) scripts/targets/channel_widths.tcl >$(CHECKS_BAD)/channel_widths.log 2>&1
	grep -q '^FAIL column channel west, upper (u_preeq_0, u_preeq_1): 13.014 um' $(CHECKS_BAD)/channel_widths.log
	grep -q '^FAIL column channel west, lower (u_preeq_4, u_preeq_5): 13.014 um' $(CHECKS_BAD)/channel_widths.log
	grep -q '^FAIL u_preeq_6: orientation R0, not MY' $(CHECKS_BAD)/channel_widths.log
	grep -q '^FAIL u_preeq_3: .* is off the .* site grid' $(CHECKS_BAD)/channel_widths.log
	grep -q '^FAIL u_preeq_7: not placed' $(CHECKS_BAD)/channel_widths.log
	grep -q 'channel_widths: 9 passed, 7 failed' $(CHECKS_BAD)/channel_widths.log

	python3 scripts/targets/ir_sum.py tests/cases/ir_sum_good_preeq tests/cases/ir_sum_good_shaper >$(CHECKS_BAD)/ir_sum_good.log
	! python3 scripts/targets/ir_sum.py tests/cases/ir_sum_good_preeq tests/cases/ir_sum_over_shaper >$(CHECKS_BAD)/ir_sum_over.log 2>&1
	grep -q '^FAIL VDD ' $(CHECKS_BAD)/ir_sum_over.log
	grep -q 'ir_sum: 1 passed, 1 failed' $(CHECKS_BAD)/ir_sum_over.log
	! python3 scripts/targets/ir_sum.py tests/cases/ir_sum_good_preeq tests/cases/ir_sum_missing_shaper >$(CHECKS_BAD)/ir_sum_missing.log 2>&1
	grep -q 'cannot judge: txs_shaper: no figure for VSS' $(CHECKS_BAD)/ir_sum_missing.log
	! python3 scripts/targets/ir_sum.py tests/cases/ir_sum_good_preeq $(CHECKS_BAD)/no_run >$(CHECKS_BAD)/ir_sum_none.log 2>&1
	grep -q 'cannot judge: .*report.json: No such file' $(CHECKS_BAD)/ir_sum_none.log
	@echo "checks-layout-bad: every check failed on the faults of its cases"
