# Physical flow, synthesis to GDS

# Results repeat exactly only at one thread count, so every stage runs at this one
NUM_CORES ?= 12
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_MODES := func shift capture bist
FLOW_COMMON := flow/lib/platform.tcl flow/lib/common.tcl

.PHONY: part-synth part-floorplan part-place part-timing part-abstract part-cts part-route part-final \
        part-eco top-cts top-route top-eco top-final flow-final \
        top-synth top-floorplan top-place top-timing \
        flow-place pictures check-floorplan flow-force

# A stage reruns when the content of its inputs changes. Each stage has an .inputs file that holds the
# hashes of its inputs and is rewritten only when one of them differs, so that file dates alone never
# start a run.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Run one stage of a block: $(call run_stage,block,tool command,log name). A constraint that matches
# nothing, an unconstrained endpoint or an unconnected supply fails the stage.
FLOW_FAULTS := STA-03[0-9][0-9]\] .* not found|unconstrained endpoint|Unconnected|not connected to net
define run_stage
	@echo "flow: $(1) $(3) started $$(date +%T)"
	@BLOCK=$(1) BLOCK_DIR=build/$(1) NUM_CORES=$(NUM_CORES) $(2) > build/$(1)/$(3).log 2>&1 \
	  || { tail -20 build/$(1)/$(3).log; rm -f $@; echo "flow: $(1) $(3) failed, see build/$(1)/$(3).log"; exit 1; }
	@if grep -E '$(FLOW_FAULTS)' build/$(1)/$(3).log; then \
	  rm -f $@; echo "flow: $(1) $(3) failed on the lines above"; exit 1; fi
	@echo "flow: $(1) $(3) done $$(date +%T)"
endef

# Stages of one block: $(call block_stages,block,extra floorplan inputs)
define block_stages
build/$(1)/synth.inputs: $(FLOW_RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl flow-force
	$$(hash_inputs)

build/$(1)/synth.v: build/$(1)/synth.inputs
	$$(call run_stage,$(1),$(YOSYS) -c flow/lib/synth.tcl,synth)

build/$(1)/2_floorplan.inputs: build/$(1)/synth.v $(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/lib/pins.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/power.tcl $(2) flow-force
	$$(hash_inputs)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/floorplan.tcl,2_floorplan)

build/$(1)/3_1_global.inputs: build/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/lib/place_global.tcl \
    flow/$(1)/setup.tcl constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/3_1_global.odb: build/$(1)/3_1_global.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/place_global.tcl,3_1_global)

build/$(1)/3_place.inputs: build/$(1)/3_1_global.odb $(FLOW_COMMON) flow/lib/place_detail.tcl flow/lib/stitch.tcl $(wildcard flow/$(1)/place.tcl) \
    flow/$(1)/setup.tcl constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/3_place.odb: build/$(1)/3_place.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/place_detail.tcl,3_place)

build/$(1)/scan_chains.tsv: build/$(1)/3_place.odb

build/$(1)/4_cts.inputs: build/$(1)/3_place.odb $(FLOW_COMMON) $(firstword $(wildcard flow/$(1)/cts.tcl) flow/lib/cts.tcl) flow/$(1)/route.tcl \
    flow/lib/clock_balance.tcl \
    constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/4_cts.odb: build/$(1)/4_cts.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit $(firstword $(wildcard flow/$(1)/cts.tcl) flow/lib/cts.tcl),4_cts)

build/$(1)/5_1_grt.inputs: build/$(1)/4_cts.odb $(FLOW_COMMON) flow/lib/route_global.tcl flow/$(1)/route.tcl \
    constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/route_global.tcl,5_1_grt)

build/$(1)/5_2_route.inputs: build/$(1)/5_1_grt.odb $(FLOW_COMMON) flow/lib/route_detail.tcl flow/$(1)/route.tcl \
    flow-force
	$$(hash_inputs)

build/$(1)/5_2_route.odb: build/$(1)/5_2_route.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/route_detail.tcl,5_2_route)

build/$(1)/5_3_eco.inputs: build/$(1)/5_2_route.odb $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/eco_lib.tcl flow/lib/extract.tcl flow/$(1)/route.tcl \
    $(wildcard flow/$(1)/eco.tcl) \
    constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/5_3_eco.odb: build/$(1)/5_3_eco.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/eco.tcl,5_3_eco)

build/$(1)/5_4_hold.inputs: build/$(1)/5_3_eco.odb $(FLOW_COMMON) flow/lib/eco_hold.tcl flow/lib/eco_lib.tcl flow/lib/extract.tcl flow/lib/stitch.tcl \
    flow/lib/mode_slack.tcl flow/lib/model.tcl flow/$(1)/route.tcl $(wildcard flow/$(1)/hold.tcl) constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/5_4_hold.odb: build/$(1)/5_4_hold.inputs
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit flow/lib/eco_hold.tcl,5_4_hold)

build/$(1)/6_final.inputs: build/$(1)/$(FINAL_FROM_$(1)).odb $(FLOW_COMMON) flow/lib/final.tcl flow/$(1)/route.tcl \
    constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/6_final.odb: build/$(1)/6_final.inputs
	$$(call run_stage,$(1),FINAL_FROM=$(FINAL_FROM_$(1)) $(OPENROAD) -no_init -exit flow/lib/final.tcl,6_final)

build/$(1)/6_final.v build/$(1)/6_final.def build/$(1)/6_final.spef: build/$(1)/6_final.odb

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/lib/gds.sh $(3)
	$$(call run_stage,$(1),flow/lib/gds.sh $(1) $(4),6_gds)

