# Layout rules

LAYOUT_LEVELS := egu_bank egu_update nereid_egu
LAYOUT_PARTITIONS := egu_bank egu_update
LAYOUT_BUILD ?= $(BUILD)
LAYOUT_PLATFORM ?= /opt/orfs/flow/platforms/asap7
LAYOUT_THREADS := 4
LAYOUT_SDC_DIR ?= constraints
LAYOUT_COMMON := flow/lib.tcl flow/platform.tcl flow/report.tcl flow/settings/grade_$(GRADE).tcl
LAYOUT_TIMED := flow/constraints.tcl flow/rc.tcl constraints/grade_$(GRADE).tcl
LAYOUT_CORNERS := SS FF
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_LYT := $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
LAYOUT_CELL_GDS := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_CELL_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x34 fakeregfile_128x64 fakeram_256x64,$(LAYOUT_PLATFORM)/lef/$(macro).lef)

# The platform has no layout for its fake memories, so their cells stay empty in the GDS
LAYOUT_GDS_ALLOW_EMPTY := fake.*

# Stage that the partitions' views are written from
# The top needs the routed views.
LAYOUT_ABSTRACT_SOURCE ?= 5_final

.PHONY: floorplan place cts route eco final abstract pictures check-floorplan check-floorplan-bad LAYOUT_FORCE
.PHONY: $(foreach stage,floorplan place cts route eco final picture check-floorplan check-final,$(addprefix $(stage)-,$(LAYOUT_LEVELS)))
.PHONY: $(addprefix abstract-,$(LAYOUT_PARTITIONS)) $(addprefix picture-final-,$(LAYOUT_LEVELS))
.PRECIOUS: $(foreach stage,1_floorplan 2_place 3_cts 4_route 4_eco 5_final abstract,$(LAYOUT_BUILD)/%/$(stage).sha256)
.PRECIOUS: $(foreach stage,1_floorplan 2_place 3_cts 4_route 4_eco 5_final,$(LAYOUT_BUILD)/%/$(stage).odb) $(LAYOUT_BUILD)/%/5_final.gds
.PRECIOUS: $(LAYOUT_BUILD)/%/views/abstract.done $(LAYOUT_BUILD)/%/handoff.sha256 $(LAYOUT_BUILD)/%/handoff/handoff.done

floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))
cts: $(addprefix cts-,$(LAYOUT_LEVELS))
route: $(addprefix route-,$(LAYOUT_LEVELS))
eco: $(addprefix eco-,$(LAYOUT_LEVELS))
final: $(addprefix final-,$(LAYOUT_LEVELS))
abstract: $(addprefix abstract-,$(LAYOUT_PARTITIONS))
pictures: $(addprefix picture-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%: $(LAYOUT_BUILD)/%/1_floorplan.odb
$(addprefix place-,$(LAYOUT_LEVELS)): place-%: $(LAYOUT_BUILD)/%/2_place.odb
$(addprefix cts-,$(LAYOUT_LEVELS)): cts-%: $(LAYOUT_BUILD)/%/3_cts.odb
$(addprefix route-,$(LAYOUT_LEVELS)): route-%: $(LAYOUT_BUILD)/%/4_route.odb
$(addprefix eco-,$(LAYOUT_LEVELS)): eco-%: $(LAYOUT_BUILD)/%/4_eco.odb
$(addprefix final-,$(LAYOUT_LEVELS)): final-%: $(LAYOUT_BUILD)/%/5_final.gds
$(addprefix abstract-,$(LAYOUT_PARTITIONS)): abstract-%: $(LAYOUT_BUILD)/%/views/abstract.done
$(addprefix picture-,$(LAYOUT_LEVELS)): picture-%: $(LAYOUT_BUILD)/%/reports/2_place.png
$(addprefix picture-final-,$(LAYOUT_LEVELS)): picture-final-%: $(LAYOUT_BUILD)/%/reports/5_final.png

# Environment of every stage
# At the top the partitions' views stand in for the partitions.
layout_env = FLOW_DIR=flow PLATFORM_DIR=$(LAYOUT_PLATFORM) NUM_CORES=$(LAYOUT_THREADS) DESIGN_NAME=$(1) \
  RESULTS_DIR=$(LAYOUT_BUILD)/$(1) REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports NETLIST=$(LAYOUT_BUILD)/$(1)/synth/synth.v \
  SDC_FILE=$(LAYOUT_SDC_DIR)/$(1)_func.sdc VIEWS_SDC=$(LAYOUT_BUILD)/$(1)/synth/views.sdc $(layout_env_$(1))
layout_timed_env = CORNERS="$(LAYOUT_CORNERS)"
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
  grep -E '^(layout|scan|bank|update|top|handoff|clock):|ERROR|^Error' $(LAYOUT_BUILD)/$(1)/logs/$(2)$(4).log; \
  if [ $$status -ne 0 ]; then echo "layout: $(1) $(2) failed, see $(LAYOUT_BUILD)/$(1)/logs/$(2)$(4).log"; exit $$status; fi; \
  echo "layout: $(1) $(2)$(if $(3), $(3)) done in $$seconds s"
endef

# Files whose content a stamp holds
# A partition's abstract counts by its views.
layout_hashed = $(foreach file,$(filter-out LAYOUT_FORCE,$(1)),$(if $(filter %/abstract.done,$(file)),$(sort $(wildcard $(dir $(file))*.lef $(dir $(file))*.lib)),$(file)))

# Record the checksum of a stage's inputs, and touch the stamp only when it changes
define layout_stamp
@mkdir -p "$$(readlink -m $(@D))"
@{ laypnr -version; sha256sum $(call layout_hashed,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "layout: inputs of $(@F:.sha256=) for $* changed"; fi
endef

# Floorplan, scan flops, taps and power grid
$(LAYOUT_BUILD)/%/1_floorplan.sha256: $(LAYOUT_BUILD)/%/synth/synth.v flow/1_floorplan.tcl flow/floorplan_%.tcl flow/settings/%.tcl \
    flow/scan_replace.tcl $(LAYOUT_COMMON) LAYOUT_FORCE
	$(layout_stamp)
$(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/1_floorplan.sha256): flow/pdn_partition.tcl
$(LAYOUT_BUILD)/nereid_egu/1_floorplan.sha256: flow/pdn_top.tcl $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/abstract.done)

$(LAYOUT_BUILD)/%/1_floorplan.odb: $(LAYOUT_BUILD)/%/1_floorplan.sha256
	$(call layout_run,$*,1_floorplan)

# Scan stitching and timing-driven placement
$(LAYOUT_BUILD)/%/2_place.sha256: $(LAYOUT_BUILD)/%/1_floorplan.odb $(LAYOUT_SDC_DIR)/%_func.sdc flow/2_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) LAYOUT_FORCE
	$(layout_stamp)
$(LAYOUT_BUILD)/nereid_egu/2_place.sha256: $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/abstract.done)

