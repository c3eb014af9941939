# ----------------------------------------------------------------------
# signoff.mk: the project's own sign-off checks
# ----------------------------------------------------------------------

.PHONY: own-checks own-checks-fails scan-check scan-check-fails flat-timing flat-timing-fails \
        clock-edge-check clock-edge-check-fails \
        clock-check clock-check-fails vt-check vt-check-fails layout-check layout-check-fails \
        track-check track-check-fails xcheck xcheck-fails eco-changes eco-changes-fails \
        port-budget-check port-budget-check-fails

BUILD_ROOT      ?= build
TOP_LEVEL       := tiv
PARTITION_LEVEL := tiv_pipe
REVISION_LEVEL  := tiv_revb
OWN              = $(BUILD)/own

# ----------------------------------------------------------------------
# Fixed-range ECO
# ----------------------------------------------------------------------

# LEVEL=tiv_pipe_eco1 runs the partition's checks on the ECO's files in
# build/tiv_pipe_eco1, and LEVEL=tiv_eco1 or tiv_revb_eco1 runs the checks
# of the base top or of revision B with that partition. The ECO's files
# are routed only, and its RTL is the changed one.
ifneq ($(filter %_eco1,$(LEVEL)),)
ECO1_LEVEL       := $(LEVEL)
override LEVEL   := $(patsubst %_eco1,%,$(LEVEL))
PARTITION_FOLDER := $(PARTITION_LEVEL)_eco1
FINAL_STAGE      ?= 6_final
PARASITICS       ?= extracted
PLACED_DEF       ?= $(BUILD_ROOT)/$(PARTITION_LEVEL)/3_place.def
endif

# ----------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------

# LEVEL=tiv_revb runs the top's checks on the files of revision B: the
# design is the top's, its files stand in build/tiv_revb, and the checks
# write there. Revision B is routed only, so the final stage and its
# extracted parasitics are read by default, and the flat timing reads the
# revision's own constraints.
ifeq ($(LEVEL),$(REVISION_LEVEL))
override LEVEL := $(TOP_LEVEL)
REVISION       := b
TOP_FOLDER     := $(REVISION_LEVEL)
FINAL_STAGE    ?= 6_final
PARASITICS     ?= extracted
EAST_LANES     ?= $(EAST_LANE_REVISION_B)
FLAT_SDC_func  ?= constraints/tiv_revb_func.sdc
endif

# A level's files stand in its own folder, and the top's in the folder
# of its revision.
TOP_FOLDER       ?= $(TOP_LEVEL)
PARTITION_FOLDER ?= $(PARTITION_LEVEL)
level_dir         = $(if $(filter $(TOP_LEVEL),$(1)),$(TOP_FOLDER),$(if $(filter $(PARTITION_LEVEL),$(1)),$(PARTITION_FOLDER),$(1)))

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Specification targets, and the plan's split of the clock budget; the
# track limit is the largest use of the M6 tracks over pipe 3, and the
# band must hold revision B's verdict lane.
INSERTION_LIMIT_tiv      := 595
SKEW_LIMIT_tiv           := 100
INSERTION_LIMIT_tiv_pipe := 250
SKEW_LIMIT_tiv_pipe      := 40
TOP_INSERTION_LIMIT      := 300
PIN_SPREAD_LIMIT         := 20
SLVT_LIMIT               := 35
TRACK_LIMIT              := 80
BAND_LANE                := 344

# Revision B: the lane that moves to the east edge, and the share of the
# base's standard cells that may be added, resized or moved, taps and
# fill aside.
EAST_LANE_REVISION_B     := vdt3_
CHANGE_LIMIT             := 4

# Every tool run is bounded; the bound ends the environment list of a
# run, so that it wraps the tool's command.
TIME_LIMIT := timeout 900

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The checks read the last stage that the flow has reached at each level.
FINAL_STAGE       ?= 3_place
level_file         = $(BUILD_ROOT)/$(call level_dir,$(1))/$(FINAL_STAGE).$(2)
NETLIST           ?= $(call level_file,$(LEVEL),v)
PARTITION_NETLIST ?= $(if $(filter $(TOP_LEVEL),$(LEVEL)),$(call level_file,$(PARTITION_LEVEL),v))
FINAL_DEF         ?= $(call level_file,$(LEVEL),def)
PARTITION_LEFS     = $(BUILD_ROOT)/$(PARTITION_FOLDER)/views/$(PARTITION_LEVEL).lef

# Parasitics are estimated from the placement until the router's
# extraction gives a SPEF of each level; PARASITICS=extracted then reads
# EXTRACTED_SPEF, with %LEVEL% (the level's folder) and any %CORNER%
# (slow, fast) filled in.
# Estimates are written afresh at each run, from the level's database.
PARASITICS     ?= estimated
EXTRACTED_SPEF ?= $(BUILD_ROOT)/%LEVEL%/$(FINAL_STAGE).spef
corner_name     = $(if $(filter SS,$(1)),slow,fast)

ifeq ($(PARASITICS),estimated)
spef_of = $(OWN)/spef/$(1)_estimated.spef
define parasitics
	@mkdir -p $(OWN)/spef
	$(call require,$(call level_file,$(1),odb))
	$(call layout,scripts/estimate_spef.tcl,own/spef/$(1),DATABASE=$(call level_file,$(1),odb) SPEF=$(call spef_of,$(1)) \
	  PARTITION_VIEWS="$(if $(filter $(TOP_LEVEL),$(1)),$(BUILD_ROOT)/$(PARTITION_FOLDER)/views/$(PARTITION_LEVEL)_slow.lib)" \
	  $(TIME_LIMIT))
