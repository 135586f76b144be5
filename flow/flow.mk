# ---------------------------------------------------------------
# flow.mk  synthesis, floorplan and placement of ofe in ORFS
# ---------------------------------------------------------------

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= build/flow
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_BUILD)/results
FLOW_REPORTS  = $(FLOW_BUILD)/reports
FLOW_STAMPS   = $(FLOW_BUILD)/stamps
FLOW_HOME    ?= /opt/orfs/flow

export OFE_RTL       ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export OFE_FUNC_SDC  ?= $(FLOW_ROOT)/constraints/ofe_func.sdc
export OFE_GRADE_DIR ?= $(FLOW_ROOT)/build/grade
export LANES         ?= 5

# The platform resets DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin and would survive the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Routability-driven global placement costs about five minutes at full
# size, and a run that only needs placed timing may turn it off.
FLOW_GPL_ROUTABILITY ?= 1

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
              WORK_HOME=$(abspath $(FLOW_BUILD)) \
              RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
              REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
              LOG_DIR=$(abspath $(FLOW_BUILD)/logs) \
              OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
              NUM_CORES=$(FLOW_CORES) \
              DONT_USE_CELLS='$(FLOW_DONT_USE)' \
              GPL_ROUTABILITY_DRIVEN=$(FLOW_GPL_ROUTABILITY)

FLOW_OPENROAD = openroad -no_splash -threads $(FLOW_CORES) -exit

