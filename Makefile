# ----------------------------------------------------------------------
# Makefile: synthesis, layout and checks of both levels
# ----------------------------------------------------------------------

LEVEL        ?= tiv_pipe
LEVELS       := tiv_pipe tiv
THREADS      := 4
BUILD_ROOT   ?= build
BUILD        := $(BUILD_ROOT)/$(LEVEL)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_DIR      ?= rtl
PYTHON       ?= python3

export QT_QPA_PLATFORM := offscreen

include tools/tools.mk

.PHONY: synth floorplan place cts global-route route gds views layout checks checks-fail floorplan-check floorplan-check-fails \
        ci ci-flow ci-build ci-signoff equivalence-check early early-synth picture partition-sources clean-level FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------

# Every source under rtl/, the package first; synthesis builds what the
# level's top reaches. RTL_DIR can point at another copy of rtl/.
# A revision of a level (LEVEL=tiv_revb) has the design of its level.
RTL_FILES    := $(RTL_DIR)/tiv_pkg.sv $(sort $(filter-out %/tiv_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
DESIGN_FILE  := designs/$(subst _revb,,$(LEVEL)).json

# The base levels hold revision 0 of the fixed martian ranges. Revision 1,
# the RTL's own, reaches the partition by the metal ECO of eco/, and the
# ECO's levels (*_eco1) are built and checked at it.
ifeq ($(origin RTL_DEFINES),undefined)
RTL_DEFINES  := $(if $(filter %_eco1,$(LEVEL)),,TIV_FIXED_RANGE_REVISION=0)
endif
CLOCKS       := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"]))')
RESETS       := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print(" ".join(r["port"] + "=" + str(int(r["active"] == "high")) for r in [d["reset"]] + d.get("more_resets", [])))')

# The top reads the partition's ports only and places its abstract.
ifeq ($(LEVEL),tiv)
BLACKBOXES   := tiv_pipe
PARTITION    := $(BUILD_ROOT)/tiv_pipe/views/tiv_pipe.lef $(BUILD_ROOT)/tiv_pipe/views/tiv_pipe_slow.lib
PARTITION_FAST := $(BUILD_ROOT)/tiv_pipe/views/tiv_pipe_fast.lib
PARTITION_GDS  := $(BUILD_ROOT)/tiv_pipe/6_final.gds
else
BLACKBOXES   :=
PARTITION    :=
PARTITION_FAST :=
PARTITION_GDS  :=
endif

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns only when the content of an input changes: its stamp
# holds the inputs' sums and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(LEVEL) $(THREADS) $(RTL_FILES) $(RTL_DEFINES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Every stage of the top reads the partition's views, so that their
# sums are among each stage's inputs. Without them, a top placed against
# one build of the partition kept its placement after the partition was
# built again, and only the later stages saw the new views.
COMMON      := flow/common.tcl flow/$(LEVEL)/settings.tcl tools/layout_hooks.tcl $(PARTITION) $(PARTITION_FAST)
CONSTRAINTS := constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc constraints/drivers.sdc

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(BUILD)/1_synth.stamp: $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/$(LEVEL)/settings.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(synthesize)

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v flow/$(LEVEL)/floorplan.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call layout,flow/$(LEVEL)/floorplan.tcl,2_1_floorplan)

$(BUILD)/2_2_power_grid.stamp: $(BUILD)/2_1_floorplan.odb flow/$(LEVEL)/power_grid.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/2_2_power_grid.odb: $(BUILD)/2_2_power_grid.stamp
	$(call layout,flow/$(LEVEL)/power_grid.tcl,2_2_power_grid)

$(BUILD)/2_3_scan_swap.stamp: $(BUILD)/2_2_power_grid.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/2_3_scan_swap.odb: $(BUILD)/2_3_scan_swap.stamp
	$(call layout,flow/scan_swap.tcl,2_3_scan_swap)

$(BUILD)/3_1_global_place.stamp: $(BUILD)/2_3_scan_swap.odb flow/global_place.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.stamp
	$(call layout,flow/global_place.tcl,3_1_global_place)

$(BUILD)/3_2_scan_stitch.stamp: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.stamp
	$(call layout,flow/scan_stitch.tcl,3_2_scan_stitch)

$(BUILD)/3_place.stamp: $(BUILD)/3_2_scan_stitch.odb flow/place.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call layout,flow/place.tcl,3_place)
	@cat $(BUILD)/3_place_slack.rpt

