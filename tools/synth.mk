# Synthesis rules

SYNTH_LEVELS := egu_bank egu_update nereid_egu
SYNTH_OPTIONS ?=

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) FORCE
.PRECIOUS: $(BUILD)/%/synth/inputs.sha256 $(BUILD)/%/synth/synth.v $(BUILD)/%/synth/views.sdc
synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(BUILD)/%/synth/synth.v
synth-egu_bank synth-egu_update: synth-%: $(BUILD)/%/synth/views.sdc

# Record the checksum of the inputs, and touch the stamp only when it changes
$(BUILD)/%/synth/inputs.sha256: FORCE
	@mkdir -p "$$(readlink -m $(@D))"
	@{ gatesyn --version; echo "grade: $(GRADE)"; echo "options: $(SYNTH_OPTIONS)"; \
	   sha256sum tools/synth.tcl constraints/$*_func.sdc constraints/grade_$(GRADE).tcl /opt/signoff/sdc.tcl $(sort $(wildcard rtl/*.sv)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synth: inputs of $* changed"; fi

# Synthesize, with the inner stages that guide the equivalence check
$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha256
	@echo "synth: $* started"
	@rm -rf $@ $(@D)/stages $(@D)/reports
	@gatesyn tools/synth.tcl $* $(@D) stages=$(@D)/stages period=$(GRADE_PERIOD_PS) $(SYNTH_OPTIONS) > $(@D)/synth.log 2>&1; \
	  status=$$?; grep -E '^synth:|FLOW-04[0-2]|ERROR' $(@D)/synth.log; \
	  if [ $$status -ne 0 ]; then echo "synth: $* failed, see $(@D)/synth.log"; exit $$status; fi

# Copy the functional constraints for the timing views without the input
# drivers, which a view would count into every arc
$(BUILD)/%/synth/views.sdc: constraints/%_func.sdc constraints/grade_$(GRADE).tcl
	@mkdir -p "$$(readlink -m $(@D))"
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
