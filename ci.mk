SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad

# sign-off's checks that need only the sources, with coverage since the RTL freeze
CI_SOURCE_CHECKS ?= lock,design,bench,mutants,coverage

include tools/equivalence.mk

.PHONY: ci $(addprefix ci-signoff-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS)) \
  floorplan-check $(addprefix floorplan-check-,$(LEVELS)) floorplan-check-faults

ci: $(addprefix ci-signoff-,$(LEVELS)) ci-flow flow-results-faults $(addprefix ci-early-,$(LEVELS)) equivalence

# CI's flow ends at the clean detailed route of each level, before the top's repair on the extracted route
ci: ROUTED_REPAIR = 0

# The sign-off runs go one after another, while the flow and the equivalence jobs run beside them, so
# that the machine carries at most a sign-off run and the flow at a time.
ci-signoff-ecte_top: | ci-signoff-ecte_rail
ci-early-ecte_rail: | ci-signoff-ecte_top
ci-early-ecte_top: | ci-early-ecte_rail

$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_SOURCE_CHECKS) --out $(BUILD)/signoff/$*.ci

# constraints, exceptions and taps of the placed level
$(addprefix ci-early-,$(LEVELS)): ci-early-%: $(BUILD)/%/placed.def
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --early $< --out $(BUILD)/signoff/$*.ci-early

# floorplan and scan targets of the placed level, and the rule that only synchronizers clear asynchronously
FLOORPLAN_CELL_LEFS = $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
floorplan_ecte_rail_LEFS = $(FLOORPLAN_CELL_LEFS) $(addprefix $(ASAP7_DIR)/lef/,fakeregfile_128x64.lef fakeregfile_64x64.lef)
floorplan_ecte_top_LEFS = $(FLOORPLAN_CELL_LEFS) $(addprefix $(ASAP7_DIR)/lef/,fakeregfile_128x64.lef fakeram7_256x32.lef) \
  $(BUILD)/ecte_rail/abstract/final/ecte_rail.lef
floorplan_ecte_rail_RTL = $(COMMON_RTL) $(RAIL_RTL)
floorplan_ecte_top_RTL = $(COMMON_RTL) $(RAIL_RTL) $(TOP_RTL)
FLOORPLAN_BOXES = $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(addprefix $(LIB_DIR)/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeram7_256x32.lib)

floorplan_run = FLOORPLAN_LEVEL=$(1) FLOORPLAN_DEF=$(BUILD)/$(1)/placed.def FLOORPLAN_LEFS='$(floorplan_$(1)_LEFS)' \
  FLOORPLAN_CONFIG=flow/$(1)/config.mk FLOORPLAN_SYNCHRONIZERS=$(BUILD)/$(1)/floorplan/synchronizers.txt \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) checks/floorplan_check.tcl

floorplan-check: $(addprefix floorplan-check-,$(LEVELS))

$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%: $(BUILD)/%/placed.def $(FLOORPLAN_BOXES)
	@mkdir -p $(BUILD)/$*/floorplan
	@$(YOSYS) -q -l $(BUILD)/$*/floorplan/synchronizers.log -p "read_liberty -lib $(FLOORPLAN_BOXES); read_slang --ignore-assertions $(floorplan_$*_RTL) --top $*; \
	  tee -q -o $(BUILD)/$*/floorplan/synchronizers.txt select -list a:src=*ecte_sync.sv* a:src=*ecte_reset_sync.sv* %u t:\$$*dff* %i" \
	  > /dev/null 2>&1 || { grep -i -B2 error $(BUILD)/$*/floorplan/synchronizers.log | tail; exit 1; }
	@$(call floorplan_run,$*) > $(BUILD)/$*/floorplan/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|FLOORPLAN)|rror' $(BUILD)/$*/floorplan/check.log; \
	  test $$status -eq 0 && grep -q '^FLOORPLAN PASS' $(BUILD)/$*/floorplan/check.log

# each damaged copy of the placed partition in tests/cases must fail the item that its first line names
floorplan-check-faults: floorplan-check-ecte_rail
	@set -e; for damage in tests/cases/floorplan_*.tcl; do \
	  item=$$(sed -n '1s/^# fails: //p' $$damage); \
	  log=$(BUILD)/ecte_rail/floorplan/$$(basename $$damage .tcl).log; \
	  if FLOORPLAN_DAMAGE=$$damage $(call floorplan_run,ecte_rail) > $$log 2>&1; then \
	    echo "$$damage: the check passed"; exit 1; fi; \
	  grep -q "^FAIL $$item " $$log || { echo "$$damage: no FAIL $$item"; tail -20 $$log; exit 1; }; \
	  echo "$$damage: caught, $$(grep "^FAIL $$item " $$log | cut -c1-150)"; \
	done
