# Flat timing and clock arrival at the port registers

STA ?= sta
OPENROAD ?= openroad
TCLSH ?= tclsh
STA_STAGE ?= 6_final
STA_PARASITICS ?= flow
STA_THREADS ?= 1
STA_MODES := func shift capture bist
STA_CORNERS := slow fast
STA_SESSIONS := $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(mode)_$(corner)))
CLOCK_SESSIONS := $(foreach mode,$(STA_MODES),$(foreach corner,slow typical fast,$(mode)_$(corner)))
STA_OUT ?= build/sta$(if $(filter-out 6_final,$(STA_STAGE)),/$(STA_STAGE))
STA_CLOCK_TREE_BUILT := $(if $(filter synth 1_% 2_% 3_%,$(STA_STAGE)),0,1)

.PHONY: flat-sta flat-sta-bad flat-summary-bad clock-ports-pcl_part clock-ports-pcl_top clock-ports-bad sta-liberty

# Sign-off's output folder of each block, and its names of the corners
STA_SIGNOFF_pcl_part ?= build/signoff/pcl_part
STA_SIGNOFF_pcl_top ?= build/signoff/pcl_top
STA_SIGNOFF_slow := SS
STA_SIGNOFF_typical := TT
STA_SIGNOFF_fast := FF

# Netlist and parasitics of a block at the stage. A synthesized netlist is timed without parasitics.
# Before routing a block has no extracted parasitics, so its netlist and estimated parasitics are
# written from its database. The flow's extraction is read by default, one file a corner or else one for
# both, since the kit has one set of extraction rules. Sign-off's is read with STA_PARASITICS=signoff.
ifeq ($(STA_STAGE),synth)
sta_netlist = build/$(1)/synth.v
sta_spef = none
else ifneq ($(filter 2_% 3_% 4_%,$(STA_STAGE)),)
sta_netlist = build/sta/$(STA_STAGE)/$(1).v
sta_spef = build/sta/$(STA_STAGE)/$(1).spef
else ifeq ($(STA_PARASITICS),signoff)
sta_netlist = build/$(1)/$(STA_STAGE).v
sta_spef = $(STA_SIGNOFF_$(1))/parasitics/$(STA_SIGNOFF_$(2)).spef
else
sta_netlist = build/$(1)/$(STA_STAGE).v
sta_spef = $(or $(wildcard build/$(1)/$(STA_STAGE)_$(2).spef),$(wildcard build/$(1)/$(STA_STAGE).spef),\
    build/$(1)/$(STA_STAGE)_$(2).spef)
endif

