# Own checks of the targets that sign-off does not measure

CHECK_STAGE ?= 6_final
CHECK_BAD_STAGE ?= 3_place
CHECK_DIR := build/checks
PART_DB = build/pcl_part/$(CHECK_STAGE).odb
TOP_DB = build/pcl_top/$(CHECK_STAGE).odb

.PHONY: checks checks-bad check-vt check-vt-bad check-floorplan-final check-floorplan-bad \
        check-chains-pcl_part check-chains-pcl_top check-chains-bad check-lockup-fanout-bad idle-power \
        idle-power-bad trunk-table trunk-table-bad sdc-shift-guard-bad

# Run a check and keep its log: $(call run_check,command,log)
define run_check
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(1) 2>&1 | tee $(CHECK_DIR)/$(2).log
endef

# Run a check on a faulty input and require it to fail on that fault:
# $(call expect_failure,command,log,pattern that the log must hold)
define expect_failure
	@mkdir -p $(CHECK_DIR)/bad
	@if $(1) > $(CHECK_DIR)/bad/$(2).log 2>&1; then \
	  cat $(CHECK_DIR)/bad/$(2).log; echo "checks: $(2) passed on a faulty input"; exit 1; fi
	@grep -E '$(3)' $(CHECK_DIR)/bad/$(2).log \
	  || { tail -20 $(CHECK_DIR)/bad/$(2).log; echo "checks: $(2) failed, but not on '$(3)'"; exit 1; }
	@echo "checks: $(2) failed on its faulty input, as it must"
endef

# SLVT share of each level and of the die
check-vt:
	$(call run_check,$(OPENROAD) -python -exit scripts/check_vt.py --part $(PART_DB) --top $(TOP_DB),vt)

BAD_VT = $(OPENROAD) -python -exit scripts/check_vt.py --part build/pcl_part/$(CHECK_BAD_STAGE).odb --top $(CHECK_DIR)/bad/vt.odb

check-vt-bad:
	@mkdir -p $(CHECK_DIR)/bad
	$(OPENROAD) -python -exit scripts/check_bad_inputs.py vt build/pcl_top/$(CHECK_BAD_STAGE).odb $(CHECK_DIR)/bad/vt.odb
	$(call expect_failure,$(BAD_VT),vt,FAIL pcl_top: SLVT)

# Floorplan targets on the routed databases; check-floorplan in the flow holds the placed ones
check-floorplan-final:
	$(call run_check,$(OPENROAD) -python -exit scripts/check_floorplan.py pcl_part build/pcl_part/6_final.odb,floorplan_pcl_part)
	$(call run_check,$(OPENROAD) -python -exit scripts/check_floorplan.py pcl_top build/pcl_top/6_final.odb,floorplan_pcl_top)

check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)/bad
	$(OPENROAD) -python -exit scripts/check_bad_inputs.py floorplan build/pcl_top/$(CHECK_BAD_STAGE).odb $(CHECK_DIR)/bad/floorplan.odb
	$(call expect_failure,$(OPENROAD) -python -exit scripts/check_floorplan.py pcl_top $(CHECK_DIR)/bad/floorplan.odb,floorplan,FAIL channels)

# Scan chains walked in the databases and compared with the chain views
check-chains-pcl_part:
	$(call run_check,$(OPENROAD) -python -exit scripts/check_chains.py pcl_part $(PART_DB) build/pcl_part/scan_chains.tsv,chains_pcl_part)

CHAINS_TOP = $(OPENROAD) -python -exit scripts/check_chains.py pcl_top $(TOP_DB) build/pcl_top/scan_chains.tsv \
  --part-database $(PART_DB) --part-view build/pcl_part/scan_chains.tsv
BAD_CHAINS = $(OPENROAD) -python -exit scripts/check_chains.py pcl_top $(CHECK_DIR)/bad/chains.odb \
  build/pcl_top/scan_chains.tsv --part-database build/pcl_part/$(CHECK_BAD_STAGE).odb \
  --part-view build/pcl_part/scan_chains.tsv

check-chains-pcl_top:
	$(call run_check,$(CHAINS_TOP),chains_pcl_top)