# ===============================================================
# Stage inputs
# ===============================================================
# A stage is redone when the hash of its inputs changes, not when a
# file is merely touched or the checkout moves, so a stamp holds the
# files' hashes without their paths. Each stamp also covers the stage
# before. The graded Liberty is globbed by the shell, since it may be
# built by this same make run.
# Synthesis takes only the clock period from the SDC, so the rest of the
# SDC is an input of the floorplan.
FLOW_SYNTH_INPUTS = $(OFE_RTL) \
                    $(OFE_GRADE_DIR)/*_SS_*.lib $(OFE_GRADE_DIR)/fakeram_*.lib \
                    $(FLOW_ROOT)/flow/config.mk
FLOW_SYNTH_CLOCKS = $(shell grep '^create_clock' $(OFE_FUNC_SDC))

FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha $(OFE_FUNC_SDC) \
                        $(addprefix $(FLOW_ROOT)/flow/,outline.tcl pins.tcl scan_swap.tcl \
                          macros.tcl pdn.tcl pdn_post.tcl checks.tcl columns.tcl fastroute.tcl)

FLOW_GLOBAL_INPUTS = $(FLOW_STAMPS)/floorplan.sha \
                     $(addprefix $(FLOW_ROOT)/flow/,place.mk place_fence.tcl columns.tcl global_place_post.tcl scan_stitch.tcl checks.tcl)

FLOW_DETAIL_INPUTS = $(FLOW_STAMPS)/global.sha \
                     $(addprefix $(FLOW_ROOT)/flow/,detail_place_post.tcl scan_enable.tcl checks.tcl)

FLOW_CTS_INPUTS = $(FLOW_STAMPS)/detail.sha $(FLOW_ROOT)/flow/cts.mk \
                  $(addprefix $(FLOW_ROOT)/flow/,set_rc.tcl cts_pre.tcl cts_post.tcl cts_balance.tcl cts_groups.tcl port_clocks.tcl cts_hold.tcl cts_clock.tcl \
                    clock_slew_repair.tcl scan_enable.tcl checks.tcl)

FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts.sha \
                  $(addprefix $(FLOW_ROOT)/flow/,route.mk route_pre.tcl global_route_post.tcl slew_repair.tcl)

FLOW_DRT_INPUTS = $(FLOW_STAMPS)/grt.sha $(FLOW_ROOT)/flow/detail_route.mk

FLOW_ECO_INPUTS = $(FLOW_STAMPS)/drt.sha $(FLOW_ROOT)/flow/cts.mk \
                  $(addprefix $(FLOW_ROOT)/flow/,eco_extract.tcl eco.tcl eco_route.tcl eco_access.tcl eco_summary.tcl \
                    slew_repair.tcl clock_slew_repair.tcl eco_clock.tcl cts_groups.tcl set_rc.tcl checks.tcl)

FLOW_FINAL_INPUTS = $(FLOW_STAMPS)/eco.sha

define flow-stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) | cut -c1-64; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/synth.sha: flow-force
	@test -n "$(OFE_RTL)" || { echo "flow: no RTL found"; exit 1; }
	@ls $(OFE_GRADE_DIR)/*_SS_*.lib > /dev/null || { echo "flow: no graded Liberty in $(OFE_GRADE_DIR)"; exit 1; }
	$(call flow-stamp,$(FLOW_SYNTH_INPUTS),LANES=$(LANES) DONT_USE=$(FLOW_DONT_USE) CLOCKS=$(FLOW_SYNTH_CLOCKS))

$(FLOW_STAMPS)/floorplan.sha: flow-force | $(FLOW_RESULTS)/1_synth.odb
	$(call flow-stamp,$(FLOW_FLOORPLAN_INPUTS),)

$(FLOW_STAMPS)/global.sha: flow-force | $(FLOW_RESULTS)/2_floorplan.odb
	$(call flow-stamp,$(FLOW_GLOBAL_INPUTS),ROUTABILITY=$(FLOW_GPL_ROUTABILITY))

$(FLOW_STAMPS)/detail.sha: flow-force | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow-stamp,$(FLOW_DETAIL_INPUTS),)

$(FLOW_STAMPS)/cts.sha: flow-force | $(FLOW_RESULTS)/3_place.odb
	$(call flow-stamp,$(FLOW_CTS_INPUTS),)

$(FLOW_STAMPS)/grt.sha: flow-force | $(FLOW_RESULTS)/4_cts.odb
	$(call flow-stamp,$(FLOW_GRT_INPUTS),)

$(FLOW_STAMPS)/drt.sha: flow-force | $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow-stamp,$(FLOW_DRT_INPUTS),)

$(FLOW_STAMPS)/eco.sha: flow-force | $(FLOW_RESULTS)/5_2_drt.odb
	$(call flow-stamp,$(FLOW_ECO_INPUTS),)

$(FLOW_STAMPS)/final.sha: flow-force | $(FLOW_RESULTS)/5_route.odb
	$(call flow-stamp,$(FLOW_FINAL_INPUTS),)

# ===============================================================
# Stages
# ===============================================================
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_OPENROAD) -python $(FLOW_ROOT)/flow/cells_by_unit.py $(abspath $@) $(abspath $(FLOW_REPORTS))/cells_by_unit.txt

# The floorplan loads the copy of the SDC that synthesis made, which a
# change to the SDC alone would leave stale, so it is renewed first.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	cp $(OFE_FUNC_SDC) $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/detail.sha
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) do-4_1_cts
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_hold
	test $(FLOW_RESULTS)/4_2_cts_hold.odb -nt $(FLOW_RESULTS)/4_1_cts.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts_clock.tcl RUN_LOG_NAME_STEM=4_3_cts_clock
	test $(FLOW_RESULTS)/4_3_cts_clock.odb -nt $(FLOW_RESULTS)/4_2_cts_hold.odb
	cp $(FLOW_RESULTS)/4_3_cts_clock.odb $@

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(FLOW_ORFS) do-5_1_grt

# The router holds every worker of a batch, up to 1,024 clips, until the
# batch ends, about 40 GB at full size. It runs on jemalloc, which hands
# that memory back after each batch, where glibc's heaps keep it and the
# process grows from batch to batch.
FLOW_JEMALLOC   = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_ROUTER_ENV = LD_PRELOAD=$(FLOW_JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
FLOW_ROUTER_GB  = 45

define flow-router-memory
	@test -f $(FLOW_JEMALLOC) || { echo "flow: $(FLOW_JEMALLOC) not found (Debian package libjemalloc2)"; exit 1; }
	@awk '/^(MemTotal|SwapTotal):/ { total += $$2 } END { if (total < $(FLOW_ROUTER_GB) * 1048576) { printf "flow: detailed routing needs $(FLOW_ROUTER_GB) GB of memory and swap, this machine has %d GB\n", total / 1048576; exit 1 } }' /proc/meminfo
endef

# The result is kept under a name of its own, because the fill step
# reads 5_2_route.odb and that name goes to the ECO's result.
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_STAMPS)/drt.sha
	$(flow-router-memory)
	$(FLOW_ROUTER_ENV) $(FLOW_ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/eco.sha
	$(flow-router-memory)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	test $(FLOW_RESULTS)/5_2_eco_before.spef -nt $(FLOW_RESULTS)/5_2_drt.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	test $(FLOW_RESULTS)/5_2_eco_placed.odb -nt $(FLOW_RESULTS)/5_2_drt.odb
	# A reroute that stops on a pin without an access point (DRT-1231)
	# clears the nets of the pins it names and is run again, twice at most.
	for attempt in 1 2 3; do \
	  $(FLOW_ROUTER_ENV) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route; \
	  test $(FLOW_RESULTS)/5_2_eco.odb -nt $(FLOW_RESULTS)/5_2_eco_placed.odb && break; \
	  grep -q 'DRT-1231' $(FLOW_BUILD)/logs/5_2_eco_route.log || exit 1; \
	  cp $(FLOW_BUILD)/logs/5_2_eco_route.log $(FLOW_BUILD)/logs/5_2_eco_route_$$attempt.log; \
	  OFE_ECO_ROUTE_LOG=$(abspath $(FLOW_BUILD))/logs/5_2_eco_route_$$attempt.log \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_access.tcl RUN_LOG_NAME_STEM=5_2_eco_access || exit 1; \
	done
	test $(FLOW_RESULTS)/5_2_eco.odb -nt $(FLOW_RESULTS)/5_2_eco_placed.odb
	cp $(FLOW_RESULTS)/5_2_eco.odb $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sha
	$(FLOW_ORFS) do-finish do-gds

.PHONY: synth floorplan global-place place cts global-route detail-route eco route final flow-orfs floorplan-check flow-clean
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
detail-route: $(FLOW_RESULTS)/5_2_drt.odb
eco: $(FLOW_RESULTS)/5_2_route.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Runs named ORFS steps on the current results, for a stage rerun by hand.
flow-orfs:
	$(FLOW_ORFS) $(ORFS_STEPS)

# ===============================================================
# Checks
# ===============================================================
FLOW_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

floorplan-check: $(FLOW_CHECK_DB)
	$(FLOW_OPENROAD) -python $(FLOW_ROOT)/tests/check_floorplan.py \
	  --odb $(abspath $(FLOW_CHECK_DB)) --synth-odb $(abspath $(FLOW_RESULTS))/1_synth.odb \
	  --config $(FLOW_ROOT)/flow/config.mk

flow-clean:
	rm -rf $(FLOW_BUILD)

# ===============================================================
# Hand-off views
# ===============================================================
# Liberty of each corner in mode func, LEF, netlists, SPEF, GDS and the
# SDC of both modes with the port delays resolved.
FLOW_VIEWS = build/views

FLOW_VIEW_ROLE_SS = slow
FLOW_VIEW_ROLE_TT = typical
FLOW_VIEW_ROLE_FF = fast
FLOW_VIEW_LIBS_SS = $$(SLOW_LIB_FILES)
FLOW_VIEW_LIBS_TT = $$(subst _SS_,_TT_,$$(SLOW_LIB_FILES))
FLOW_VIEW_LIBS_FF = $$(FAST_LIB_FILES)

# Liberty list of a corner, as the flow's settings give it
flow-view-libs = $$($(MAKE) -s --no-print-directory -f $(FLOW_ROOT)/flow/config.mk \
                   --eval 'view-libs: ; @echo $(FLOW_VIEW_LIBS_$(1))' view-libs)

FLOW_VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OFE_FLOW_DIR=$(FLOW_ROOT)/flow \
                OFE_VIEW_DIR=$(FLOW_VIEWS) OFE_VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
                OFE_VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
                openroad -no_splash -threads 2 -exit $(FLOW_ROOT)/flow/views.tcl

$(FLOW_VIEWS)/ofe_%.lib: $(FLOW_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/views.tcl $(OFE_FUNC_SDC)
	mkdir -p $(FLOW_VIEWS)
	rm -f $@
	grep -v '^set_driving_cell' $(OFE_FUNC_SDC) > $(FLOW_VIEWS)/model_$*.sdc
	libs="$(call flow-view-libs,$*)"; test -n "$$libs" && \
	OFE_VIEW_KIND=liberty OFE_VIEW_CORNER=$* OFE_VIEW_LIBS="$$libs" \
	OFE_VIEW_SDC=$(FLOW_VIEWS)/model_$*.sdc SIGNOFF_ROLE=$(FLOW_VIEW_ROLE_$*) \
	$(FLOW_VIEW_RUN) > $(FLOW_VIEWS)/ofe_$*.log 2>&1
	test -s $@

$(FLOW_VIEWS)/ofe_%.sdc: $(FLOW_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/constraints/ofe_%.sdc
	mkdir -p $(FLOW_VIEWS)
	rm -f $@
	libs="$(call flow-view-libs,SS)"; test -n "$$libs" && \
	OFE_VIEW_KIND=sdc OFE_VIEW_MODE=$* OFE_VIEW_LIBS="$$libs" \
	OFE_VIEW_SDC=$(FLOW_ROOT)/constraints/ofe_$*.sdc SIGNOFF_ROLE=slow \
	$(FLOW_VIEW_RUN) > $(FLOW_VIEWS)/sdc_$*.log 2>&1
	test -s $@

$(FLOW_VIEWS)/ofe.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_VIEWS)
	cp $< $@

$(FLOW_VIEWS)/ofe.spef: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_VIEWS)
	cp $(FLOW_RESULTS)/6_final.spef $@

.PHONY: views
views: $(addprefix $(FLOW_VIEWS)/,ofe_SS.lib ofe_TT.lib ofe_FF.lib ofe_func.sdc ofe_shift.sdc ofe.gds ofe.spef)
	test -s $(FLOW_VIEWS)/ofe.lef -a -s $(FLOW_VIEWS)/ofe.v -a -s $(FLOW_VIEWS)/ofe.pg.v
