# Tool commands

# Synthesis, layout, simulation and equivalence
SYNTHESIZE = gatesyn
LAYOUT = laypnr -exit
SIMULATE = poppy sim
PROVE = eqcheck

# Simulate a file list: list, top, seed, threads, timescale
# Leave threads or timescale empty for poppy's default. The exit status is 1 on $error or a failed assertion.
simulation = $(SIMULATE) -f $(1) --top $(2) --seed $(3)$(if $(4), --threads $(4))$(if $(5), --timescale $(5))

# Run synthesis
# gatesyn reads the constraints at the slow corner and keeps its inner stages for the proof.
define run_synthesis
	$(2) $(SYNTHESIZE) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# Run one layout stage
# The stage fails on a constraint that matches nothing, which laypnr reports only as a warning.
define run_layout
	$(3) $(LAYOUT) $(2) > $(1) 2>&1 || (tail -30 $(1); exit 1)
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Prove the placed netlist against the RTL
# The proof runs in two jobs: the RTL against the synthesized netlist, guided by the synthesis stages, and that
# netlist against the placed one. Both hold scan_en low and leave out scan_out, so they cover the functional mode.
# eqcheck refuses inputs in its working folder and paths through links, so each job runs in the real folder with
# its inputs one level down.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
EQCHECK_LIBS = $(foreach lib,$(LIB_FILES),"$(lib)",)
remove_scan_out = perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/output\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/'
define run_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIZE) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/reference.v $(DESIGN_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(remove_scan_out) $(SYNTH_NETLIST) > $(EQUIVALENCE_DIR)/in/synthesis.v
	$(remove_scan_out) $(1) > $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	for job in synthesis layout; do \
	  sed -e 's|@LIBS@|$(EQCHECK_LIBS)|' -e 's|,\]|]|' -e 's|@TOP@|$(DESIGN_NAME)|g' tools/eqcheck_$$job.yaml > $(EQUIVALENCE_DIR)/$$job.yaml; \
	done
	cd $(EQUIVALENCE_DIR) && $(PROVE) --config layout.yaml > layout.log 2>&1; status=$$?; \
	  echo "equivalence of the synthesized and placed netlists: exit $$status"; grep "Verdict" layout.log; exit $$status
	cd $(EQUIVALENCE_DIR) && $(PROVE) --config synthesis.yaml > synthesis.log 2>&1; status=$$?; \
	  echo "equivalence of the RTL and the synthesized netlist: exit $$status"; grep "Verdict" synthesis.log; exit $$status
endef
run_eqcheck = $(run_equivalence)