endef
else
spef_of = $(subst %CORNER%,$(call corner_name,$(2)),$(subst %LEVEL%,$(call level_dir,$(1)),$(EXTRACTED_SPEF)))
define parasitics
	$(call require,$(call spef_of,$(1),SS) $(call spef_of,$(1),FF))
endef
endif

# $(call require,FILES): inputs are read where they stand, never rebuilt
# from here, so that a check cannot start a stage of the flow.
define require
	@for file in $(1); do test -f $$file || { echo "FAIL  missing input $$file"; exit 1; }; done
endef

# Runs of the flat timing and clock scripts at one corner
flat_env = LEVEL=$(LEVEL) CORNER=$(1) NETLISTS="$(2) $(PARTITION_NETLIST)" \
  LEVEL_SPEF=$(call spef_of,$(LEVEL),$(1)) PARASITICS=$(PARASITICS) \
  PARTITION_SPEF="$(if $(PARTITION_NETLIST),$(PARTITION_LEVEL) $(call spef_of,$(PARTITION_LEVEL),$(1)))" \
  UNANNOTATED_NETS="$(UNANNOTATED_NETS)"

# $(call judge,REPORTS,LINES): every report is there with its verdict
# lines, and none of them fails.
define judge
	@cat $(1)
	@test "$$(cat $(1) | grep -c '^\(ok  \|FAIL\)  ')" -ge $(2) \
	  || { echo "FAIL  a report lacks its verdict lines"; exit 1; }
	@! grep -q '^FAIL' $(1)
endef

# $(call expect_failure,COMMAND,LOG,EXPECTED): the command fails, and its
# log holds the expected pattern.
define expect_failure
	@if $(1) > $(2) 2>&1; then tail -20 $(2); echo "the check passed the bad case ($(2))"; exit 1; fi
	@grep -qE -- "$(3)" $(2) || { tail -20 $(2); echo "the check failed, but not as expected ($(2))"; exit 1; }
	@echo "the check rejects the bad case: $$(grep -m1 -E -- "$(3)" $(2))"
endef

case_field = $$(sed -n 's/^\# $(2): //p' $(1))

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

# Cell models come from the kit's Liberty files, with empty modules for
# the physical cells. Liberty gives the clock gates no function, so every
# size and flavor of them wraps the project's own model of ICGx1, and the
# memory also has its own model.
CELL_MODELS   := $(BUILD_ROOT)/own/cell_models.v
CELL_LIBERTY  := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
CELL_LEFS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(CELL_MODELS): scripts/signoff.mk
	@mkdir -p $(@D)
	@echo "cell models from the kit's Liberty files: $@"
	@yosys -q -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.body' \
	  > $(@D)/cell_models.log 2>&1 || { tail -20 $(@D)/cell_models.log; exit 1; }
	@{ echo '`timescale 1ns/1ps'; echo '// Written by scripts/signoff.mk from the Liberty and LEF files of the kit'; \
	  cat $@.body; \
	  sed -n 's/^MACRO \(\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9_]*\)$$/module \1; endmodule/p' $(CELL_LEFS); \
	  sed -n '/^MACRO ICGx1_ASAP7_75t_R$$/d; s/^MACRO \(ICG[A-Za-z0-9_]*\)$$/module \1 (output GCLK, input ENA, input SE, input CLK);\
	    ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\
	    endmodule/p' $(CELL_LEFS); } > $@
	@rm $@.body

# The chains are traced in SCAN_TRACE_NETLIST, normally the netlist that
# is shifted; the bad case shifts a cut copy with the intact chains.
SCAN_DIR           ?= $(OWN)/scan
SCAN_TRACE_NETLIST ?= $(NETLIST)