$(BUILD)/4_1_clock_tree.stamp: $(BUILD)/3_place.odb flow/$(LEVEL)/clock_tree.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/4_1_clock_tree.odb: $(BUILD)/4_1_clock_tree.stamp
	$(call layout,flow/$(LEVEL)/clock_tree.tcl,4_1_clock_tree)
	@cat $(BUILD)/4_1_clock_tree.rpt

$(BUILD)/4_2_clock_repair.stamp: $(BUILD)/4_1_clock_tree.odb flow/clock_repair.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/4_2_clock_repair.odb: $(BUILD)/4_2_clock_repair.stamp
	$(call layout,flow/clock_repair.tcl,4_2_clock_repair)
	@cat $(BUILD)/4_2_clock_repair_timing.rpt

$(BUILD)/5_1_global_route.stamp: $(BUILD)/4_2_clock_repair.odb flow/global_route.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.stamp
	$(call layout,flow/global_route.tcl,5_1_global_route)
	@grep -h 'GRT-90\(11\|12\)' $(BUILD)/5_1_global_route.log || true
	@cat $(BUILD)/5_1_global_route_timing.rpt

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_global_route.odb flow/route.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(call layout,flow/route.tcl,5_2_route)
	@grep -h 'DRT-9910' $(BUILD)/5_2_route.log || true

$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route.odb flow/eco.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(call layout,flow/eco.tcl,5_3_eco)
	@cat $(BUILD)/5_3_eco_before_timing.rpt
	@grep -h 'eco:\|DRT-9910' $(BUILD)/5_3_eco.log || true

$(BUILD)/5_4_fill.stamp: $(BUILD)/5_3_eco.odb flow/fill.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/5_4_fill.odb: $(BUILD)/5_4_fill.stamp
	$(call layout,flow/fill.tcl,5_4_fill)

$(BUILD)/6_final.stamp: $(BUILD)/5_4_fill.odb flow/final.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call layout,flow/final.tcl,6_final)
	@cat $(BUILD)/6_final_timing.rpt

# Shift mode of the routed level, in a session of its own
$(BUILD)/6_final_shift.stamp: $(BUILD)/6_final.odb flow/shift_report.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/6_final_shift.rpt: $(BUILD)/6_final_shift.stamp
	$(call layout,flow/shift_report.tcl,6_final_shift)
	@cat $@

