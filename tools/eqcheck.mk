# Equivalence rules

EQCHECK_NETLIST ?= $(BUILD)/egu_bank/synth/synth.v
EQCHECK_DEF ?= $(BUILD)/egu_bank/2_place.def
EQCHECK_NLDM := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQCHECK_LEF := /opt/orfs/flow/platforms/asap7/lef
EQCHECK_LIBS := $(EQCHECK_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(EQCHECK_NLDM)/fakeram7_256x34.lib \
                $(EQCHECK_NLDM)/fakeregfile_128x64.lib

.PHONY: equivalence-egu_bank equivalence-egu_bank-placed

# Prove the bank's netlist ($1) equal to its RTL, in functional mode and without
# the scan outputs. The checker refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one folder below.
define eqcheck_bank
folder=$$(readlink -m $(BUILD)/egu_bank/eqcheck); \
  echo "eqcheck: $(1) against the RTL in $$folder"; \
  gatesyn ref --top egu_bank $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
    --findings $$folder/in/findings.txt -o $$folder/in/ref.v -y rtl rtl/egu_pkg.sv rtl/egu_bank.sv > $$folder/ref.log 2>&1 \
    || { cat $$folder/ref.log; exit 1; }; \
  grep -E '^(x|undriven|full_case|parallel_case|latch|async|stop) ' $$folder/in/findings.txt || true; \
  python3 tools/eqcheck/drop_outputs.py egu_bank scan_out < $(1) > $$folder/in/net.v || exit 1; \
  cp -r $(BUILD)/egu_bank/synth/stages $$folder/in/stages; \
  cp tools/eqcheck/egu_bank.yaml $$folder/job.yaml; \
  cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|ERROR' run.log; echo "eqcheck: exit $$status"; exit $$status
endef

# Check the synthesized netlist, or the one that EQCHECK_NETLIST names
equivalence-egu_bank: $(EQCHECK_NETLIST) $(BUILD)/egu_bank/synth/synth.v
	@folder=$$(readlink -m $(BUILD)/egu_bank/eqcheck); rm -rf $$folder; mkdir -p $$folder/in
	@$(call eqcheck_bank,$(EQCHECK_NETLIST))

# Check the placed bank, with its scan flops and chains, through a netlist
# written from its DEF
equivalence-egu_bank-placed: $(EQCHECK_DEF) $(BUILD)/egu_bank/synth/synth.v
	@folder=$$(readlink -m $(BUILD)/egu_bank/eqcheck); rm -rf $$folder; mkdir -p $$folder/in; \
	  { echo "read_lef $(EQCHECK_LEF)/asap7_tech_1x_201209.lef"; \
	    for lef in $(EQCHECK_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(EQCHECK_LEF)/fakeram7_256x34.lef $(EQCHECK_LEF)/fakeregfile_128x64.lef; do \
	      echo "read_lef $$lef"; done; \
	    echo "read_def $(abspath $(EQCHECK_DEF))"; echo "write_verilog $$folder/placed.v"; } > $$folder/write_netlist.tcl; \
	  openroad -no_init -exit $$folder/write_netlist.tcl > $$folder/write_netlist.log 2>&1 || { tail $$folder/write_netlist.log; exit 1; }
	@$(call eqcheck_bank,$$(readlink -m $(BUILD)/egu_bank/eqcheck)/placed.v)

# Check the routed bank's final netlist, whose fillers and taps the checker drops
.PHONY: equivalence-egu_bank-routed
equivalence-egu_bank-routed: $(BUILD)/egu_bank/5_final.odb $(BUILD)/egu_bank/synth/synth.v
	@folder=$$(readlink -m $(BUILD)/egu_bank/eqcheck); rm -rf $$folder; mkdir -p $$folder/in
	@$(call eqcheck_bank,$(BUILD)/egu_bank/5_final.v)

# The routed bank with its first NAND2 of the eviction logic made an AND2 must fail. The cell is found
# by name prefix, because synthesis numbers its cells afresh whenever the RTL changes.
.PHONY: equivalence-egu_bank-routed-bad
equivalence-egu_bank-routed-bad: $(BUILD)/egu_bank/5_final.odb $(BUILD)/egu_bank/synth/synth.v
	@folder=$$(readlink -m $(BUILD)/egu_bank/eqcheck); rm -rf $$folder; mkdir -p $$folder/in; \
	  awk '!done && /^ NAND2x1_ASAP7_75t_R \\u_evict\./ { sub(/NAND2x1_ASAP7_75t_R/, "AND2x2_ASAP7_75t_R"); done = 1; \
	    print "equivalence-egu_bank-routed-bad: changed" $$0 > "/dev/stderr" } { print }' \
	    $(BUILD)/egu_bank/5_final.v > $$folder/bad.v; \
	  cmp -s $(BUILD)/egu_bank/5_final.v $$folder/bad.v && { echo "equivalence-egu_bank-routed-bad: no cell was changed"; exit 1; }; \
	  if ( $(call eqcheck_bank,$$folder/bad.v) ); then \
	    echo "equivalence-egu_bank-routed-bad: the changed gate was not caught"; exit 1; fi; \
	  grep -q 'Verdict: NOT-EQUIVALENT' $$folder/run.log \
	    || { echo "equivalence-egu_bank-routed-bad: the run failed without finding the change"; exit 1; }
	@echo "equivalence-egu_bank-routed-bad: the check failed on the changed gate, as it should"
