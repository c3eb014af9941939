# ----------------------------------------------------------------------
# handoff.mk: the release's levels for chip integration
# ----------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-check-fails handoff-views

HANDOFF_DIR      := $(BUILD_ROOT)/handoff
VIEW_CORNERS     := SS TT FF

# The release delivers revision 1 of the fixed ranges: the partition after
# the fixed-range ECO, and both tops merged with it. Each entry gives the
# folder's name, which is the sign-off configuration's, the folder of the
# routed database, and the design.
RELEASE_REVISION := 1
HANDOFF_LEVELS   := tiv_pipe_eco1:tiv_pipe_eco1:tiv_pipe tiv_eco1:tiv:tiv tiv_revb_eco1:tiv_revb:tiv

# ----------------------------------------------------------------------
# Views of the tops with the changed partition
# ----------------------------------------------------------------------

# The tops' databases are the base's and revision B's, but their timing
# models take in the partition's, so each is written again from the
# ECO's partition views, one corner a session.
ECO1_VIEWS       := $(BUILD_ROOT)/tiv_pipe_eco1/views
ECO1_VIEW_INPUTS := flow/views.tcl flow/common.tcl tools/layout_hooks.tcl flow/tiv/settings.tcl constraints/tiv_func.sdc \
                    $(ECO1_VIEWS)/tiv_pipe.lef $(foreach role,slow typical fast,$(ECO1_VIEWS)/tiv_pipe_$(role).lib)

# $(call top_views,FOLDER,DATABASE_FOLDER)
define top_views
$(BUILD_ROOT)/$(1)/views.stamp: $(BUILD_ROOT)/$(2)/6_final.odb $(BUILD_ROOT)/$(2)/6_final.spef $(ECO1_VIEW_INPUTS) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/views/tiv.lef: $(BUILD_ROOT)/$(1)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	  echo "views of $(1) at $$$$corner"; \
	  $$(TOOL_ENV) LEVEL=tiv STAGE_DIR=$(BUILD_ROOT)/$(2) VIEW_DIR=$(BUILD_ROOT)/$(1)/views PARTITION_VIEWS=$(ECO1_VIEWS) \
	    CORNER=$$$$corner $$(LAYOUT_TOOL) -no_init -no_splash -threads $$(THREADS) -exit flow/views.tcl \
	    > $(BUILD_ROOT)/$(1)/views_$$$$corner.log 2>&1 || { tail -30 $(BUILD_ROOT)/$(1)/views_$$$$corner.log; exit 1; }; done
endef

$(eval $(call top_views,tiv_eco1,tiv))
$(eval $(call top_views,tiv_revb_eco1,tiv_revb))

handoff-views: $(BUILD_ROOT)/tiv_eco1/views/tiv.lef $(BUILD_ROOT)/tiv_revb_eco1/views/tiv.lef

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# $(call handoff_level,NAME,DATABASE_FOLDER,DESIGN): GDS and views of the
# configuration's own folder, and from the routed database's folder the
# final netlist, parasitics as the level names them and the database with
# its DEF, with the constraints of each mode.
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	@set -e; for file in $(1)/6_final.gds $(1)/views/$(3).lef $(1)/views/$(3)_slow.lib $(1)/views/$(3)_typical.lib \
	    $(1)/views/$(3)_fast.lib $(2)/6_final.v $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.spef; do \
	  test -f $(BUILD_ROOT)/$$file || { echo "missing $(BUILD_ROOT)/$$file"; exit 1; }; done
	@set -e; for file in $(BUILD_ROOT)/$(2)/6_final*.spef; do \
	  cp $$file $(HANDOFF_DIR)/$(1)/$(3)$$(basename $$file .spef | sed 's/^6_final//').spef; done
	cp $(BUILD_ROOT)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(3).gds
	cp $(BUILD_ROOT)/$(2)/6_final.v   $(HANDOFF_DIR)/$(1)/$(3).v
	cp $(BUILD_ROOT)/$(2)/6_final.odb $(HANDOFF_DIR)/$(1)/$(3).odb
	cp $(BUILD_ROOT)/$(2)/6_final.def $(HANDOFF_DIR)/$(1)/$(3).def
	cp $(BUILD_ROOT)/$(1)/views/$(3).lef $(BUILD_ROOT)/$(1)/views/$(3)_slow.lib \
	  $(BUILD_ROOT)/$(1)/views/$(3)_typical.lib $(BUILD_ROOT)/$(1)/views/$(3)_fast.lib $(HANDOFF_DIR)/$(1)/
	cp constraints/$(3)_func.sdc constraints/$(3)_shift.sdc constraints/drivers.sdc \
	  $(if $(findstring revb,$(1)),constraints/tiv_revb_func.sdc) $(HANDOFF_DIR)/$(1)/
	@cd $(HANDOFF_DIR)/$(1) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	@echo "$(HANDOFF_DIR)/$(1): $$(ls $(HANDOFF_DIR)/$(1) | grep -v SHA256SUMS | tr '\n' ' ')"

endef

# Both levels are built by the flow, revision B by its ECO and the
# partition's revision 1 by the fixed-range ECO; the hand-off is then
# held to the configurations that sign-off reads.
handoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory handoff-views
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))),$(word 3,$(subst :, ,$(level)))))
	$(MAKE) --no-print-directory handoff-check

# ----------------------------------------------------------------------
# Hand-off against sign-off
# ----------------------------------------------------------------------

# Every folder must hold the layout, abstract and models that its sign-off
# configuration reads, at the release's revision of the fixed ranges.
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --revision $(RELEASE_REVISION) --rtl-package $(RTL_DIR)/tiv_pkg.sv

handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) $(foreach level,$(HANDOFF_LEVELS),--folder \
	  $(word 1,$(subst :, ,$(level))):$(word 1,$(subst :, ,$(level))):$(word 3,$(subst :, ,$(level))))

# The check must reject the cases under tests/cases: a hand-off whose
# partition files are the base's, and the partition's folder held to the
# base's configuration.
handoff-check-fails:
	@for case in tests/cases/handoff_*.txt; do \
	  rm -rf $(BUILD_ROOT)/handoff_case && cp -r $(HANDOFF_DIR) $(BUILD_ROOT)/handoff_case; \
	  sed -n 's/^copy //p' $$case | while read -r source target; do \
	    cp $(BUILD_ROOT)/$$source $(BUILD_ROOT)/handoff_case/$$target || exit 1; done || exit 1; \
	  if $(HANDOFF_CHECK) --handoff $(BUILD_ROOT)/handoff_case $$(sed -n 's/^folder /--folder /p' $$case) \
	      > $(BUILD_ROOT)/handoff_case.log 2>&1; then \
	    echo "hand-off check passed $$case"; exit 1; fi; \
	  sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	    grep -qF "FAIL  $$expected" $(BUILD_ROOT)/handoff_case.log \
	      || { echo "hand-off check missed '$$expected' in $$case"; exit 1; }; \
	    echo "hand-off check rejects $$case: $$expected"; done || exit 1; done