$(LAYOUT_BUILD)/%/2_place.odb: $(LAYOUT_BUILD)/%/2_place.sha256
	$(call layout_run,$*,2_place)
	@! grep -E 'WARNING STA-[0-9]+\] .* not found|does nothing' $(LAYOUT_BUILD)/$*/logs/2_place.log \
	  || { echo "layout: $* has constraints that match nothing"; rm -f $@; exit 1; }

# Clock tree, scan enable tree and repair at both corners
$(LAYOUT_BUILD)/%/3_cts.sha256: $(LAYOUT_BUILD)/%/2_place.odb $(LAYOUT_SDC_DIR)/%_func.sdc flow/3_cts.tcl flow/scan_enable_tree.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMED) LAYOUT_FORCE
	$(layout_stamp)

$(LAYOUT_BUILD)/%/3_cts.odb: $(LAYOUT_BUILD)/%/3_cts.sha256
	$(call layout_run,$*,3_cts,$(layout_timed_env))

# Global route, repair, and detailed route once timing nearly meets
$(LAYOUT_BUILD)/%/4_route.sha256: $(LAYOUT_BUILD)/%/3_cts.odb $(LAYOUT_SDC_DIR)/%_func.sdc flow/4_route.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMED) LAYOUT_FORCE
	$(layout_stamp)

$(LAYOUT_BUILD)/%/4_route.odb: $(LAYOUT_BUILD)/%/4_route.sha256
	$(call layout_run,$*,4_route,$(layout_timed_env))

# Post-route ECO on extracted wires at both corners, and the list of cells and wires that it changed
$(LAYOUT_BUILD)/%/4_eco.sha256: $(LAYOUT_BUILD)/%/4_route.odb $(LAYOUT_SDC_DIR)/%_func.sdc flow/4_eco.tcl flow/eco_changes.py \
    flow/settings/%.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMED) LAYOUT_FORCE
	$(layout_stamp)

$(LAYOUT_BUILD)/%/4_eco.odb: $(LAYOUT_BUILD)/%/4_eco.sha256
	$(call layout_run,$*,4_eco,$(layout_timed_env))
	@$(LAYOUT_PYTHON) flow/eco_changes.py --level $* --routed $(LAYOUT_BUILD)/$*/4_route.def --eco $(LAYOUT_BUILD)/$*/4_eco.def \
	  > $(LAYOUT_BUILD)/$*/reports/4_eco_changes.rpt \
	  || { cat $(LAYOUT_BUILD)/$*/reports/4_eco_changes.rpt; rm -f $@; exit 1; }
	@grep '^eco:' $(LAYOUT_BUILD)/$*/reports/4_eco_changes.rpt