build/$(1)/3_place.timing.inputs: build/$(1)/3_place.odb $(FLOW_COMMON) flow/lib/timing.tcl \
    constraints/$(1).sdc flow-force
	$$(hash_inputs)

build/$(1)/3_place.timing.txt: build/$(1)/3_place.timing.inputs
	@for mode in $(FLOW_MODES); do \
	  echo "flow: $(1) timing in $$$$mode"; \
	  BLOCK=$(1) BLOCK_DIR=build/$(1) NUM_CORES=$(NUM_CORES) STAGE=3_place MODE=$$$$mode \
	    $(OPENROAD) -no_init -exit flow/lib/timing.tcl > build/$(1)/3_place.$$$$mode.log 2>&1 \
	    || { tail -20 build/$(1)/3_place.$$$$mode.log; exit 1; }; \
	done
	@cat $$(foreach mode,$(FLOW_MODES),build/$(1)/3_place.$$(mode).timing.txt) > $$@
	@cat $$@
endef

# The routed stage that each block's final stage reads: the post-route repair, which swaps threshold
# voltages only and so keeps every route, and at the top the hold repair by delay cells after it, which
# routes only the nets whose pins it changed. In the partition's rebuild the hold stage's routing
# stopped on a pin without an access point (DRT-1231), and the worst hold of every mode after the
# repair stage was +2.0 ps, so the partition's final stage reads the repair stage.
FINAL_FROM_pcl_part ?= 5_3_eco
FINAL_FROM_pcl_top ?= 5_4_hold

PART_INSERTION := build/pcl_part/pcl_part_insertion_SS.tsv
PART_VIEWS := build/pcl_part/pcl_part.lef build/pcl_part/pcl_part_SS.lib build/pcl_part/pcl_part_TT.lib \
    build/pcl_part/pcl_part_FF.lib

$(eval $(call block_stages,pcl_part,,,))
$(eval $(call block_stages,pcl_top,$(PART_VIEWS),build/pcl_part/6_final.gds $(PART_VIEWS),pcl_part))

# The top's chains run through the partition's segments
build/pcl_top/3_place.inputs: build/pcl_part/scan_chains.tsv

# Inputs of the top's stages that block_stages does not list: every stage after the floorplan reads
# the partition's views and the top's settings, the tree stage builds the partitions' trunk with the
# stitching helpers, and the tree and repair stages balance the register trunk against the partition's
# clock insertion. The partition's own stages after its floorplan still miss its settings file.
TOP_STAGES_AFTER_FLOORPLAN := 3_1_global 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 5_4_hold 6_final
$(foreach stage,$(TOP_STAGES_AFTER_FLOORPLAN),build/pcl_top/$(stage).inputs): flow/pcl_top/setup.tcl $(PART_VIEWS)
build/pcl_top/4_cts.inputs: flow/lib/stitch.tcl flow/lib/register_trunk.tcl $(PART_INSERTION)
build/pcl_top/5_3_eco.inputs: flow/lib/register_trunk.tcl $(PART_INSERTION)

# Partition views for the top, one corner a session
build/pcl_part/abstract.inputs: build/pcl_part/6_final.odb $(FLOW_COMMON) flow/lib/abstract.tcl flow/lib/model.tcl \
    constraints/pcl_part.sdc flow-force
	$(hash_inputs)

$(PART_VIEWS) $(PART_INSERTION) &: build/pcl_part/abstract.inputs
	$(call run_stage,pcl_part,CORNER=slow $(OPENROAD) -no_init -exit flow/lib/abstract.tcl,abstract_SS)
	$(call run_stage,pcl_part,CORNER=typical $(OPENROAD) -no_init -exit flow/lib/abstract.tcl,abstract_TT)
	$(call run_stage,pcl_part,CORNER=fast $(OPENROAD) -no_init -exit flow/lib/abstract.tcl,abstract_FF)

part-synth: build/pcl_part/synth.v
part-floorplan: build/pcl_part/2_floorplan.odb
part-place: build/pcl_part/3_place.odb
part-timing: build/pcl_part/3_place.timing.txt
part-abstract: $(PART_VIEWS)
top-synth: build/pcl_top/synth.v
top-floorplan: build/pcl_top/2_floorplan.odb
top-place: build/pcl_top/3_place.odb
top-timing: build/pcl_top/3_place.timing.txt
flow-place: part-place top-place
part-cts: build/pcl_part/4_cts.odb
part-route: build/pcl_part/5_2_route.odb
part-eco: build/pcl_part/5_3_eco.odb
part-final: build/pcl_part/6_final.gds
top-cts: build/pcl_top/4_cts.odb
top-route: build/pcl_top/5_2_route.odb
top-eco: build/pcl_top/5_3_eco.odb
top-final: build/pcl_top/6_final.gds
flow-final: part-final top-final

# Placed layout pictures
build/flow/%.png: build/%/3_place.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	$(call run_stage,$*,QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/picture.tcl,picture)

pictures: build/flow/pcl_part.png build/flow/pcl_top.png

# Floorplan and scan targets of the placed blocks
check-floorplan: build/pcl_part/3_place.odb build/pcl_top/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py pcl_part build/pcl_part/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py pcl_top build/pcl_top/3_place.odb

flow-force:

# Small picture of the placed top for the README
build/flow/pcl_top_small.png: build/pcl_top/3_place.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	$(call run_stage,pcl_top,QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_RESOLUTION=0.5 $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/picture.tcl,picture_small)
