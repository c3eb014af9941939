# ----------------------------------------------------------------------
# tools.mk: commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

TOOL_ENV = LEVEL=$(LEVEL) BUILD_ROOT=$(BUILD_ROOT) STAGE_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LAYOUT_HOOKS=tools/layout_hooks.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# A constraint that synthesis cannot run is only a warning there (SDC-002),
# so the log is read for it.
define synthesize
	$(TOOL_ENV) TOP=$(LEVEL) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" BLACKBOXES="$(BLACKBOXES)" \
	  SDC=constraints/$(LEVEL)_func.sdc \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > $(BUILD)/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/1_synth.log; exit 1; }
	@if grep -q 'SDC-002' $(BUILD)/1_synth.log; then grep 'SDC-002' $(BUILD)/1_synth.log; exit 1; fi
	@grep 'FLOW-040' $(BUILD)/1_synth.log
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(call layout,SCRIPT,LOG[,ENVIRONMENT])
define layout
	$(TOOL_ENV) $(3) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) \
	  > $(BUILD)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
# Scan is held off, and the scan outputs leave the reference and a copy
# of the netlist, since the RTL ties them low.
EQUIVALENCE_DIR = $(realpath $(BUILD))/eqcheck
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIVALENCE_BUDGET = 1200
EQUIVALENCE_RESET_CYCLES = 4

define equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS_TOOL) ref --top $(LEVEL) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  $(foreach module,$(BLACKBOXES),--blackbox $(module)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -30 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out $(BUILD)/3_place.v $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD)/1_synth_stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIVALENCE_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(CLOCKS))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(RESETS)))}"; \
	  echo "reset_cycles: $(EQUIVALENCE_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'eqcheck.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence exit $$status"; test $$status -eq 0
endef

comma := ,

# ----------------------------------------------------------------------
# Presence and versions
# ----------------------------------------------------------------------

tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) openroad signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIVALENCE_TOOL) --version

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

SIMULATION_TOOL := poppy

# Options for a bench that sets no timescale, and for a netlist whose
# cell models are run without their timing
SIMULATION_TIMESCALE := --timescale 1ns/1ps
SIMULATION_NETLIST   := -nospecify

# $(call simulate,FILE_LIST,TOP,LOG[,PLUSARGS])
define simulate
	timeout 900 $(SIMULATION_TOOL) sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 $(addprefix -D ,$(RTL_DEFINES)) $(4) \
	  > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# ----------------------------------------------------------------------
# ECO patch
# ----------------------------------------------------------------------

# $(call synthesize_patch,RTL,TOP,NETLIST,SPARE_TYPES,PERIOD_PS)
define synthesize_patch
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PATCH_RTL=$(1) PATCH_TOP=$(2) PATCH_NETLIST=$(3) \
	  SPARE_TYPES="$(4)" PATCH_PERIOD=$(5) $(SYNTHESIS_TOOL) tools/patch_synth.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@grep 'FLOW-040' $(3).log
endef