# Fill, final database, extraction and timing
$(LAYOUT_BUILD)/%/5_final.sha256: $(LAYOUT_BUILD)/%/4_eco.odb $(LAYOUT_SDC_DIR)/%_func.sdc flow/5_final.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMED) LAYOUT_FORCE
	$(layout_stamp)

$(LAYOUT_BUILD)/%/5_final.odb: $(LAYOUT_BUILD)/%/5_final.sha256
	$(call layout_run,$*,5_final,$(layout_timed_env))

# Merge the cells' layouts into the final DEF
# The top takes the partitions' GDS views.
layout_gds_blocks_nereid_egu = $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/$(p).gds)
layout_lefs_nereid_egu = $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/$(p).lef)
$(LAYOUT_BUILD)/nereid_egu/5_final.gds: $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/abstract.done)

$(LAYOUT_BUILD)/%/5_final.gds: $(LAYOUT_BUILD)/%/5_final.odb flow/merge_gds.py
	@echo "layout: $* GDS merge started"
	@$(LAYOUT_PYTHON) flow/merge_gds.py --def $(LAYOUT_BUILD)/$*/5_final.def --top $* --lyt $(LAYOUT_LYT) \
	  --lef $(LAYOUT_CELL_LEFS) $(layout_lefs_$*) --gds $(LAYOUT_CELL_GDS) $(layout_gds_blocks_$*) \
	  --allow-empty '$(LAYOUT_GDS_ALLOW_EMPTY)' --output $@.new > $(LAYOUT_BUILD)/$*/logs/merge_gds.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_BUILD)/$*/logs/merge_gds.log; echo "layout: $* GDS merge failed"; rm -f $@.new; exit 1; }
	@grep -E '^merge: (.* placeholder|wrote)' $(LAYOUT_BUILD)/$*/logs/merge_gds.log
	@mv -f $@.new $@

# Partition abstracts (LEF, GDS, and Liberty for each corner in a separate session)
$(LAYOUT_BUILD)/%/abstract.sha256: $(LAYOUT_BUILD)/%/$(LAYOUT_ABSTRACT_SOURCE).odb $(LAYOUT_BUILD)/%/synth/views.sdc flow/abstract.tcl \
    flow/settings/%.tcl $(LAYOUT_COMMON) flow/rc.tcl constraints/grade_$(GRADE).tcl $(if $(filter 5_final,$(LAYOUT_ABSTRACT_SOURCE)),$(LAYOUT_BUILD)/%/5_final.gds) LAYOUT_FORCE
	$(layout_stamp)

$(LAYOUT_BUILD)/%/views/abstract.done: $(LAYOUT_BUILD)/%/abstract.sha256
	@mkdir -p "$$(readlink -m $(@D))"
	$(call layout_run,$*,abstract,CORNER=SS ABSTRACT_SOURCE=$(LAYOUT_ABSTRACT_SOURCE),_SS)
	$(call layout_run,$*,abstract,CORNER=TT ABSTRACT_SOURCE=$(LAYOUT_ABSTRACT_SOURCE),_TT)
	$(call layout_run,$*,abstract,CORNER=FF ABSTRACT_SOURCE=$(LAYOUT_ABSTRACT_SOURCE),_FF)
	$(if $(filter 5_final,$(LAYOUT_ABSTRACT_SOURCE)),@cp -f $(LAYOUT_BUILD)/$*/5_final.gds $(@D)/$*.gds,@rm -f $(@D)/$*.gds)
	@touch $@

# Hand-off constraints of each mode, resolved on the routed level
# Each mode also writes the reference arrivals that its budgets count from, and at the top the pin
# order and the timing at the partitions' pins.
$(LAYOUT_BUILD)/%/handoff.sha256: $(LAYOUT_BUILD)/%/5_final.odb $(LAYOUT_SDC_DIR)/%_func.sdc $(LAYOUT_SDC_DIR)/%_shift.sdc \
    constraints/grade_$(GRADE).tcl flow/handoff.tcl flow/handoff_ports.tcl $(LAYOUT_COMMON) LAYOUT_FORCE
	$(layout_stamp)
$(LAYOUT_BUILD)/nereid_egu/handoff.sha256: $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/abstract.done)

$(LAYOUT_BUILD)/%/handoff/handoff.done: $(LAYOUT_BUILD)/%/handoff.sha256
	@rm -rf $(@D)
	@mkdir -p "$$(readlink -m $(@D))"
	$(call layout_run,$*,handoff,HANDOFF_MODE=func HANDOFF_OUT=$(@D) SDC_DIR=$(LAYOUT_SDC_DIR),_func)
	$(call layout_run,$*,handoff,HANDOFF_MODE=shift HANDOFF_OUT=$(@D) SDC_DIR=$(LAYOUT_SDC_DIR),_shift)
	@touch $@