# The GDS keeps every cell as an instance of its own layout; the SRAMs
# have none and stay black boxes.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(filter %.lef,$(PARTITION))
GDS_CELLS = $(PARTITION_GDS) $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/6_final_gds.stamp: $(BUILD)/6_final.odb flow/gds_merge.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(stamp)
$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.stamp
	$(PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/6_final.def \
	  --top $(LEVEL) $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty 'fakeram_.*' --out $@ > $(BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/6_final_gds.log

# Views of the routed partition, each corner in a session of its own
$(BUILD)/views.stamp: $(BUILD)/6_final.odb flow/views.tcl $(COMMON) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_slow.lib $(BUILD)/views/$(LEVEL)_typical.lib \
  $(BUILD)/views/$(LEVEL)_fast.lib &: $(BUILD)/views.stamp
	$(call layout,flow/views.tcl,views_slow,CORNER=SS)
	$(call layout,flow/views.tcl,views_typical,CORNER=TT)
	$(call layout,flow/views.tcl,views_fast,CORNER=FF)

# The top waits for the partition's routed views and GDS.
ifeq ($(LEVEL),tiv)
$(BUILD_ROOT)/tiv_pipe/views/%: FORCE
	$(MAKE) --no-print-directory views LEVEL=tiv_pipe
$(BUILD_ROOT)/tiv_pipe/6_final.gds: FORCE
	$(MAKE) --no-print-directory gds LEVEL=tiv_pipe
endif

# Each stage also leaves a DEF beside its database.
%.def: %.odb ;

# ----------------------------------------------------------------------
# Targets of a level
# ----------------------------------------------------------------------

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_3_scan_swap.odb
place:        $(BUILD)/3_place.odb
cts:          $(BUILD)/4_2_clock_repair.odb
global-route: $(BUILD)/5_1_global_route.odb
route:        $(BUILD)/6_final.odb $(BUILD)/6_final_shift.rpt
gds:          $(BUILD)/6_final.gds $(BUILD)/6_final_shift.rpt
views:        $(BUILD)/views/$(LEVEL).lef

# Both levels to GDS, the partition first
layout:
	$(MAKE) --no-print-directory gds views LEVEL=tiv_pipe
	$(MAKE) --no-print-directory gds LEVEL=tiv

# Supply sources of the partition's sign-off: the landings of the top's
# via stacks on the partition's M5 straps, common to every copy.
SOURCES_FILE ?= signoff/tiv_pipe_sources.toml

partition-sources:
	$(MAKE) --no-print-directory LEVEL=tiv $(BUILD_ROOT)/tiv/2_2_power_grid.odb
	$(call layout,scripts/partition_sources.tcl,partition_sources,DATABASE=$(BUILD_ROOT)/tiv/2_2_power_grid.odb \
	  PARTITION=tiv_pipe LANDING_LAYER=M5 OUTPUT=$(SOURCES_FILE))

checks: $(BUILD)/3_place.odb
	$(call layout,flow/checks.tcl,3_place_checks_func,CHECK_STAGE=3_place CHECK_MODE=func)
	$(call layout,flow/checks.tcl,3_place_checks_shift,CHECK_STAGE=3_place CHECK_MODE=shift)
	@cat $(BUILD)/3_place_checks_func.rpt $(BUILD)/3_place_checks_shift.rpt

# The checks must reject the bad constraints under tests/cases, with
# every fault that the case names, and settings that turn the crosstalk
# cures off at the partition.
checks-fail: $(BUILD)/3_place.odb
	@for case in tests/cases/checks_*.sdc; do \
	  if $(TOOL_ENV) CHECK_STAGE=3_place CHECK_MODE=func CHECK_SDC=$$case $(LAYOUT_TOOL) -no_init -no_splash \
	      -threads $(THREADS) -exit flow/checks.tcl > $(BUILD)/checks_case.log 2>&1; then \
	    echo "checks passed the bad case $$case"; exit 1; fi; \
	  sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	    grep -qF "FAIL  $$expected" $(BUILD)/3_place_checks_case.rpt \
	      || { echo "checks missed '$$expected' in $$case"; exit 1; }; \
	    echo "checks reject $$case: $$expected"; done || exit 1; done
	@sed -f tests/cases/checks_cures_any_level.sed tools/layout_hooks.tcl > $(BUILD)/checks_hooks_case.tcl
	@if $(TOOL_ENV) LAYOUT_HOOKS=$(BUILD)/checks_hooks_case.tcl CHECK_STAGE=3_place CHECK_MODE=func $(LAYOUT_TOOL) -no_init \
	    -no_splash -threads $(THREADS) -exit flow/checks.tcl > $(BUILD)/checks_hooks_case.log 2>&1; then \
	  echo "checks passed the settings of tests/cases/checks_cures_any_level.sed"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/checks_cures_any_level.sed); \
	  grep -qF "FAIL  $$expected" $(BUILD)/checks_hooks_case.log \
	    || { echo "checks missed '$$expected' with tests/cases/checks_cures_any_level.sed"; exit 1; }; \
	  echo "checks reject tests/cases/checks_cures_any_level.sed: $$expected"

floorplan-check: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/3_place.def \
	  --settings flow/$(LEVEL)/settings.tcl --platform $(PLATFORM_DIR) $(addprefix --lef ,$(filter %.lef,$(PARTITION)))

# The check must reject each bad case under tests/cases, with the fault
# that the case names on its expect line.
floorplan-check-fails:
	@for case in tests/cases/floorplan_*.def; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(PYTHON) scripts/check_floorplan.py --level tiv_pipe --def $$case \
	      --settings flow/tiv_pipe/settings.tcl --platform $(PLATFORM_DIR) > $(BUILD)/floorplan_case.log; then \
	    echo "floorplan check passed the bad case $$case"; exit 1; fi; \
	  grep -qF "FAIL  $$expected" $(BUILD)/floorplan_case.log \
	    || { echo "floorplan check missed '$$expected' in $$case"; exit 1; }; \
	  echo "floorplan check rejects $$case: $$expected"; done

equivalence-check: $(BUILD)/3_place.odb
	$(equivalence)

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_place.def

early-synth: $(BUILD)/1_synth.v $(PARTITION)
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/1_synth.v

# Pictures of the placed (PICTURE_STAGE=3_place) or the routed layout
PICTURE_STAGE      ?= 6_final
PICTURE_RESOLUTION ?= $(if $(filter tiv,$(LEVEL)),0.4,0.1)
picture_name        = $(if $(filter 3_place,$(PICTURE_STAGE)),place,routed)

picture: $(BUILD)/$(PICTURE_STAGE).odb
	@mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_LEFS="$(filter %.lef,$(PARTITION))" \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_PNG=doc/images/$(LEVEL)_$(picture_name).png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }

