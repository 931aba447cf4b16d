# Hand-off views of both levels from their final databases

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_INPUTS := $(foreach level,pcl_part pcl_top,$(addprefix build/$(level)/6_final.,odb gds v)) \
    build/pcl_part/pcl_part.lef build/pcl_part/pcl_part_SS.lib build/pcl_part/pcl_part_TT.lib \
    build/pcl_part/pcl_part_FF.lib build/pcl_top/scan_chains.tsv

.PHONY: handoff handoff-inputs handoff-copies handoff-spef handoff-models handoff-sdc handoff-chains \
        check-model check-model-pcl_part check-model-pcl_top check-model-bad

# Run one hand-off session: $(call handoff_session,level,environment and command,log name)
define handoff_session
	@echo "handoff: $(1) $(3) started $$(date +%T)"
	@BLOCK=$(1) BLOCK_DIR=build/$(1) NUM_CORES=$(HANDOFF_THREADS) $(2) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	  || { grep -v 1212 $(HANDOFF_WORK)/$(3).log | tail -20; echo "handoff: $(1) $(3) failed, see $(HANDOFF_WORK)/$(3).log"; exit 1; }
	@echo "handoff: $(1) $(3) done $$(date +%T)"
endef

# The databases are no prerequisites, so that the hand-off never starts the flow. The partition's views
# must come from its final database, which their stage's input hashes name.
handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@grep -qx "$$(sha256sum build/pcl_part/6_final.odb)" build/pcl_part/abstract.inputs \
	  || { echo "handoff: the partition's views were not built from build/pcl_part/6_final.odb"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	@echo "handoff: inputs found, $(HANDOFF) cleared"

# Layout, netlists and databases as the flow wrote them; the top's GDS holds the partitions' layout
handoff-copies: handoff-inputs
	for level in pcl_part pcl_top; do \
	  cp build/$$level/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp build/$$level/6_final.v $(HANDOFF)/$$level.v; \
	  cp build/$$level/6_final.odb $(HANDOFF)/$$level.odb; \
	done
	cp build/pcl_part/pcl_part.lef build/pcl_part/pcl_part_SS.lib build/pcl_part/pcl_part_TT.lib \
	  build/pcl_part/pcl_part_FF.lib $(HANDOFF)/

# Parasitics, one extraction a level, since the kit's extraction rules have one corner
handoff-spef: handoff-copies
	$(call handoff_session,pcl_part,STAGE=6_final SPEF=$(HANDOFF)/pcl_part.spef $(OPENROAD) -no_init -exit flow/lib/extract.tcl,spef_pcl_part)
	$(call handoff_session,pcl_top,STAGE=6_final SPEF=$(HANDOFF)/pcl_top.spef $(OPENROAD) -no_init -exit flow/lib/extract.tcl,spef_pcl_top)
	@for level in pcl_part pcl_top; do \
	  if cmp -s <(grep -v '^\*DATE' build/$$level/6_final.spef) <(grep -v '^\*DATE' $(HANDOFF)/$$level.spef); then \
	    echo "handoff: $$level.spef equals the final stage's extraction"; \
	  else echo "handoff: $$level.spef differs from the final stage's extraction"; fi; \
	done

# Liberty models of the top, one corner a session, and its abstract; the constraints lose their input
# drivers, which write_timing_model would count into every arc
HANDOFF_MODEL_ENV = SPEF=$(HANDOFF)/pcl_top.spef MODEL_SDC=$(HANDOFF_WORK)/pcl_top_model.sdc

handoff-models: handoff-spef
	grep -v '^ *set_driving_cell' constraints/pcl_top.sdc > $(HANDOFF_WORK)/pcl_top_model.sdc
	test $$(( $$(wc -l < constraints/pcl_top.sdc) - $$(wc -l < $(HANDOFF_WORK)/pcl_top_model.sdc) )) -eq 1
	$(call handoff_session,pcl_top,CORNER=slow WRITE_LEF=1 OUT_DIR=$(HANDOFF) $(HANDOFF_MODEL_ENV) \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_model.tcl,model_pcl_top_slow)
	$(call handoff_session,pcl_top,CORNER=typical OUT_DIR=$(HANDOFF) $(HANDOFF_MODEL_ENV) \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_model.tcl,model_pcl_top_typical)
	$(call handoff_session,pcl_top,CORNER=fast OUT_DIR=$(HANDOFF) $(HANDOFF_MODEL_ENV) \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_model.tcl,model_pcl_top_fast)

# Constraints of the top in every mode, as sign-off reads them, resolved on the final database
handoff-sdc: handoff-models
	$(call handoff_session,pcl_top,MODE=func OUT_DIR=$(HANDOFF) SPEF=$(HANDOFF)/pcl_top.spef \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_sdc.tcl,sdc_pcl_top_func)
	$(call handoff_session,pcl_top,MODE=shift OUT_DIR=$(HANDOFF) SPEF=$(HANDOFF)/pcl_top.spef \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_sdc.tcl,sdc_pcl_top_shift)
	$(call handoff_session,pcl_top,MODE=capture OUT_DIR=$(HANDOFF) SPEF=$(HANDOFF)/pcl_top.spef \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_sdc.tcl,sdc_pcl_top_capture)
	$(call handoff_session,pcl_top,MODE=bist OUT_DIR=$(HANDOFF) SPEF=$(HANDOFF)/pcl_top.spef \
	  $(OPENROAD) -no_init -exit flow/lib/handoff_sdc.tcl,sdc_pcl_top_bist)

handoff-chains: handoff-sdc
	PYTHONPATH=scripts $(OPENROAD) -python -exit scripts/handoff_chains.py build/pcl_top/6_final.odb \
	  build/pcl_part/6_final.odb build/pcl_top/scan_chains.tsv $(HANDOFF)/pcl_top.chains

handoff: handoff-chains
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
	@cat $(HANDOFF)/manifest.tsv

# Liberty models against their level's port timing at every corner
MODEL_CHECK_DIR := $(CHECK_DIR)/model
# The early allowance of each model: the factor on its clock-to-output arcs in min analysis, beyond the
# instantiating level's early derate. The partition's is the one that constraints/pcl_top.sdc applies to
# the partition's views; the top's is the one that the integration notes give the chip.
MODEL_EARLY_pcl_part := 0.86
MODEL_EARLY_pcl_top := 0.76
model_check = $(PYTHON) scripts/check_model.py $(1) $(2) $(HANDOFF)/$(1)_$(2).lib --spef $(HANDOFF)/$(1).spef \
    --out $(MODEL_CHECK_DIR) --early $(MODEL_EARLY_$(1))

check-model-pcl_part check-model-pcl_top: check-model-%:
	$(call run_check,$(call model_check,$*,SS) && $(call model_check,$*,TT) && $(call model_check,$*,FF),model_$*)

check-model: check-model-pcl_part check-model-pcl_top

# A top model whose s_axis_tvalid setup arc is 60 ps short on both edges must fail on that port; the level's port timing
# of the good run is read again
BAD_MODEL := $(CHECK_DIR)/bad/pcl_top_SS.lib

check-model-bad:
	@mkdir -p $(CHECK_DIR)/bad
	test -f $(MODEL_CHECK_DIR)/pcl_top_SS.level.tsv || { echo "check-model-bad: run check-model-pcl_top first"; exit 1; }
	perl -0pe 's/(pin\("s_axis_tvalid"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")(-?[\d.]+)(.*?fall_constraint\(scalar\) \{\s*values\(")(-?[\d.]+)/$$1 . sprintf("%.5f", $$2 - 60) . $$3 . sprintf("%.5f", $$4 - 60)/se' \
	  $(HANDOFF)/pcl_top_SS.lib > $(BAD_MODEL)
	test $$(diff $(HANDOFF)/pcl_top_SS.lib $(BAD_MODEL) | grep -c '^>') -eq 2
	$(call expect_failure,$(PYTHON) scripts/check_model.py pcl_top SS $(BAD_MODEL) --spef $(HANDOFF)/pcl_top.spef \
	  --out $(CHECK_DIR)/bad/model --level-from $(MODEL_CHECK_DIR) --early $(MODEL_EARLY_pcl_top),model,FAIL s_axis_tvalid setup)
	@echo "check-model-bad: the good top model with an early allowance of 0.99 must fail on its outputs' hold"
	$(call expect_failure,$(PYTHON) scripts/check_model.py pcl_top SS $(HANDOFF)/pcl_top_SS.lib --spef $(HANDOFF)/pcl_top.spef \
	  --out $(CHECK_DIR)/bad/early --level-from $(MODEL_CHECK_DIR) --early 0.99,model_early,FAIL early)