# Picture of the placed level, drawn by OpenROAD's viewer without a screen
$(LAYOUT_BUILD)/%/reports/2_place.png: $(LAYOUT_BUILD)/%/2_place.odb flow/image.tcl
	@env $(call layout_env,$*) IMAGE_DEF=$(LAYOUT_BUILD)/$*/2_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/image.tcl > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1 \
	  || { echo "layout: picture of $* failed, see $(LAYOUT_BUILD)/$*/logs/picture.log"; exit 1; }
	@test -s $@ || { echo "layout: picture of $* was not written"; exit 1; }
	@echo "layout: picture of $* in $@"

# Picture of the routed level with its signal wires
$(LAYOUT_BUILD)/%/reports/5_final.png: $(LAYOUT_BUILD)/%/5_final.odb flow/image.tcl
	@env $(call layout_env,$*) IMAGE_DEF=$(LAYOUT_BUILD)/$*/5_final.def IMAGE_FILE=$@ IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/image.tcl > $(LAYOUT_BUILD)/$*/logs/picture_final.log 2>&1 \
	  || { echo "layout: picture of $* failed, see $(LAYOUT_BUILD)/$*/logs/picture_final.log"; exit 1; }
	@test -s $@ || { echo "layout: picture of $* was not written"; exit 1; }
	@echo "layout: picture of $* in $@"

# Floorplan and scan check of a placed level
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: $(LAYOUT_BUILD)/%/2_place.odb
	@env $(call layout_env,$*) CHECK_DEF=$(LAYOUT_BUILD)/$*/2_place.def \
	  CHECK_FLOORPLAN_DEF=$(LAYOUT_BUILD)/$*/1_floorplan.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/$*/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check|Error)" $(LAYOUT_BUILD)/$*/logs/check_floorplan.log; exit $$status

# The same rules on the routed level, whose cells the repairs have added to
$(addprefix check-final-,$(LAYOUT_LEVELS)): check-final-%: $(LAYOUT_BUILD)/%/5_final.odb
	@env $(call layout_env,$*) CHECK_DEF=$(LAYOUT_BUILD)/$*/5_final.def \
	  CHECK_FLOORPLAN_DEF=$(LAYOUT_BUILD)/$*/1_floorplan.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/$*/logs/check_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check|Error)" $(LAYOUT_BUILD)/$*/logs/check_final.log; exit $$status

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

# Spare cells of a routed level: mix, ties, open outputs, and reach of each kind
.PHONY: $(addprefix check-spares-,$(LAYOUT_LEVELS)) check-spares-bad
spare_clusters = $$(sed -n 's/^spare: \([0-9]*\) clusters.*/\1/p' $(LAYOUT_BUILD)/$(1)/logs/2_place.log)

$(addprefix check-spares-,$(LAYOUT_LEVELS)): check-spares-%: $(LAYOUT_BUILD)/%/5_final.odb
	@env $(call layout_env,$*) CHECK_DEF=$(LAYOUT_BUILD)/$*/5_final.def CHECK_CLUSTERS=$(call spare_clusters,$*) \
	  openroad -exit -no_init scripts/check_spares.tcl > $(LAYOUT_BUILD)/$*/logs/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|spares|Error)" $(LAYOUT_BUILD)/$*/logs/check_spares.log; exit $$status

# The same check on a bank with one cluster removed and one spare input floating must fail on both
check-spares-bad: $(LAYOUT_BUILD)/egu_bank/5_final.odb scripts/spare_bad_def.py
	@python3 scripts/spare_bad_def.py --def $(LAYOUT_BUILD)/egu_bank/5_final.def --cluster 03 \
	  --floating spare_00_inv_0/A --output $(LAYOUT_BUILD)/egu_bank/spares_bad.def
	@env $(call layout_env,egu_bank) CHECK_DEF=$(LAYOUT_BUILD)/egu_bank/spares_bad.def \
	  CHECK_CLUSTERS=$(call spare_clusters,egu_bank) \
	  openroad -exit -no_init scripts/check_spares.tcl > $(LAYOUT_BUILD)/check_spares_bad.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|spares|Error)" $(LAYOUT_BUILD)/check_spares_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-spares-bad: the check passed a bad bank"; exit 1; fi; \
	  grep -q '^FAIL clusters: ' $(LAYOUT_BUILD)/check_spares_bad.log \
	    && grep -q '^FAIL inputs_tied: 1 inputs floating spare_00_inv_0/A' $(LAYOUT_BUILD)/check_spares_bad.log \
	    || { echo "check-spares-bad: the removed cluster or the floating input was not caught"; exit 1; }; \
	  echo "check-spares-bad: the check failed on the removed cluster and the floating input, as it should"