# Clock gate views for sta
# The kit puts a condition on the gates' falling CLK to GCLK arc, and OpenSTA disables the unconditioned
# rising arc wherever case analysis makes that condition true. The copies drop the condition, and each
# must lose exactly one line for each ICG cell.
STA_LIBERTY := build/sta/liberty
STA_KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STA_SEQ_FILES := $(notdir $(foreach vt,LVT RVT SLVT,$(foreach tag,SS TT FF,\
    $(wildcard $(STA_KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_*.lib))))

sta-liberty: $(addprefix $(STA_LIBERTY)/,$(STA_SEQ_FILES))

$(STA_LIBERTY)/%.lib: $(STA_KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed -E '/timing_type : combinational_fall;/{n;/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/d}' $< > $@.new
	test $$(grep -c 'cell (ICG' $<) -gt 0
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq $$(grep -c 'cell (ICG' $<)
	mv $@.new $@

# Netlist and estimated parasitics of a block before routing, written again when its database is
# newer. The database is no prerequisite, so that these targets never start the flow.
sta-placed-%:
	@if [ -n "$(filter 2_% 3_% 4_%,$(STA_STAGE))" ]; then \
	  test -f build/$*/$(STA_STAGE).odb || { echo "sta: build/$*/$(STA_STAGE).odb is missing"; exit 1; }; \
	  if [ ! build/sta/$(STA_STAGE)/$*.spef -nt build/$*/$(STA_STAGE).odb ]; then \
	    echo "sta: writing the netlist and parasitics of $* at $(STA_STAGE)"; mkdir -p build/sta/$(STA_STAGE); \
	    BLOCK=$* BLOCK_DIR=build/$* NUM_CORES=$(STA_THREADS) STAGE=$(STA_STAGE) OUT_DIR=build/sta/$(STA_STAGE) \
	      $(OPENROAD) -no_init -exit scripts/flat_estimate.tcl > build/sta/$(STA_STAGE)/$*.log 2>&1 \
	      || { tail -20 build/sta/$(STA_STAGE)/$*.log; exit 1; }; \
	  fi; \
	fi

# One flat session: $(call flat_session,mode,corner,output folder,overrides)
flat_session = MODE=$(1) CORNER=$(2) STAGE=$(STA_STAGE) OUT_DIR=$(3) THREADS=$(STA_THREADS) \
    CLOCK_TREE_BUILT=$(STA_CLOCK_TREE_BUILT) LIBERTY_COPIES=$(STA_LIBERTY) \
    TOP_NETLIST=$(call sta_netlist,pcl_top) PART_NETLIST=$(call sta_netlist,pcl_part) \
    TOP_SPEF=$(call sta_spef,pcl_top,$(2)) PART_SPEF=$(call sta_spef,pcl_part,$(2)) $(4) \
    $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

# Flat timing, every mode at both corners, one corner a session
flat-session-%: sta-liberty sta-placed-pcl_part sta-placed-pcl_top
	@mkdir -p $(STA_OUT)
	@echo "sta: flat $* started $$(date +%T)"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(STA_OUT)) \
	  > $(STA_OUT)/flat_$*.log 2>&1 || { grep -v '^Warning 1212' $(STA_OUT)/flat_$*.log | tail -20; \
	  echo "sta: flat $* failed, see $(STA_OUT)/flat_$*.log"; exit 1; }
	@grep '^flat: ' $(STA_OUT)/flat_$*.log | tail -1

flat-sta: $(addprefix flat-session-,$(STA_SESSIONS))
	@OUT_DIR=$(STA_OUT) MODES="$(STA_MODES)" CORNERS="$(STA_CORNERS)" $(TCLSH) scripts/flat_summary.tcl; \
	  status=$$?; cat $(STA_OUT)/flat_summary.txt; exit $$status

# The flat verdict must pass on a session with no failing endpoint and fail on one with a setup miss
# (session tables written here, in the format of scripts/flat_sta.tcl)
flat_table = printf '%s\n' 'setup  all  $(1)  $(2)  $(3)  100' 'hold   all  5.0  0.0  0  100' \
    'unconstrained endpoints      0' 'unclocked register pins      0' \
    'unannotated drivers          top 0' > $(4)
flat-summary-bad:
	@mkdir -p $(STA_BAD)/summary_good $(STA_BAD)/summary_miss
	@$(call flat_table,3.5,0.0,0,$(STA_BAD)/summary_good/flat_func_slow.txt)
	@$(call flat_table,-1.5,-4.3,4,$(STA_BAD)/summary_miss/flat_func_slow.txt)
	OUT_DIR=$(STA_BAD)/summary_good MODES=func CORNERS=slow $(TCLSH) scripts/flat_summary.tcl
	$(call expect_failure,OUT_DIR=$(STA_BAD)/summary_miss MODES=func CORNERS=slow $(TCLSH) scripts/flat_summary.tcl,flat_summary,FLAT TIMING FAIL)

# Flat timing must fail on a missing parasitics file and on a netlist with an instance of no cell
STA_BAD := build/sta/bad
flat-sta-bad: sta-liberty sta-placed-pcl_part sta-placed-pcl_top
	@mkdir -p $(STA_BAD)
	@echo "sta: flat timing with a missing parasitics file must fail"
	@if $(call flat_session,func,slow,$(STA_BAD),PART_SPEF=$(STA_BAD)/missing.spef) \
	  > $(STA_BAD)/flat_spef.log 2>&1; then echo "sta: flat timing passed without parasitics"; exit 1; fi
	grep 'flat: $(STA_BAD)/missing.spef is missing' $(STA_BAD)/flat_spef.log
	@echo "sta: flat timing with a broken instance must fail"
	sed '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_BROKEN /' $(call sta_netlist,pcl_part) > $(STA_BAD)/pcl_part.v
	test $$(grep -c SDFHx1_ASAP7_75t_BROKEN $(STA_BAD)/pcl_part.v) -eq 1
	@if $(call flat_session,func,slow,$(STA_BAD),PART_NETLIST=$(STA_BAD)/pcl_part.v) \
	  > $(STA_BAD)/flat_netlist.log 2>&1; then echo "sta: flat timing passed with a broken instance"; exit 1; fi
	grep 'flat: 4 instances have no Liberty cell' $(STA_BAD)/flat_netlist.log
	@echo "sta: flat timing failed on both bad inputs, as it must"

# One clock arrival session: $(call clock_session,block,mode,corner,output folder,overrides)
clock_session = BLOCK=$(1) MODE=$(2) CORNER=$(3) STAGE=$(STA_STAGE) OUT_DIR=$(4) \
    CLOCK_TREE_BUILT=$(STA_CLOCK_TREE_BUILT) LIBERTY_COPIES=$(STA_LIBERTY) \
    NETLIST=$(call sta_netlist,$(1)) SPEF=$(call sta_spef,$(1),$(3)) $(5) \
    $(STA) -no_init -no_splash -exit scripts/clock_ports.tcl

# Clock arrival at the port registers of each block, every mode at both corners
define clock_port_rules
clock-session-$(1)-%: sta-liberty sta-placed-$(1)
	@mkdir -p $(STA_OUT)
	@echo "sta: clock ports $(1) $$* started $$$$(date +%T)"
	@$$(call clock_session,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$(STA_OUT)) \
	  > $(STA_OUT)/clock_ports_$(1)_$$*.log 2>&1 \
	  || { grep -v '^Warning 1212' $(STA_OUT)/clock_ports_$(1)_$$*.log | tail -20; \
	  echo "sta: clock ports $(1) $$* failed, see $(STA_OUT)/clock_ports_$(1)_$$*.log"; exit 1; }
	@grep '^clock: ' $(STA_OUT)/clock_ports_$(1)_$$*.log | tail -1

clock-ports-$(1): $(foreach session,$(CLOCK_SESSIONS),clock-session-$(1)-$(session))
	@{ head -2 $(STA_OUT)/clock_ports_$(1)_$(firstword $(CLOCK_SESSIONS)).txt; \
	  for session in $(CLOCK_SESSIONS); do tail -n +3 $(STA_OUT)/clock_ports_$(1)_$$$$session.txt; done; } \
	  > $(STA_OUT)/clock_ports_$(1).txt
	@cat $(STA_OUT)/clock_ports_$(1).txt
endef

$(eval $(call clock_port_rules,pcl_part))
$(eval $(call clock_port_rules,pcl_top))

# Clock arrival must fail on a missing parasitics file and on a block whose clock port drives nothing
clock-ports-bad: sta-liberty sta-placed-pcl_part
	@mkdir -p $(STA_BAD)
	@echo "sta: clock arrival with a missing parasitics file must fail"
	@if $(call clock_session,pcl_part,func,slow,$(STA_BAD),SPEF=$(STA_BAD)/missing.spef) \
	  > $(STA_BAD)/clock_spef.log 2>&1; then echo "sta: clock arrival passed without parasitics"; exit 1; fi
	grep 'clock: $(STA_BAD)/missing.spef is missing' $(STA_BAD)/clock_spef.log
	@echo "sta: clock arrival with the clock port cut off must fail"
	sed 's/(clk)/(clk_cut)/g' $(call sta_netlist,pcl_part) > $(STA_BAD)/pcl_part_cut.v
	test $$(grep -c '(clk_cut)' $(STA_BAD)/pcl_part_cut.v) -gt 0
	awk '/^\*[0-9]+ clk$$/{net=$$1} /^\*D_NET /{skip=($$2 == "clk" || $$2 == net)} !skip{print} skip&&/^\*END/{skip=0}' \
	  $(call sta_spef,pcl_part,slow) > $(STA_BAD)/pcl_part_cut.spef
	test $$(( $$(grep -c '^\*D_NET ' $(call sta_spef,pcl_part,slow)) - $$(grep -c '^\*D_NET ' $(STA_BAD)/pcl_part_cut.spef) )) -eq 1
	@if $(call clock_session,pcl_part,func,slow,$(STA_BAD),\
	  NETLIST=$(STA_BAD)/pcl_part_cut.v SPEF=$(STA_BAD)/pcl_part_cut.spef) \
	  > $(STA_BAD)/clock_cut.log 2>&1; then echo "sta: clock arrival passed with no clock"; exit 1; fi
	grep 'clock: no port register found' $(STA_BAD)/clock_cut.log
	@echo "sta: clock arrival failed on both bad inputs, as it must"
