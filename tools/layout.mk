# Layout rules: floorplan, placement and partition abstracts with laypnr

LAYOUT_LEVELS := egu_bank egu_update nereid_egu
LAYOUT_PARTITIONS := egu_bank egu_update
LAYOUT_BUILD ?= build
LAYOUT_PLATFORM ?= /opt/orfs/flow/platforms/asap7
LAYOUT_THREADS := 4
LAYOUT_SDC_DIR ?= constraints
LAYOUT_COMMON := flow/lib.tcl flow/platform.tcl flow/report.tcl

.PHONY: floorplan place abstract pictures check-floorplan check-floorplan-bad LAYOUT_FORCE
.PHONY: $(foreach stage,floorplan place picture check-floorplan,$(addprefix $(stage)-,$(LAYOUT_LEVELS)))
.PHONY: $(addprefix abstract-,$(LAYOUT_PARTITIONS))
.PRECIOUS: $(LAYOUT_BUILD)/%/1_floorplan.sha256 $(LAYOUT_BUILD)/%/2_place.sha256 $(LAYOUT_BUILD)/%/3_abstract.sha256
.PRECIOUS: $(LAYOUT_BUILD)/%/1_floorplan.odb $(LAYOUT_BUILD)/%/2_place.odb
.PRECIOUS: $(LAYOUT_BUILD)/%/views/abstract.done

floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))
abstract: $(addprefix abstract-,$(LAYOUT_PARTITIONS))
pictures: $(addprefix picture-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%: $(LAYOUT_BUILD)/%/1_floorplan.odb
$(addprefix place-,$(LAYOUT_LEVELS)): place-%: $(LAYOUT_BUILD)/%/2_place.odb
$(addprefix abstract-,$(LAYOUT_PARTITIONS)): abstract-%: $(LAYOUT_BUILD)/%/views/abstract.done
$(addprefix picture-,$(LAYOUT_LEVELS)): picture-%: $(LAYOUT_BUILD)/%/reports/2_place.png

# Environment of every stage; the partitions' views stand in for them at the top
layout_env = FLOW_DIR=flow PLATFORM_DIR=$(LAYOUT_PLATFORM) NUM_CORES=$(LAYOUT_THREADS) DESIGN_NAME=$(1) \
  RESULTS_DIR=$(LAYOUT_BUILD)/$(1) REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports NETLIST=$(LAYOUT_BUILD)/$(1)/synth/synth.v \
  SDC_FILE=$(LAYOUT_SDC_DIR)/$(1)_func.sdc VIEWS_SDC=$(LAYOUT_BUILD)/$(1)/synth/views.sdc $(layout_env_$(1))
layout_env_egu_update = TILE_HEIGHT_DEF=$(LAYOUT_BUILD)/egu_bank/1_floorplan.def
layout_env_nereid_egu = BLOCK_LEFS="$(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/$(p).lef)" \
  BLOCK_LIBS="$(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/$(p)_%CORNER%.lib)"

# Run one laypnr session, log it and record its wall time in seconds
define layout_run
@mkdir -p "$$(readlink -m $(LAYOUT_BUILD)/$(1)/reports)" "$$(readlink -m $(LAYOUT_BUILD)/$(1)/logs)"
@echo "layout: $(1) $(2)$(if $(3), $(3)) started"
@start=$$(date +%s); \
  env $(call layout_env,$(1)) $(3) laypnr -exit flow/$(2).tcl > $(LAYOUT_BUILD)/$(1)/logs/$(2)$(4).log 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); \
  echo "$$seconds" > $(LAYOUT_BUILD)/$(1)/reports/$(2)$(4)_seconds.txt; \
  grep -E '^(layout|scan|bank|update|top):|ERROR|^Error' $(LAYOUT_BUILD)/$(1)/logs/$(2)$(4).log; \
  if [ $$status -ne 0 ]; then echo "layout: $(1) $(2) failed, see $(LAYOUT_BUILD)/$(1)/logs/$(2)$(4).log"; exit $$status; fi; \
  echo "layout: $(1) $(2)$(if $(3), $(3)) done in $$seconds s"
endef

# Files whose content a stamp holds; a partition's abstract counts by its views
layout_hashed = $(foreach file,$(filter-out LAYOUT_FORCE,$(1)),$(if $(filter %/abstract.done,$(file)),$(sort $(wildcard $(dir $(file))*.lef $(dir $(file))*.lib)),$(file)))

