# ----------------------------------------------------------------------------
# flow.mk - setup, synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

FLOW_BUILD    := build/flow
FLOW_SCRIPTS  := flow/scripts
FLOW_THREADS  := 4
FLOW_SOURCES  ?= $(if $(wildcard design.json),design.json,rtl/files.f)
FLOW_CORE     ?=
FLOW_RTL       = $(if $(wildcard $(FLOW_SOURCES)),$(shell python3 $(FLOW_SCRIPTS)/sources.py $(FLOW_SOURCES) list 2>/dev/null))
FLOW_COMMON   := flow/settings.tcl flow/sdc/rizhao_htx.sdc $(FLOW_SCRIPTS)/load.tcl \
                 $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/layout_image.py
FLOW_OPENROAD := env FLOW_CORE="$(FLOW_CORE)" openroad -no_init -threads $(FLOW_THREADS) -exit

.PHONY: setup synth floorplan place check-floorplan flow-clean
FORCE:

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the hash of its inputs' content, of the tool versions and of the make
# variables given as the argument, and is only rewritten when that hash changes. Stages depend
# on stamps, so touching a file without changing it reruns nothing.
define flow_stamp
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	@{ echo "$(1)"; openroad -version; yosys -V; \
	   sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Runs a stage with its log, and removes the stage's output if the tool fails. The last line
# of the log gives the run time and peak memory where GNU time is installed.
FLOW_TIME := $(if $(wildcard /usr/bin/time),/usr/bin/time -f "run time %e s and peak memory %M kB")

define flow_run
	@echo "$(1): running, log $(FLOW_BUILD)/logs/$(1).log"
	@$(FLOW_TIME) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@grep -h -A40 '^stage ' $(FLOW_BUILD)/reports/$(1).rpt 2>/dev/null || true
	@tail -n 1 $(FLOW_BUILD)/logs/$(1).log
endef

# ============================================================================
# Setup
# ============================================================================

$(FLOW_BUILD)/setup/inputs.sha: $(FLOW_SCRIPTS)/cell_lists.tcl FORCE
	$(call flow_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/setup/cells.tcl: $(FLOW_BUILD)/setup/inputs.sha
	$(call flow_run,setup,tclsh $(FLOW_SCRIPTS)/cell_lists.tcl $(FLOW_BUILD)/setup)

setup: $(FLOW_BUILD)/setup/cells.tcl

# ============================================================================
# Synthesis
# ============================================================================

$(FLOW_BUILD)/synth/inputs.sha: $(FLOW_SOURCES) $(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/sources.py \
                                flow/settings.tcl $(FLOW_BUILD)/setup/cells.tcl FORCE
	$(call flow_stamp,$(FLOW_HOME) $(FLOW_SOURCES))

$(FLOW_BUILD)/synth/rizhao_htx.synth.v: $(FLOW_BUILD)/synth/inputs.sha
	@python3 $(FLOW_SCRIPTS)/sources.py $(FLOW_SOURCES) > $(FLOW_BUILD)/synth/sources.f
	$(call flow_run,synth,env TMPDIR=/tmp yosys -c $(FLOW_SCRIPTS)/synth.tcl)
	@awk '/=== design hierarchy ===/ {found = 1} found && NF == 0 && ++gaps == 2 {exit} found' \
	    $(FLOW_BUILD)/synth/cells_by_unit.rpt

synth: $(FLOW_BUILD)/synth/rizhao_htx.synth.v

# ============================================================================
# Floorplan
# ============================================================================

$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/rizhao_htx.synth.v $(FLOW_BUILD)/setup/cells.tcl $(FLOW_COMMON) \
                                    $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/pdn.tcl FORCE
	$(call flow_stamp,$(FLOW_CORE))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call flow_run,floorplan,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

floorplan: $(FLOW_BUILD)/floorplan.odb

# ============================================================================
# Placement
# ============================================================================

$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/setup/cells.tcl $(FLOW_COMMON) \
                                $(FLOW_SCRIPTS)/place.tcl FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place/inputs.sha
	$(call flow_run,place,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/place.tcl)

place: $(FLOW_BUILD)/place.odb

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
