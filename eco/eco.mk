# ----------------------------------------------------------------------
# eco.mk: revision B as an ECO on the routed top
# ----------------------------------------------------------------------

.PHONY: eco eco-timing

REVB          := $(BUILD_ROOT)/tiv_revb
REVB_BASE     := $(BUILD_ROOT)/tiv
REVB_COMMON   := flow/common.tcl flow/tiv/settings.tcl tools/layout_hooks.tcl eco/settings.tcl eco/lanes.tcl \
                 constraints/tiv_func.sdc constraints/tiv_revb_func.sdc constraints/drivers.sdc
REVB_PARTITION = $(addprefix $(BUILD_ROOT)/tiv_pipe/,views/tiv_pipe.lef views/tiv_pipe_slow.lib \
                 views/tiv_pipe_fast.lib 6_final.gds)

# The ECO reads the routed base as it stands and never starts the base's
# own rules: build it first with make layout. The partition's files enter
# the stamps by their sums alone, since naming them as prerequisites
# would run the partition's rules.
define revision_b_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(REVB_PARTITION); echo '$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage runs in the layout tool with the top's settings and the
# revision's folder as its stage folder.
$(REVB)/%: private LEVEL := tiv
$(REVB)/%: private BUILD := $(REVB)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(REVB)/1_eco.stamp: $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.spef eco/revision_b.tcl $(REVB_COMMON) FORCE
	$(revision_b_stamp)
$(REVB)/1_eco.odb: $(REVB)/1_eco.stamp
	$(call layout,eco/revision_b.tcl,1_eco)
	@grep -h '^revision_b:' $(REVB)/1_eco.log
	@cat $(REVB)/1_eco_lanes.rpt

$(REVB)/2_route.stamp: $(REVB)/1_eco.odb eco/route.tcl $(REVB_COMMON) FORCE
	$(revision_b_stamp)
$(REVB)/2_route.odb: $(REVB)/2_route.stamp
	$(call layout,eco/route.tcl,2_route)
	@grep -h 'DRT-0199' $(REVB)/2_route.log | tail -1

$(REVB)/6_final.stamp: $(REVB)/2_route.odb eco/final.tcl $(REVB_COMMON) FORCE
	$(revision_b_stamp)
$(REVB)/6_final.odb: $(REVB)/6_final.stamp
	$(call layout,eco/final.tcl,6_final)
	@cat $(REVB)/6_final_timing.rpt

# The GDS is merged as the base top's, with the partition's layout.
$(REVB)/6_final_gds.stamp: $(REVB)/6_final.odb flow/gds_merge.py FORCE
	$(revision_b_stamp)
$(REVB)/6_final.gds: private PARTITION = $(BUILD_ROOT)/tiv_pipe/views/tiv_pipe.lef
$(REVB)/6_final.gds: private PARTITION_GDS = $(BUILD_ROOT)/tiv_pipe/6_final.gds
$(REVB)/6_final.gds: $(REVB)/6_final_gds.stamp
	$(PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(REVB)/6_final.def \
	  --top tiv $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty 'fakeram_.*' --out $@ > $(REVB)/6_final_gds.log 2>&1 \
	  || { tail -20 $(REVB)/6_final_gds.log; exit 1; }
	@tail -1 $(REVB)/6_final_gds.log

# ----------------------------------------------------------------------
# Timing before and after
# ----------------------------------------------------------------------

# Base and revision in both modes, one corner a session. The base is
# timed against the revision's budgets.
REVB_TIMINGS := $(foreach design,base revb,$(foreach mode,func shift,$(foreach corner,SS FF,$(design)_$(mode)_$(corner))))
revb_database = $(if $(filter base,$(1)),$(REVB_BASE)/6_final,$(REVB)/6_final)
revb_sdc      = $(if $(filter func,$(1)),constraints/tiv_revb_func.sdc,constraints/tiv_shift.sdc)

$(REVB)/timing_%.rpt: $(REVB)/6_final.odb eco/timing.tcl $(REVB_COMMON) constraints/tiv_shift.sdc
	$(call layout,eco/timing.tcl,timing_$*,CORNER=$(word 3,$(subst _, ,$*)) \
	  TIMING_DATABASE=$(call revb_database,$(word 1,$(subst _, ,$*))) \
	  TIMING_SDC=$(call revb_sdc,$(word 2,$(subst _, ,$*))) TIMING_REPORT=$(REVB)/timing_$*)

eco-timing: $(foreach run,$(REVB_TIMINGS),$(REVB)/timing_$(run).rpt)

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Fails on a negative slack of the revision in either mode.
$(REVB)/revision_b.rpt: $(REVB)/6_final.odb $(REVB)/6_final.gds eco-timing
	@{ echo "Revision B on $(REVB_BASE)/6_final.odb"; echo; \
	  echo "East-edge pins"; cat $(REVB)/1_eco_pins.rpt; echo; \
	  grep -h '^revision_b:' $(REVB)/1_eco.log; echo; \
	  echo "Cells against the base"; cat $(REVB)/6_final_changes.rpt; echo; \
	  echo "Worst slack (ps), base before and revision B after"; \
	  printf '%-6s %-6s %-8s %-6s %11s\n' design corner mode check "WNS (ps)"; \
	  for run in $(REVB_TIMINGS); do sed "s/^/$${run%%_*} /" $(REVB)/timing_$$run.rpt; done; echo; \
	  echo "Lanes (ps)"; \
	  printf '%-6s %-6s %-8s %-18s %-6s %11s  %s\n' design mode corner lane check "slack (ps)" port; \
	  for run in $(REVB_TIMINGS); do design=$${run%%_*}; mode=$${run#*_}; \
	    sed "s/^/$$design $${mode%%_*} /" $(REVB)/timing_$${run}_lanes.rpt; done; echo; \
	  echo "Router"; grep -h 'DRT-0199' $(REVB)/2_route.log; \
	  echo "Markers after fill: $$(grep -c . $(REVB)/6_final_drc.rpt)"; } > $@.new
	@mv $@.new $@
	@cat $@
	@if awk '$$NF < 0 { found = 1 } END { exit !found }' \
	  $(foreach run,$(filter revb_%,$(REVB_TIMINGS)),$(REVB)/timing_$(run).rpt) /dev/null; then \
	  echo "revision B misses timing"; exit 1; fi

eco: $(REVB)/revision_b.rpt

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Revision B's east end above the SRAM band, with the lane's nets in
# yellow and the resized cells in red. Supply nets, other routing, fill,
# taps and cell pins are hidden, since the top's M9 supply pins and the
# partition's M5 straps would cover the lane.
REVB_LANE = $(shell echo 'source eco/settings.tcl; puts $$lane_pattern' | tclsh)

.PHONY: eco-picture
eco-picture: $(REVB)/revision_b.rpt
	@mkdir -p doc/images
	@awk '$$2 == "resized" && $$1 != "Cells" { print $$1 }' $(REVB)/revision_b.rpt > $(REVB)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(REVB)/6_final.def \
	  PICTURE_LEFS=$(BUILD_ROOT)/tiv_pipe/views/tiv_pipe.lef PICTURE_RESOLUTION=0.1 \
	  PICTURE_AREA="400 100 632.664 159.84" PICTURE_PORTS='$(REVB_LANE)' \
	  PICTURE_CELL_FILE=$(REVB)/picture_cells.txt \
	  PICTURE_HIDE="Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/* Misc/Instances/Pins" \
	  PICTURE_PNG=doc/images/tiv_revb_east.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(REVB)/picture.log 2>&1 || { tail -20 $(REVB)/picture.log; exit 1; }