scan-check: $(CELL_MODELS)
	$(if $(value simulate),,$(error no simulator command: tools/tools.mk defines no 'simulate'))
	$(call require,$(NETLIST) $(SCAN_TRACE_NETLIST) $(PARTITION_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py --top $(LEVEL) $(addprefix --netlist ,$(SCAN_TRACE_NETLIST) $(PARTITION_NETLIST)) \
	  --clocks "$(CLOCKS)" --setup $(SCAN_DIR)/scan_shift_setup.svh > $(SCAN_DIR)/chains.rpt; \
	  status=$$?; cat $(SCAN_DIR)/chains.rpt; test $$status -eq 0
	@printf '%s\n' $(CELL_MODELS) sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v $(NETLIST) $(PARTITION_NETLIST) \
	  +incdir+$(SCAN_DIR) scripts/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/shift.log)
	@grep '^chain\|scan shift' $(SCAN_DIR)/shift.log
	@grep -q 'scan shift DONE' $(SCAN_DIR)/shift.log && ! grep -q 'scan shift FAIL' $(SCAN_DIR)/shift.log

SCAN_CASE := tests/cases/scan_cut_chain.txt

scan-check-fails:
	$(call require,$(NETLIST) $(PARTITION_NETLIST))
	@mkdir -p $(OWN)/scan_case
	$(PYTHON) scripts/scan_chains.py --top $(LEVEL) $(addprefix --netlist ,$(NETLIST) $(PARTITION_NETLIST)) \
	  --cut $(call case_field,$(SCAN_CASE),cut) --cut-output $(OWN)/scan_case/cut.v > $(OWN)/scan_case/cut.log \
	  || { cat $(OWN)/scan_case/cut.log; exit 1; }
	@tail -1 $(OWN)/scan_case/cut.log
	$(call expect_failure,$(MAKE) --no-print-directory scan-check NETLIST=$(OWN)/scan_case/cut.v \
	  SCAN_DIR=$(OWN)/scan_case/traced,$(OWN)/scan_case/traced.log,$(call case_field,$(SCAN_CASE),expect trace))
	$(call expect_failure,$(MAKE) --no-print-directory scan-check NETLIST=$(OWN)/scan_case/cut.v \
	  SCAN_TRACE_NETLIST=$(NETLIST) SCAN_DIR=$(OWN)/scan_case/shifted,$(OWN)/scan_case/shifted.log,$(call case_field,$(SCAN_CASE),expect shift))

# ----------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------

FLAT_NAME      ?= flat
FLAT_SDC_func  ?= constraints/$(LEVEL)_func.sdc
FLAT_SDC_shift ?= constraints/$(LEVEL)_shift.sdc
FLAT_REPORTS    = $(foreach corner,SS FF,$(foreach mode,func shift,$(OWN)/$(FLAT_NAME)/$(corner)_$(mode).rpt))
flat_run        = $(call layout,scripts/flat_timing.tcl,own/$(FLAT_NAME)/$(1)_$(2),$(call flat_env,$(1),$(NETLIST)) \
                    MODE=$(2) SDC_FILE=$(FLAT_SDC_$(2)) REPORT=$(OWN)/$(FLAT_NAME)/$(1)_$(2).rpt $(TIME_LIMIT))

ifeq ($(LEVEL),$(TOP_LEVEL))
flat-timing:
	$(call require,$(NETLIST) $(PARTITION_NETLIST))
	$(call parasitics,$(LEVEL))
	$(call parasitics,$(PARTITION_LEVEL))
	@mkdir -p $(OWN)/$(FLAT_NAME)
	$(call flat_run,SS,func)
	$(call flat_run,SS,shift)
	$(call flat_run,FF,func)
	$(call flat_run,FF,shift)
	$(call judge,$(FLAT_REPORTS),38)

flat-timing-fails:
	@mkdir -p $(OWN)
	@for case in tests/cases/flat_timing_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  $(MAKE) --no-print-directory flat-timing FLAT_SDC_func=$$case FLAT_NAME=$$name > $(OWN)/$$name.log 2>&1 \
	    && { echo "flat timing passed the bad case $$case"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  grep -qE -- "$$expected" $(OWN)/$$name/SS_func.rpt $(OWN)/$$name/FF_func.rpt \
	    || { echo "flat timing failed $$case, but not with '$$expected'"; exit 1; }; \
	  echo "flat timing rejects $$case: $$(grep -h -E -- "$$expected" $(OWN)/$$name/*_func.rpt | head -1)"; done
	$(call expect_failure,$(MAKE) --no-print-directory flat-timing PARTITION_NETLIST= FLAT_NAME=flat_no_partition, \
	  $(OWN)/flat_no_partition.log,cells of $(PARTITION_LEVEL) have no netlist)
	$(if $(filter extracted,$(PARASITICS)),$(call flat_spef_case))

# The renamed SPEF stands beside a link to the top's own, so that one
# pattern names both.
SPEF_CASE := tests/cases/flat_timing_renamed_spef.sed
define flat_spef_case
	@mkdir -p $(OWN)/flat_spef_case
	sed -f $(SPEF_CASE) $(call spef_of,$(PARTITION_LEVEL),SS) > $(OWN)/flat_spef_case/$(PARTITION_LEVEL).spef
	ln -sf $(abspath $(call spef_of,$(TOP_LEVEL),SS)) $(OWN)/flat_spef_case/$(call level_dir,$(TOP_LEVEL)).spef
	$(call expect_failure,$(MAKE) --no-print-directory flat-timing EXTRACTED_SPEF=$(OWN)/flat_spef_case/%LEVEL%.spef \
	  FLAT_NAME=flat_spef_case,$(OWN)/flat_spef_case.log,$(call case_field,$(SPEF_CASE),expect))
endef
else
flat-timing flat-timing-fails:
	$(MAKE) --no-print-directory $@ LEVEL=$(TOP_LEVEL)
endif

# ----------------------------------------------------------------------
# Clock edges and scan enables by mode
# ----------------------------------------------------------------------

# The stock timer reads the level with its partitions' netlists. The
# layout tool's timer keeps a clock gate's rising arc where the stock one
# drops it, so only the stock timer shows constraints that lose the edge.
EDGE_NAME    ?= edges
EDGE_REPORTS  = $(foreach mode,func shift,$(OWN)/$(EDGE_NAME)/$(mode).rpt)
edge_run      = LEVEL=$(LEVEL) CORNER=SS MODE=$(1) NETLISTS="$(NETLIST) $(PARTITION_NETLIST)" \
                  SDC_FILE=$(FLAT_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(OWN)/$(EDGE_NAME)/$(1).rpt \
                  $(TIME_LIMIT) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_edges_stock.tcl \
                  > $(OWN)/$(EDGE_NAME)/$(1).log 2>&1 || { tail -20 $(OWN)/$(EDGE_NAME)/$(1).log; exit 1; }

clock-edge-check:
	$(call require,$(NETLIST) $(PARTITION_NETLIST))
	@mkdir -p $(OWN)/$(EDGE_NAME)
	$(call edge_run,func)
	$(call edge_run,shift)
	$(call judge,$(EDGE_REPORTS),11)

EDGE_PORT_CASE := tests/cases/clock_edges_port_case.sed
EDGE_GATE_CASE := tests/cases/clock_edges_gate_tied.sed
EDGE_NETLIST   := $(if $(PARTITION_NETLIST),PARTITION_NETLIST,NETLIST)

clock-edge-check-fails:
	@mkdir -p $(OWN)/edge_case
	sed -f $(EDGE_PORT_CASE) $(FLAT_SDC_shift) > $(OWN)/edge_case/port_shift.sdc
	@if cmp -s $(FLAT_SDC_shift) $(OWN)/edge_case/port_shift.sdc; then echo "$(EDGE_PORT_CASE) changes nothing"; exit 1; fi
	$(call expect_failure,$(MAKE) --no-print-directory clock-edge-check FLAT_SDC_shift=$(OWN)/edge_case/port_shift.sdc \
	  EDGE_NAME=edge_case/port,$(OWN)/edge_case/port.log,$(call case_field,$(EDGE_PORT_CASE),expect))
	sed -f $(EDGE_GATE_CASE) $($(EDGE_NETLIST)) > $(OWN)/edge_case/gate_tied.v
	@if cmp -s $($(EDGE_NETLIST)) $(OWN)/edge_case/gate_tied.v; then echo "$(EDGE_GATE_CASE) changes nothing"; exit 1; fi
	$(call expect_failure,$(MAKE) --no-print-directory clock-edge-check $(EDGE_NETLIST)=$(OWN)/edge_case/gate_tied.v \
	  EDGE_NAME=edge_case/gate,$(OWN)/edge_case/gate.log,$(call case_field,$(EDGE_GATE_CASE),expect))

# ----------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------

CLOCK_NAME    ?= clock
CLOCK_NETLIST ?= $(NETLIST)
clock_run      = $(call layout,scripts/clock_check.tcl,own/$(CLOCK_NAME)/$(1),$(call flat_env,$(1),$(CLOCK_NETLIST)) \
                   SDC_FILE=constraints/$(LEVEL)_func.sdc CLOCK=clk \
                   INSERTION_LIMIT=$(INSERTION_LIMIT_$(LEVEL)) SKEW_LIMIT=$(SKEW_LIMIT_$(LEVEL)) \
                   TOP_INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) PIN_SPREAD_LIMIT=$(PIN_SPREAD_LIMIT) \
                   PARTITION_INSERTION_LIMIT=$(INSERTION_LIMIT_$(PARTITION_LEVEL)) \
                   PARTITION_SKEW_LIMIT=$(SKEW_LIMIT_$(PARTITION_LEVEL)) \
                   REPORT=$(OWN)/$(CLOCK_NAME)/$(1).rpt $(TIME_LIMIT))

clock-check:
	$(call require,$(CLOCK_NETLIST) $(PARTITION_NETLIST))
	$(call parasitics,$(LEVEL))
	$(if $(PARTITION_NETLIST),$(call parasitics,$(PARTITION_LEVEL)))
	@mkdir -p $(OWN)/$(CLOCK_NAME)
	$(call clock_run,SS)
	$(call clock_run,FF)
	$(call judge,$(OWN)/$(CLOCK_NAME)/SS.rpt $(OWN)/$(CLOCK_NAME)/FF.rpt,2)

# The late-register case needs a built tree in the final netlist. The
# level's SPEF knows neither the added buffers' nets nor the register's
# changed leaf net, so those may go without parasitics in that case. The
# placed case reads the base revision's placement, which revision B lacks.
CLOCK_IDEAL_CASE := tests/cases/clock_placed_netlist.txt
CLOCK_LATE_CASE  := tests/cases/clock_late_register.txt

clock-check-fails:
	$(call require,$(NETLIST))
	@mkdir -p $(OWN)/clock_case
	$(call expect_failure,$(MAKE) --no-print-directory clock-check TOP_FOLDER=$(TOP_LEVEL) \
	  FINAL_STAGE=$(call case_field,$(CLOCK_IDEAL_CASE),stage) PARASITICS=estimated CLOCK_NAME=clock_case_placed, \
	  $(OWN)/clock_case/placed.log,$(call case_field,$(CLOCK_IDEAL_CASE),expect))
	$(PYTHON) scripts/clock_delay_case.py --top $(LEVEL) --netlist $(NETLIST) --output $(OWN)/clock_case/late.v \
	  --buffers $(call case_field,$(CLOCK_LATE_CASE),buffers) > $(OWN)/clock_case/late.txt \
	  || { cat $(OWN)/clock_case/late.txt; exit 1; }
	@cat $(OWN)/clock_case/late.txt
	$(call expect_failure,$(MAKE) --no-print-directory clock-check CLOCK_NETLIST=$(OWN)/clock_case/late.v \
	  CLOCK_NAME=clock_case_late UNANNOTATED_NETS="$$(sed -n 's/^changed nets: //p' $(OWN)/clock_case/late.txt)", \
	  $(OWN)/clock_case/late.log,$(call case_field,$(CLOCK_LATE_CASE),expect))

# ----------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------

vt-check:
	$(call require,$(NETLIST) $(PARTITION_NETLIST))
	@$(PYTHON) scripts/vt_mix.py --top $(LEVEL) $(addprefix --netlist ,$(NETLIST) $(PARTITION_NETLIST)) \
	  --slvt-limit $(SLVT_LIMIT)

VT_CASE := tests/cases/vt_all_slvt.sed

vt-check-fails:
	$(call require,$(NETLIST))
	@mkdir -p $(OWN)/vt_case
	sed -f $(VT_CASE) $(NETLIST) > $(OWN)/vt_case/slvt.v
	$(call expect_failure,$(MAKE) --no-print-directory vt-check NETLIST=$(OWN)/vt_case/slvt.v, \
	  $(OWN)/vt_case/slvt.log,$(call case_field,$(VT_CASE),expect))

# ----------------------------------------------------------------------
# Utilization, channels and the rest of the floorplan
# ----------------------------------------------------------------------

# The floorplan check reads the final DEF as it reads the placed one:
# channels of the top, and the pins, macros, chains and layers of either.
# The partition's utilization is judged on the placed DEF, before the
# clock tree and timing repair, and given for the final one. Fill cells
# are not counted. EAST_LANES names the lanes that a revision has moved
# to the east edge, and the base revision's layout, with those lanes on
# the north edge, is then a bad case of its own.
LAYOUT_NAME ?= floorplan
PLACED_DEF  ?= $(BUILD_ROOT)/$(LEVEL)/3_place.def
EAST_LANES  ?=
BASE_DEF    ?= $(BUILD_ROOT)/$(TOP_LEVEL)/6_final.def

layout-check:
	$(call require,$(FINAL_DEF) $(if $(PARTITION_NETLIST),$(PARTITION_LEFS)) $(if $(filter $(PARTITION_LEVEL),$(LEVEL)),$(PLACED_DEF)))
	@mkdir -p $(OWN)
	@$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(FINAL_DEF) --settings flow/$(LEVEL)/settings.tcl \
	  --platform $(PLATFORM_DIR) $(if $(PARTITION_NETLIST),--lef $(PARTITION_LEFS)) $(addprefix --east-lane ,$(EAST_LANES)) \
	  $(if $(filter $(PARTITION_LEVEL),$(LEVEL)),--placed-def $(PLACED_DEF)) > $(OWN)/$(LAYOUT_NAME).rpt; \
	  status=$$?; grep -i 'utilization\|channel\|^FAIL\|faults$$' $(OWN)/$(LAYOUT_NAME).rpt; test $$status -eq 0

layout-check-fails:
	$(call require,$(FINAL_DEF))
	@mkdir -p $(OWN)/layout_case
	@cases=$$(grep -l '^# level: $(LEVEL)$$' tests/cases/layout_*.sed); \
	test -n "$$cases" || { echo "no bad case of the layout check for $(LEVEL)"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(FINAL_DEF) > $(OWN)/layout_case/$$name.def; \
	  if cmp -s $(FINAL_DEF) $(OWN)/layout_case/$$name.def; then echo "$$case changes nothing in $(FINAL_DEF)"; exit 1; fi; \
	  $(MAKE) --no-print-directory layout-check FINAL_DEF=$(OWN)/layout_case/$$name.def PLACED_DEF=$(OWN)/layout_case/$$name.def \
	    LAYOUT_NAME=layout_case/$$name \
	    > $(OWN)/layout_case/$$name.log 2>&1 && { echo "layout check passed the bad case $$case"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  grep -qE -- "$$expected" $(OWN)/layout_case/$$name.log \
	    || { tail -20 $(OWN)/layout_case/$$name.log; echo "layout check failed $$case, but not with '$$expected'"; exit 1; }; \
	  echo "layout check rejects $$case: $$(grep -m1 -E -- "$$expected" $(OWN)/layout_case/$$name.log)"; done
	$(if $(EAST_LANES),$(call expect_failure,$(MAKE) --no-print-directory layout-check FINAL_DEF=$(BASE_DEF) \
	  LAYOUT_NAME=layout_case/base_lanes,$(OWN)/layout_case/base_lanes.log,^FAIL +$(firstword $(EAST_LANES))\* pins on the right edge))

# ----------------------------------------------------------------------
# M6 tracks over pipe 3
# ----------------------------------------------------------------------

# With lanes moved to the east edge, the check also holds their wires to
# the band, whose depth below the pipe's top the floorplan settings give.
TRACK_DEF  ?= $(FINAL_DEF)
TRACK_NAME ?= track_budget
BAND_DEPTH  = $(shell awk '/^set (partition_core_margin|revision_b_depth) / { sum += $$3; found++ } \
                END { if (found == 2) print sum }' flow/$(TOP_LEVEL)/settings.tcl)
track_run   = $(call layout,scripts/track_budget.tcl,own/$(TRACK_NAME),PARTITION_LEFS=$(PARTITION_LEFS) \
                DEF=$(1) BUS_LAYER=M6 PIPE=u_pipe3 CAPTURE_PINS="cap_*" MAINTENANCE_PINS="mnt_*" \
                REGISTER_BUS="u_reg_stage_request_mid.out_* u_reg_stage_response_east.out_*" \
                $(if $(EAST_LANES),LANE_PINS="$(firstword $(EAST_LANES))*" BAND_DEPTH=$(BAND_DEPTH)) \
                TRACK_LIMIT=$(TRACK_LIMIT) BAND_LANE=$(BAND_LANE) REPORT=$(OWN)/$(TRACK_NAME).rpt $(TIME_LIMIT))

ifeq ($(LEVEL),$(TOP_LEVEL))
track-check:
	$(call require,$(TRACK_DEF) $(PARTITION_LEFS))
	@mkdir -p $(OWN)
	$(call track_run,$(TRACK_DEF))
	$(call judge,$(OWN)/$(TRACK_NAME).rpt,2)

# Revision B lifts the band's blockage, so the cases that remove or cut
# it are the base revision's alone, and the cases of the lane's wires
# are revision B's. A case that changes nothing fails.
TRACK_CASES = $(filter-out $(if $(EAST_LANES),tests/cases/tracks_no_band.sed tests/cases/tracks_short_band.sed, \
                tests/cases/tracks_lane_%.sed),$(wildcard tests/cases/tracks_*.sed))

track-check-fails:
	$(call require,$(TRACK_DEF))
	@mkdir -p $(OWN)/track_case
	@for case in $(TRACK_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(TRACK_DEF) > $(OWN)/track_case/$$name.def; \
	  if cmp -s $(TRACK_DEF) $(OWN)/track_case/$$name.def; then echo "$$case changes nothing in $(TRACK_DEF)"; exit 1; fi; \
	  $(MAKE) --no-print-directory track-check TRACK_DEF=$(OWN)/track_case/$$name.def TRACK_NAME=track_case/$$name \
	    > $(OWN)/track_case/$$name.log 2>&1 && { echo "track check passed the bad case $$case"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  grep -qE -- "$$expected" $(OWN)/track_case/$$name.log \
	    || { tail -20 $(OWN)/track_case/$$name.log; echo "track check failed $$case, but not with '$$expected'"; exit 1; }; \
	  echo "track check rejects $$case: $$(grep -m1 -E -- "$$expected" $(OWN)/track_case/$$name.log)"; done
	$(if $(EAST_LANES),$(call expect_failure,$(MAKE) --no-print-directory track-check TRACK_DEF=$(BASE_DEF) \
	  TRACK_NAME=track_case/base_lanes,$(OWN)/track_case/base_lanes.log,^FAIL +[0-9]+ lane signals))
else
track-check track-check-fails:
	$(MAKE) --no-print-directory $@ LEVEL=$(TOP_LEVEL)
endif

# ----------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------

# The top's bench runs on the RTL, then on the level's netlists with the
# kit's cell models. It fails on any control output that is unknown once
# the resets have acted, and the run must end with its verdict.
XCHECK_NAME  ?= xcheck
XCHECK_BENCH := +incdir+tb tb/tiv_model.sv tb/tiv_bench_pkg.sv tb/tiv_xcheck_tb.sv

# $(call xcheck_run,NAME,FILES[,OPTIONS])
define xcheck_run
	@printf '%s\n' $(2) $(XCHECK_BENCH) > $(OWN)/$(XCHECK_NAME)/$(1).f
	$(call simulate,$(OWN)/$(XCHECK_NAME)/$(1).f,tiv_xcheck_tb,$(OWN)/$(XCHECK_NAME)/$(1).log,$(SIMULATION_TIMESCALE) $(3))
	@grep -q '^BENCH PASS' $(OWN)/$(XCHECK_NAME)/$(1).log \
	  || { tail -5 $(OWN)/$(XCHECK_NAME)/$(1).log; echo "FAIL  four-state check of the $(1): no verdict"; exit 1; }
	@echo "ok    four-state check of the $(1): $$(grep -m1 '^BENCH' $(OWN)/$(XCHECK_NAME)/$(1).log)"
endef

ifeq ($(LEVEL),$(TOP_LEVEL))
xcheck: $(CELL_MODELS)
	$(call require,$(RTL_FILES) $(NETLIST) $(PARTITION_NETLIST))
	@mkdir -p $(OWN)/$(XCHECK_NAME)
	$(call xcheck_run,rtl,sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v $(RTL_FILES))
	$(call xcheck_run,netlist,$(CELL_MODELS) sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v \
	  $(NETLIST) $(PARTITION_NETLIST) $(RTL_DIR)/tiv_pkg.sv,$(SIMULATION_NETLIST))

# Each case breaks one source in a copy: an RTL file, or the top's netlist.
xcheck-fails:
	$(call require,$(NETLIST))
	@rm -rf $(OWN)/xcheck_case && mkdir -p $(OWN)/xcheck_case
	@for case in tests/cases/xcheck_*.sed; do \
	  name=$$(basename $$case .sed); source=$$(sed -n 's/^# source: //p' $$case); \
	  rm -rf $(OWN)/xcheck_case/rtl && cp -r $(RTL_DIR) $(OWN)/xcheck_case/rtl; \
	  cp $(NETLIST) $(OWN)/xcheck_case/netlist.v; \
	  case $$source in \
	    rtl/*) original=$(RTL_DIR)/$${source#rtl/}; target=$(OWN)/xcheck_case/rtl/$${source#rtl/} ;; \
	    netlist) original=$(NETLIST); target=$(OWN)/xcheck_case/netlist.v ;; \
	    *) echo "$$case names no source that it breaks"; exit 1 ;; esac; \
	  sed -i -f $$case $$target; \
	  if cmp -s $$original $$target; then echo "$$case changes nothing in $$original"; exit 1; fi; \
	  $(MAKE) --no-print-directory xcheck RTL_DIR=$(OWN)/xcheck_case/rtl NETLIST=$(OWN)/xcheck_case/netlist.v \
	    XCHECK_NAME=xcheck_case/$$name > $(OWN)/xcheck_case/$$name.log 2>&1 \
	    && { echo "four-state check passed the bad case $$case"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  grep -qE -- "$$expected" $(OWN)/xcheck_case/$$name.log \
	    || { tail -20 $(OWN)/xcheck_case/$$name.log; echo "four-state check failed $$case, but not with '$$expected'"; exit 1; }; \
	  echo "four-state check rejects $$case: $$(grep -m1 -E -- "$$expected" $(OWN)/xcheck_case/$$name.log)"; done
else
xcheck xcheck-fails:
	$(MAKE) --no-print-directory $@ LEVEL=$(TOP_LEVEL)
endif

# ----------------------------------------------------------------------
# Cells changed by revision B
# ----------------------------------------------------------------------

# Standard cells added, resized or moved against the base's final DEF,
# each counted once, over the base's standard cells. Taps and fill are
# not counted, since the fill is placed again around every change.
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
CHANGE_NAME    ?= eco_changes
CHANGED_DEF    ?= $(FINAL_DEF)

ifeq ($(LEVEL),$(TOP_LEVEL))
eco-changes:
	$(if $(REVISION),,$(error eco-changes compares a revision with the base: run it with LEVEL=$(REVISION_LEVEL)))
	$(call require,$(BASE_DEF) $(CHANGED_DEF))
	@mkdir -p $(dir $(OWN)/$(CHANGE_NAME))
	@$(PYTHON) scripts/eco_changes.py --base $(BASE_DEF) --revision $(CHANGED_DEF) --limit $(CHANGE_LIMIT) \
	  $(addprefix --physical ,$(PHYSICAL_CELLS)) > $(OWN)/$(CHANGE_NAME).rpt; \
	  status=$$?; cat $(OWN)/$(CHANGE_NAME).rpt; test $$status -eq 0

CHANGE_CASE := tests/cases/eco_changes_moved_buffers.sed

eco-changes-fails:
	$(call require,$(BASE_DEF))
	@mkdir -p $(OWN)/eco_case
	sed -f $(CHANGE_CASE) $(BASE_DEF) > $(OWN)/eco_case/moved.def
	@if cmp -s $(BASE_DEF) $(OWN)/eco_case/moved.def; then echo "$(CHANGE_CASE) changes nothing"; exit 1; fi
	$(call expect_failure,$(MAKE) --no-print-directory eco-changes CHANGED_DEF=$(OWN)/eco_case/moved.def \
	  CHANGE_NAME=eco_case/moved,$(OWN)/eco_case/moved.log,$(call case_field,$(CHANGE_CASE),expect))
else
eco-changes eco-changes-fails:
	$(MAKE) --no-print-directory $@ LEVEL=$(REVISION_LEVEL)
endif

# ----------------------------------------------------------------------
# Minimum input budgets of the partition
# ----------------------------------------------------------------------

# The top's earliest arrivals at FF at every input pin of each copy, read
# through the partition's fast view, against the arrivals that the
# partition's constraints assume in each of its modes. Both levels are
# timed with OpenSTA in openroad, the timer of sign-off, one corner a
# session. The top is timed in its functional mode, whose launch paths
# and clock delays are those of shift.
PORT_NAME       ?= port_budget
PORT_GROUPS     := hdr_* mnt_* rst_n scan_in* scan_en
PORT_VIEW        = $(BUILD_ROOT)/$(PARTITION_FOLDER)/views/$(PARTITION_LEVEL)_fast.lib
PORT_TOP_SDC    ?= constraints/$(TOP_FOLDER)_func.sdc
PORT_SDC_func   ?= constraints/$(PARTITION_LEVEL)_func.sdc
PORT_SDC_shift  ?= constraints/$(PARTITION_LEVEL)_shift.sdc
PORT_REPORT_SED ?=
port_report      = $(OWN)/$(PORT_NAME)/$(1).rpt

# $(call port_run,ENVIRONMENT,NAME)
define port_run
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=FF PARTITION=$(PARTITION_LEVEL) PARASITICS=$(PARASITICS) \
	  REPORT=$(call port_report,$(2)) $(1) $(TIME_LIMIT) openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/port_arrivals.tcl > $(OWN)/$(PORT_NAME)/$(2).log 2>&1 || { tail -20 $(OWN)/$(PORT_NAME)/$(2).log; exit 1; }
endef

# $(call port_partition,MODE)
define port_partition
	$(call port_run,LEVEL=$(PARTITION_LEVEL) MODE=$(1) NETLIST=$(PARTITION_NETLIST) \
	  SPEF=$(call spef_of,$(PARTITION_LEVEL),FF) SDC_FILE=$(PORT_SDC_$(1)),$(PARTITION_LEVEL)_$(1))
	$(if $(PORT_REPORT_SED),sed -i -f $(PORT_REPORT_SED) $(call port_report,$(PARTITION_LEVEL)_$(1)))
endef

ifeq ($(LEVEL),$(TOP_LEVEL))
port-budget-check:
	$(call require,$(NETLIST) $(PARTITION_NETLIST) $(PARTITION_LEFS) $(PORT_VIEW) $(PORT_TOP_SDC) \
	  $(PORT_SDC_func) $(PORT_SDC_shift))
	$(call parasitics,$(LEVEL))
	$(call parasitics,$(PARTITION_LEVEL))
	@rm -rf $(OWN)/$(PORT_NAME) && mkdir -p $(OWN)/$(PORT_NAME)
	$(call port_partition,func)
	$(call port_partition,shift)
	$(call port_run,LEVEL=$(LEVEL) MODE=func NETLIST=$(NETLIST) SPEF=$(call spef_of,$(LEVEL),FF) \
	  SDC_FILE=$(PORT_TOP_SDC) PARTITION_LEF=$(PARTITION_LEFS) PARTITION_VIEW=$(PORT_VIEW) PORT_GROUPS="$(PORT_GROUPS)" \
	  ASSUMED="$(foreach mode,func shift,$(call port_report,$(PARTITION_LEVEL)_$(mode)))",$(TOP_LEVEL))
	$(call judge,$(call port_report,$(TOP_LEVEL)),$(words $(PORT_GROUPS) $(PORT_GROUPS)))

# The first case raises a minimum delay of the partition above what the
# top delivers, the second garbles a line of the partition's report.
PORT_LATE_CASE    := tests/cases/port_budget_late_minimum.sed
PORT_GARBLED_CASE := tests/cases/port_budget_garbled_report.sed

port-budget-check-fails:
	$(call require,$(PORT_SDC_func))
	@mkdir -p $(OWN)/port_case
	sed -f $(PORT_LATE_CASE) $(PORT_SDC_func) > $(OWN)/port_case/late_func.sdc
	@if cmp -s $(PORT_SDC_func) $(OWN)/port_case/late_func.sdc; then echo "$(PORT_LATE_CASE) changes nothing"; exit 1; fi
	$(call expect_failure,$(MAKE) --no-print-directory port-budget-check PORT_SDC_func=$(OWN)/port_case/late_func.sdc \
	  PORT_NAME=port_case/late,$(OWN)/port_case/late.log,$(call case_field,$(PORT_LATE_CASE),expect))
	$(call expect_failure,$(MAKE) --no-print-directory port-budget-check PORT_REPORT_SED=$(PORT_GARBLED_CASE) \
	  PORT_NAME=port_case/garbled,$(OWN)/port_case/garbled.log,$(call case_field,$(PORT_GARBLED_CASE),expect))
else
port-budget-check port-budget-check-fails:
	$(MAKE) --no-print-directory $@ LEVEL=$(TOP_LEVEL)
endif

# ----------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------

OWN_CHECKS := scan-check:$(PARTITION_LEVEL) scan-check:$(TOP_LEVEL) flat-timing:$(TOP_LEVEL) \
              clock-edge-check:$(PARTITION_LEVEL) clock-edge-check:$(TOP_LEVEL) clock-check:$(PARTITION_LEVEL) \
              clock-check:$(TOP_LEVEL) vt-check:$(PARTITION_LEVEL) vt-check:$(TOP_LEVEL) layout-check:$(PARTITION_LEVEL) layout-check:$(TOP_LEVEL) \
              track-check:$(TOP_LEVEL) xcheck:$(TOP_LEVEL) port-budget-check:$(TOP_LEVEL)

# Revision B leaves the partition as it is, so its checks are the base's.
ifeq ($(REVISION),b)
OWN_CHECKS := $(foreach check,scan-check flat-timing clock-edge-check clock-check vt-check layout-check track-check \
              xcheck eco-changes port-budget-check,$(check):$(REVISION_LEVEL))
endif

# The ECO's levels run the checks of the level that they change or hold.
ifneq ($(ECO1_LEVEL),)
ifeq ($(ECO1_LEVEL),$(PARTITION_LEVEL)_eco1)
OWN_CHECKS := $(foreach check,scan-check clock-edge-check clock-check vt-check layout-check,$(check):$(ECO1_LEVEL))
else ifeq ($(REVISION),b)
OWN_CHECKS := $(foreach check,scan-check flat-timing clock-edge-check clock-check vt-check layout-check track-check \
              xcheck eco-changes port-budget-check,$(check):$(ECO1_LEVEL))
else
OWN_CHECKS := $(foreach check,scan-check flat-timing clock-edge-check clock-check vt-check layout-check \
              track-check xcheck port-budget-check,$(check):$(ECO1_LEVEL))
endif
endif

# Every check runs, and the summary lists each verdict.
own-checks own-checks-fails:
	@failed=0; summary=""; \
	for item in $(OWN_CHECKS); do \
	  target=$${item%%:*}$(if $(filter own-checks-fails,$@),-fails); level=$${item##*:}; \
	  echo "==== $$target LEVEL=$$level"; \
	  if $(MAKE) --no-print-directory $$target LEVEL=$$level; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  summary="$$summary$$(printf '%-20s %-9s %s' $$target $$level $$verdict)\n"; done; \
	printf "\n$$summary"; test $$failed -eq 0
