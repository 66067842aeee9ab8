EQCHECK ?= eqcheck
EQCHECK_SECONDS ?= 1200

# the kit's flip-flops have only a QN pin, and their Liberty state is the complement of the stored value,
# so a check that pairs registers by name finds every pair inverted. The check reads copies in which the
# two state variables trade places, with the next state, clear and preset changed to match.
EQCHECK_VIEWS = $(BUILD)/eqcheck/views
EQCHECK_CELL_LIBS = $(call vt_libs,SS,LVT RVT SLVT)
EQCHECK_SEQ_LIBS = $(foreach lib,$(EQCHECK_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
EQCHECK_LIBS = $(addprefix $(EQCHECK_VIEWS)/,$(notdir $(EQCHECK_SEQ_LIBS))) \
  $(filter-out $(EQCHECK_SEQ_LIBS),$(EQCHECK_CELL_LIBS)) \
  $(addprefix $(LIB_DIR)/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeram7_256x32.lib)

$(EQCHECK_VIEWS)/%.lib: $(ASAP7_LIB)/%.lib
	@mkdir -p $(@D)
	sed -e '/ff (IQN,IQNN)/,/}/{s/ff (IQN,IQNN)/ff (IQNN,IQN)/;s/next_state : "\(.*\)"/next_state : "!(\1)"/' \
	  -e 's/ clear : / PRESET : /;s/ preset : / clear : /;s/ PRESET : / preset : /' \
	  -e 's/clear_preset_var1 :/VAR2 :/;s/clear_preset_var2 :/clear_preset_var1 :/;s/VAR2 :/clear_preset_var2 :/}' $< > $@.new
	@test $$(grep -c 'ff (IQN,IQNN)' $<) -eq $$(grep -c 'ff (IQNN,IQN)' $@.new) || { echo "$@: ff groups left unchanged"; exit 1; }
	@mv $@.new $@

eqcheck_ecte_rail_RTL = $(COMMON_RTL) $(RAIL_RTL)
eqcheck_ecte_rail_BOXES =
eqcheck_ecte_rail_CLOCKS = core_clk rail_rx_clk rail_tx_clk
eqcheck_ecte_rail_MODE = mode: settled

eqcheck_ecte_top_RTL = $(COMMON_RTL) $(RAIL_RTL) $(TOP_RTL)
eqcheck_ecte_top_BOXES = --blackbox ecte_rail
eqcheck_ecte_top_CLOCKS = core_clk $(foreach rail,0 1 2 3 4 5 6 7,rail_rx_clk[$(rail)] rail_tx_clk[$(rail)])
eqcheck_ecte_top_MODE =

# a job file's list: quoted names with commas between them
eqcheck_comma = ,
eqcheck_space = $(eqcheck_empty) $(eqcheck_empty)
eqcheck_list = [$(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(foreach item,$(1),'$(item)'))]

.PHONY: equivalence $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

# The placed netlist against the RTL. eqcheck wants a real folder with its inputs one folder below. The chains
# are stitched after placement and the RTL ties scan_out, so the scan outputs are taken off both designs and
# scan_en is held at 0. The partition's registers are compared in mode settled, because the names of its
# arrival FIFO words do not pair; the top's pair by name, which a search of this size needs. The clock list
# names ports only, because cfg_clk comes from a library clock gate on core_clk, which the check reads from
# its Liberty view and pairs by name. The inner stages of synthesis, where build/LEVEL/stages holds them,
# guide the search.
# the last netlist of each level's flow: the routed one where the level routes
# (LEVEL_LAST_DB where the flow stops short of that)
eqcheck_db = $(or $($(1)_LAST_DB),$(if $(filter $(1),$(ROUTED_LEVELS)),$($(1)_RESULTS)/6_final.odb,$($(1)_RESULTS)/3_place.odb))
$(foreach level,$(ROUTED_LEVELS),$(eval equivalence-$(level): $(or $($(level)_LAST_DB),$($(level)_RESULTS)/6_final.gds)))

$(addprefix equivalence-,$(LEVELS)): equivalence-%: $(BUILD)/%/placed.def $(EQCHECK_LIBS)
	@set -e; dir=$$(realpath $(BUILD))/eqcheck/$*; rm -rf $$dir; mkdir -p $$dir/in; \
	$(SYNTH_EXE) ref --top $* $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) $(eqcheck_$*_BOXES) \
	  --remove-port scan_out -o $$dir/in/ref.v --findings $$dir/in/ref.findings $(eqcheck_$*_RTL) \
	  > $$dir/ref.log 2>&1 || { tail $$dir/ref.log; exit 1; }; \
	printf '%s\n' 'read_db $$::env(EQCHECK_DB)' 'set block [ord::get_db_block]' \
	  'foreach bterm [$$block getBTerms] {' \
	  '  if {[string match scan_out* [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }' '}' \
	  'write_verilog $$::env(EQCHECK_NETLIST)' > $$dir/netlist.tcl; \
	EQCHECK_DB=$(call eqcheck_db,$*) EQCHECK_NETLIST=$$dir/in/net.v \
	  $(PNR_EXE) -exit -no_init $$dir/netlist.tcl > $$dir/netlist.log 2>&1 || { tail $$dir/netlist.log; exit 1; }; \
	if [ -d $(BUILD)/$*/stages ]; then cp -r $(BUILD)/$*/stages $$dir/in/stages; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: $(call eqcheck_list,$(abspath $(EQCHECK_LIBS)))"; \
	  $(if $(eqcheck_$*_MODE),echo "$(eqcheck_$*_MODE)";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eqcheck_list,$(eqcheck_$*_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  if [ -d $$dir/in/stages ]; then echo "hints: ['in/stages']"; fi; } > $$dir/job.yaml; \
	listed=$$(grep -c "^equivalence-$* " $(CURDIR)/signoff/pending || true); \
	if (cd $$dir && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); then \
	  grep -o "Verdict: .*" $$dir/eqcheck.out | cut -c1-300; \
	  if [ $$listed -ne 0 ]; then echo "equivalence-$*: proved, but still listed in signoff/pending"; exit 1; fi; \
	else \
	  tail -3 $$dir/eqcheck.out; \
	  if [ $$listed -eq 0 ]; then exit 1; fi; \
	  echo "equivalence-$*: open, listed in signoff/pending"; \
	fi

