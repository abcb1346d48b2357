# synthesis and equivalence; TAPS=2 or TAPS=3 overrides the top parameter
SYNTH_DIR = build/synth$(if $(filter-out 4,$(TAPS)),/taps$(TAPS))
SYNTH_NETLIST = $(SYNTH_DIR)/colyton_ldc.v
SYNTH_RTL = rtl/ldc_pkg.sv $(filter-out rtl/ldc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-build eqcheck

# Synthesis runs again only when an input's content differs from the record
# of the last run (inputs.txt), not when a fresh checkout makes the sources newer.
SYNTH_STAMP = $(SYNTH_DIR)/inputs.txt
SYNTH_DIGEST = { python3 scripts/input_digest.py --root $(CURDIR) tools/synth.tcl constraints/func.sdc $(SYNTH_RTL) \
  $(SYNTH_LIBS) $(SYNTH_KIT)/sg13g2_stdcell/lef $(SYNTH_KIT)/sg13g2_sram/lef /opt/signoff/sdc.tcl scripts/cell_report.py \
  && echo "settings taps=$(TAPS)" && echo "synthesis $$(gatesyn --version 2>&1 | head -n 1)"; }

synth:
	@digest=$$($(SYNTH_DIGEST)) || exit 1; \
	if [ -s $(SYNTH_STAMP) ] && [ "$$digest" = "$$(cat $(SYNTH_STAMP))" ] && [ -s $(SYNTH_NETLIST) ] && [ -s $(SYNTH_DIR)/cells.txt ]; then \
	  echo "synth: inputs unchanged since $(SYNTH_NETLIST) was written"; \
	else \
	  $(MAKE) --no-print-directory synth-build; \
	fi

synth-build:
	rm -f $(SYNTH_STAMP) $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_DIGEST) > $(SYNTH_DIR)/inputs.pending
	$(MAKE) --no-print-directory $(SYNTH_DIR)/cells.txt
	mv $(SYNTH_DIR)/inputs.pending $(SYNTH_STAMP)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(SYNTH_RTL)
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(if $(TAPS),TAPS=$(TAPS)) $(SYNTH_RTL) > $(SYNTH_DIR)/gatesyn.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/gatesyn.log; rm -f $@; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/gatesyn.log || true

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST) scripts/cell_report.py
	python3 scripts/cell_report.py $< > $@ || { rm -f $@; exit 1; }
	cat $@

# the synthesized netlist by default; EQCHECK_NETLIST names a later one
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = $(SYNTH_DIR)/eqcheck

eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top colyton_ldc $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --names flat \
	  $(if $(TAPS),-G TAPS=$(TAPS)) --threads 4 -o $(EQCHECK_DIR)/in/ref.v \
	  --findings $(EQCHECK_DIR)/in/ref.findings $(SYNTH_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/job.py --folder $(EQCHECK_DIR) --netlist $(EQCHECK_NETLIST) \
	  $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages) $(addprefix --liberty ,$(SYNTH_LIBS))
	cd "$$(realpath $(EQCHECK_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; exit $$status; }

# the tools that the flow runs; a missing one fails
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