# Record the checksum of a stage's inputs, and touch the stamp only when it changes
define layout_stamp
@mkdir -p "$$(readlink -m $(@D))"
@{ laypnr -version; sha256sum $(call layout_hashed,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "layout: inputs of $(@F:.sha256=) for $* changed"; fi
endef

# Floorplan, scan flops, taps and power grid
$(LAYOUT_BUILD)/%/1_floorplan.sha256: $(LAYOUT_BUILD)/%/synth/synth.v flow/1_floorplan.tcl flow/floorplan_%.tcl flow/settings/%.tcl \
    flow/scan_replace.tcl flow/pdn_partition.tcl flow/pdn_top.tcl $(LAYOUT_COMMON) LAYOUT_FORCE
	$(layout_stamp)
$(LAYOUT_BUILD)/egu_update/1_floorplan.sha256: $(LAYOUT_BUILD)/egu_bank/1_floorplan.odb
$(LAYOUT_BUILD)/nereid_egu/1_floorplan.sha256: $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/abstract.done)

$(LAYOUT_BUILD)/%/1_floorplan.odb: $(LAYOUT_BUILD)/%/1_floorplan.sha256
	$(call layout_run,$*,1_floorplan)

# Scan stitching and timing-driven placement
$(LAYOUT_BUILD)/%/2_place.sha256: $(LAYOUT_BUILD)/%/1_floorplan.odb $(LAYOUT_SDC_DIR)/%_func.sdc flow/2_place.tcl flow/scan_stitch.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) LAYOUT_FORCE
	$(layout_stamp)
$(LAYOUT_BUILD)/nereid_egu/2_place.sha256: $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/abstract.done)

$(LAYOUT_BUILD)/%/2_place.odb: $(LAYOUT_BUILD)/%/2_place.sha256
	$(call layout_run,$*,2_place)
	@! grep -E 'WARNING STA-[0-9]+\] .* not found|does nothing' $(LAYOUT_BUILD)/$*/logs/2_place.log \
	  || { echo "layout: $* has constraints that match nothing"; rm -f $@; exit 1; }

# Partition abstracts: the LEF, and Liberty for each corner in a session of its own
$(LAYOUT_BUILD)/%/3_abstract.sha256: $(LAYOUT_BUILD)/%/2_place.odb $(LAYOUT_BUILD)/%/synth/views.sdc flow/3_abstract.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) LAYOUT_FORCE
	$(layout_stamp)

$(LAYOUT_BUILD)/%/views/abstract.done: $(LAYOUT_BUILD)/%/3_abstract.sha256
	@mkdir -p "$$(readlink -m $(@D))"
	$(call layout_run,$*,3_abstract,CORNER=SS ABSTRACT_SOURCE=2_place,_SS)
	$(call layout_run,$*,3_abstract,CORNER=TT ABSTRACT_SOURCE=2_place,_TT)
	$(call layout_run,$*,3_abstract,CORNER=FF ABSTRACT_SOURCE=2_place,_FF)
	@touch $@

# Picture of the placed level, drawn by OpenROAD's viewer without a screen
$(LAYOUT_BUILD)/%/reports/2_place.png: $(LAYOUT_BUILD)/%/2_place.odb flow/image.tcl
	@env $(call layout_env,$*) IMAGE_DEF=$(LAYOUT_BUILD)/$*/2_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/image.tcl > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1 \
	  || { echo "layout: picture of $* failed, see $(LAYOUT_BUILD)/$*/logs/picture.log"; exit 1; }
	@test -s $@ || { echo "layout: picture of $* was not written"; exit 1; }
	@echo "layout: picture of $* in $@"

# Floorplan and scan check of a placed level
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: $(LAYOUT_BUILD)/%/2_place.odb
	@env $(call layout_env,$*) CHECK_DEF=$(LAYOUT_BUILD)/$*/2_place.def \
	  CHECK_FLOORPLAN_DEF=$(LAYOUT_BUILD)/$*/1_floorplan.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/$*/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check|Error)" $(LAYOUT_BUILD)/$*/logs/check_floorplan.log; exit $$status

# The same check on a floorplan that breaks its rules must fail
check-floorplan-bad:
	@mkdir -p "$$(readlink -m $(LAYOUT_BUILD))"
	@env $(call layout_env,egu_bank) CHECK_DEF=tests/cases/floorplan_bad/egu_bank.def \
	  CHECK_SETTINGS=tests/cases/floorplan_bad/egu_bank.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check|Error)" $(LAYOUT_BUILD)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	  for rule in $$(cat tests/cases/floorplan_bad/expected_failures); do \
	    grep -q "^FAIL $$rule" $(LAYOUT_BUILD)/check_floorplan_bad.log || { echo "check-floorplan-bad: no failure of $$rule"; exit 1; }; \
	  done; echo "check-floorplan-bad: the check failed as expected"