clean-level:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The partition through placement, held to its constraints, placement,
# supplies and floorplan targets.
ci-flow:
	$(MAKE) --no-print-directory checks checks-fail floorplan-check floorplan-check-fails LEVEL=tiv_pipe

# Equivalence and early runs
ci-build: ci-flow
	$(MAKE) --no-print-directory equivalence-check early LEVEL=tiv_pipe
	$(MAKE) --no-print-directory early-synth LEVEL=tiv

# Consoles of the runs side by side
CI_LOGS := $(BUILD_ROOT)/ci

# Each sign-off run gets a fixed job count, never the machine's, so that
# the runs and the flow's 4 threads stay within 15 cores. The tops get the
# larger share because their mutants take the longest.
CI_SIGNOFF_JOBS := tiv=4 tiv_eco1=4 tiv_pipe=1 tiv_pipe_eco1=1

# The function checks at both revisions of the fixed ranges
define ci_start_signoff
	for run in $(CI_SIGNOFF_JOBS); do level=$${run%=*}; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $${run#*=} \
	    --out $(BUILD_ROOT)/signoff/ci_$$level > $(CI_LOGS)/$$level.txt 2>&1 & runs="$$runs $$level:$$!"; done
endef

# Every run is waited for by its own PID, so that no failure is lost.
define ci_wait
	status=0; failed=; \
	for run in $$runs; do wait $${run#*:} || { status=1; failed="$$failed $${run%:*}"; }; done; \
	for run in $$runs; do name=$${run%:*}; \
	  { grep -h '^SIGNOFF\|^equivalence exit' $(CI_LOGS)/$$name.txt || echo "no verdict line"; } \
	    | sed "s/^/$$name: /"; done; \
	for name in $$failed; do \
	  echo "---- $$name failed, the end of $(CI_LOGS)/$$name.txt"; tail -30 $(CI_LOGS)/$$name.txt; done; \
	exit $$status
endef

ci-signoff:
	@mkdir -p $(CI_LOGS); runs=; \
	$(ci_start_signoff); \
	$(ci_wait)

# The flow beside the sign-off runs
ci:
	@mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory ci-build > $(CI_LOGS)/flow.txt 2>&1 & runs="flow:$$!"; \
	$(ci_start_signoff); \
	$(ci_wait)

# ----------------------------------------------------------------------
# The project's own sign-off checks
# ----------------------------------------------------------------------

include scripts/signoff.mk
include eco/eco.mk
include eco/eco1.mk
include scripts/handoff.mk

# ----------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------

# Both levels are rebuilt to GDS, and revision B and the fixed-range ECO
# are made from them; then each sign-off run and the own checks run to
# the end, also after an ECO's own check failed, and the target fails if
# any of them failed. The partitions'
# runs come first, since the tops' runs read their reports. A top's run
# took 37 minutes at 8 jobs, with about 9 GB in its largest process, so
# the tops run two at a time, beside the own checks. Each run's console
# goes to build/signoff/NAME.txt. SIGNOFF_FLAGS passes options to every
# run (--record after a change that moves the main figures). The hand-off
# is collected last and held to the configurations just signed off.
.PHONY: signoff
signoff: layout
	@$(MAKE) --no-print-directory partition-sources SOURCES_FILE=$(BUILD_ROOT)/tiv_pipe_sources.toml
	@cmp -s $(BUILD_ROOT)/tiv_pipe_sources.toml signoff/tiv_pipe_sources.toml \
	  || { echo "signoff/tiv_pipe_sources.toml differs from the top's grid: make partition-sources"; exit 1; }
	@mkdir -p $(BUILD_ROOT)/signoff; status=0; \
	$(MAKE) --no-print-directory eco > $(BUILD_ROOT)/signoff/eco.txt 2>&1 || { tail -5 $(BUILD_ROOT)/signoff/eco.txt; status=1; }; \
	$(MAKE) --no-print-directory eco1 > $(BUILD_ROOT)/signoff/eco1.txt 2>&1 || { tail -5 $(BUILD_ROOT)/signoff/eco1.txt; status=1; }; \
	run() { signoff run signoff/$$1.toml -j $$2 $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff/$$1.txt 2>&1; \
	  code=$$?; tail -1 $(BUILD_ROOT)/signoff/$$1.txt; return $$code; }; \
	own() { $(MAKE) --no-print-directory own-checks LEVEL=$$1 $$2 > $(BUILD_ROOT)/signoff/own-checks-$$1.txt 2>&1; }; \
	run tiv_pipe 4 & first=$$!; \
	run tiv_pipe_eco1 4 & second=$$!; \
	run tiv_pipe_revb 4 || status=1; \
	wait $$first || status=1; wait $$second || status=1; \
	run tiv 6 & first=$$!; \
	run tiv_eco1 6 & second=$$!; \
	own tiv "FINAL_STAGE=6_final PARASITICS=extracted" || status=1; \
	own tiv_pipe_eco1 || status=1; \
	wait $$first || status=1; wait $$second || status=1; \
	run tiv_revb 6 & first=$$!; \
	run tiv_revb_eco1 6 & second=$$!; \
	own tiv_revb || status=1; \
	own tiv_eco1 || status=1; \
	own tiv_revb_eco1 || status=1; \
	wait $$first || status=1; wait $$second || status=1; \
	for level in tiv tiv_revb tiv_pipe_eco1 tiv_eco1 tiv_revb_eco1; do \
	  echo "own checks $$level: $$(tail -1 $(BUILD_ROOT)/signoff/own-checks-$$level.txt)"; done; \
	$(MAKE) --no-print-directory handoff handoff-check-fails > $(BUILD_ROOT)/signoff/handoff.txt 2>&1 || status=1; \
	echo "hand-off: $$(grep -h 'faults in' $(BUILD_ROOT)/signoff/handoff.txt | tail -1)"; \
	exit $$status