check-chains-bad:
	@mkdir -p $(CHECK_DIR)/bad
	$(OPENROAD) -python -exit scripts/check_bad_inputs.py chains build/pcl_top/$(CHECK_BAD_STAGE).odb $(CHECK_DIR)/bad/chains.odb
	$(call expect_failure,$(BAD_CHAINS),chains,FAIL chain 0: no lockup latch)
	@grep -E 'FAIL lengths .* spread' $(CHECK_DIR)/bad/chains.log

# A lockup latch or a partition scan_in with a functional load breaks the lockup latches' false path
BAD_FANOUT = $(OPENROAD) -python -exit scripts/check_chains.py pcl_top $(CHECK_DIR)/bad/lockup_fanout.odb \
  build/pcl_top/scan_chains.tsv --part-database $(CHECK_DIR)/bad/scan_in_fanout.odb \
  --part-view build/pcl_part/scan_chains.tsv

check-lockup-fanout-bad:
	@mkdir -p $(CHECK_DIR)/bad
	$(OPENROAD) -python -exit scripts/check_bad_inputs.py lockup_fanout build/pcl_top/$(CHECK_BAD_STAGE).odb $(CHECK_DIR)/bad/lockup_fanout.odb
	$(OPENROAD) -python -exit scripts/check_bad_inputs.py scan_in_fanout build/pcl_part/$(CHECK_BAD_STAGE).odb $(CHECK_DIR)/bad/scan_in_fanout.odb
	$(call expect_failure,$(BAD_FANOUT),lockup_fanout,FAIL lockup scan_lockup_[0-9_]+ drives .* which is no scan input)
	@grep -E 'FAIL partition segment 5: scan_in\[5\] drives .* which is no scan input' $(CHECK_DIR)/bad/lockup_fanout.log

# Idle against full-load standard-cell power, from gate-level activity of the bench's idle and workload runs
POWER_STAGE ?= 6_final

idle-power:
	$(call run_check,$(PYTHON) scripts/idle_power.py all --stage $(POWER_STAGE),idle_power)

# The workload's activity taken as the idle one must miss the limit
idle-power-bad:
	$(call expect_failure,$(PYTHON) scripts/idle_power.py report --stage $(POWER_STAGE) --idle-run workload,idle_power,FAIL idle)

# The partition's clock insertion table, which the top's tree and repair stages balance against: read,
# and read faulty (an unparsed line, a single row, an edge beyond its rows)
TRUNK_TABLE := build/pcl_part/pcl_part_insertion_SS.tsv
trunk-table:
	$(call run_check,TABLE=$(TRUNK_TABLE) EDGE=50 $(OPENROAD) -no_init -exit scripts/trunk_table.tcl,trunk_table)

trunk-table-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@{ cat $(TRUNK_TABLE); echo "60.0 355.07 ps"; } > $(CHECK_DIR)/bad/trunk_unparsed.tsv
	@grep -v '^#' $(TRUNK_TABLE) | head -1 > $(CHECK_DIR)/bad/trunk_one_row.tsv
	$(call expect_failure,TABLE=$(CHECK_DIR)/bad/trunk_unparsed.tsv EDGE=50 $(OPENROAD) -no_init -exit scripts/trunk_table.tcl,trunk_unparsed,unparsed line)
	$(call expect_failure,TABLE=$(CHECK_DIR)/bad/trunk_one_row.tsv EDGE=0 $(OPENROAD) -no_init -exit scripts/trunk_table.tcl,trunk_one_row,two at least needed)
	$(call expect_failure,TABLE=$(TRUNK_TABLE) EDGE=500 $(OPENROAD) -no_init -exit scripts/trunk_table.tcl,trunk_edge,outside the partition)

# The top's shift hold exception from pclk takes every clk flop's D pin, which holds only while every
# clk flop is a scan flop: the constraints must stop on a plain clk flop planted in the routed top
sdc-shift-guard-bad:
	$(call expect_failure,STAGE=$(CHECK_STAGE) $(OPENROAD) -no_init -exit scripts/sdc_shift_guard.tcl,sdc_shift_guard,1 clk flops outside the scan chains)
	@grep -E 'the exception takes [1-9][0-9]* clk flop D pins, 0 of them on plain flops' $(CHECK_DIR)/bad/sdc_shift_guard.log

checks: check-vt check-floorplan-final check-chains-pcl_part check-chains-pcl_top idle-power trunk-table

checks-bad: check-vt-bad check-floorplan-bad check-chains-bad check-lockup-fanout-bad idle-power-bad trunk-table-bad \
  sdc-shift-guard-bad
