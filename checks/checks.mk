CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 600
CHECK_LEVELS = ecte_rail ecte_top
OPENROAD ?= openroad

include tools/checks_tools.mk

# limits of the specification
HOLD_AREA_LIMIT = 7
SLVT_CELL_LIMIT = 25

# the layout that the checks read, never rebuilt by them; the flow stops after placement for now
checks_ecte_rail_LAYOUT ?= $(BUILD)/ecte_rail/placed.def
checks_ecte_top_LAYOUT ?= $(BUILD)/ecte_top/placed.def
checks_ecte_rail_STAGE ?= placed
checks_ecte_top_STAGE ?= placed
checks_ecte_rail_CHAINS ?= $(BUILD)/ecte_rail/scan_chains.txt
checks_ecte_top_CHAINS ?= $(BUILD)/ecte_top/scan_chains.txt
checks_ecte_rail_LEFS = $(floorplan_ecte_rail_LEFS)
checks_ecte_top_LEFS = $(floorplan_ecte_top_LEFS)
checks_ecte_top_PARTITION_LAYOUT = $(checks_ecte_rail_LAYOUT)
checks_ecte_top_PARTITION_CHAINS = $(checks_ecte_rail_CHAINS)

.PHONY: own-checks check-faults $(foreach check,scan-shift hold-buffers vt-share,$(addprefix $(check)-,$(CHECK_LEVELS)))

own-checks: $(CHECK_CELL_MODELS)
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),( $(call scan_shift_level,$(level)) ) || failed=1; \
	  ( $(call hold_buffers_level,$(level)) ) || failed=1; \
	  ( $(call vt_share_level,$(level)) ) || failed=1;) \
	echo "OWN CHECKS $$(test $$failed -eq 0 && echo PASS || echo FAIL): scan shift, hold buffers and SLVT share of $(CHECK_LEVELS)"; \
	exit $$failed

# $(call own_check,VERDICT,LEVEL,LOG,COMMAND): the items and the verdict, and a failure where no verdict came
define own_check
$(4) > $(3) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL|INFO) |^$(1) (PASS|FAIL)' $(3); \
if ! grep -qE '^$(1) (PASS|FAIL)' $(3); then \
  echo "$(1) FAIL $(2): no result in $(3)"; grep -iE 'error' $(3) | head -3; status=1; \
fi; \
exit $$status
endef

# cell models: the kit models its RVT cells only, and the other flavors are the same cells under their own
# names; the primitives stand once, and the cells that tb/models holds come from there
ASAP7_CELL_MODELS = $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
OWN_CELL_MODELS = $(sort $(wildcard tb/models/*.v))
SRAM_MODELS = $(sort $(wildcard rtl/models/*.v))
CHECK_CELL_MODELS = $(CHECKS_DIR)/cells/primitives.v $(addprefix $(CHECKS_DIR)/cells/cells_,$(addsuffix .v,L R SL))

$(CHECKS_DIR)/cells/primitives.v: $(ASAP7_CELL_MODELS)
	@mkdir -p $(@D)
	@sed -n '/^primitive/,/^endprimitive/p' $^ > $@

$(CHECKS_DIR)/cells/cells_%.v: $(ASAP7_CELL_MODELS) $(ASAP7_DIR)/verilog/stdcell/empty.v $(OWN_CELL_MODELS)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(ASAP7_CELL_MODELS) \
	  $(ASAP7_DIR)/verilog/stdcell/empty.v \
	  | awk -v own='$(notdir $(basename $(OWN_CELL_MODELS)))' 'BEGIN { split(own, names, " "); for (i in names) skip[names[i]] = 1 } \
	    /^module / { name = $$2; sub(/[(;].*/, "", name); drop = (name in skip) } !drop { print } /^endmodule/ { drop = 0 }' \
	  > $@.new
	@mv $@.new $@

# scan shift: $(call scan_trace,LEVEL,LAYOUT,CHAINS,FOLDER,PARTITION TRACE,ITEM) traces each chain through the
# layout for its length and inversion, and writes the netlist and the bench's chain table
scan_trace = SCAN_LEVEL=$(1) SCAN_DEF=$(2) SCAN_CHAINS=$(3) SCAN_LEFS='$(checks_$(1)_LEFS)' \
  SCAN_NETLIST=$(4)/placed.v SCAN_TRACE=$(4)/scan_trace.txt SCAN_INCLUDE=$(4)/scan_shift_chains.svh \
  $(if $(strip $(5)),SCAN_BLOCK_TRACE=$(5)) $(if $(6),SCAN_ITEM=$(6)) timeout $(CHECKS_TIMEOUT) \
  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) checks/scan_shift.tcl > $(4)/trace.log 2>&1

# $(call scan_shift,LEVEL,LAYOUT,CHAINS,FOLDER,PARTITION LAYOUT,PARTITION CHAINS): the top's run traces the
# partition too, and simulates the partition's netlist inside its own
define scan_shift
rm -rf $(4); mkdir -p $(4); status=0; \
for input in $(2) $(3) $(5) $(6); do \
  test -f $$input || { echo "FAIL input        $$input is missing"; status=1; }; \
done; \
$(if $(strip $(5)),mkdir -p $(4)/ecte_rail; \
  $(call scan_trace,ecte_rail,$(5),$(6),$(4)/ecte_rail,,ecte_rail/trace) || status=1; \
  grep -E '^(PASS|FAIL) ' $(4)/ecte_rail/trace.log | grep -E '^FAIL|/all '; \
  grep -q 'trace/all' $(4)/ecte_rail/trace.log || { echo "FAIL ecte_rail/trace/all no result in $(4)/ecte_rail/trace.log"; status=1; };) \
$(call scan_trace,$(1),$(2),$(3),$(4),$(if $(strip $(5)),$(4)/ecte_rail/scan_trace.txt)) || status=1; \
grep -E '^(PASS|FAIL) ' $(4)/trace.log; \
grep -q 'trace/all' $(4)/trace.log || { echo "FAIL trace/all    no result in $(4)/trace.log"; status=1; }; \
printf '%s\n' checks/scan_shift.sv $(4)/placed.v $(if $(strip $(5)),$(4)/ecte_rail/placed.v) $(CHECK_CELL_MODELS) \
  $(OWN_CELL_MODELS) $(SRAM_MODELS) +incdir+$(4) > $(4)/scan_shift.f; \
$(call checks_scan_sim,$(4)/scan_shift.f) > $(4)/shift.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(4)/shift.log; \
grep -q 'shift/all' $(4)/shift.log || { echo "FAIL shift/all    no result in $(4)/shift.log"; status=1; }; \
echo "SCAN SHIFT $$(test $$status -eq 0 && echo PASS || echo FAIL) $(1): chains of $(2)"; \
exit $$status
endef

scan_shift_level = $(call scan_shift,$(1),$(checks_$(1)_LAYOUT),$(checks_$(1)_CHAINS),$(CHECKS_DIR)/$(1)/scan,$(strip \
  $(checks_$(1)_PARTITION_LAYOUT)),$(strip $(checks_$(1)_PARTITION_CHAINS)))

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%: $(CHECK_CELL_MODELS)
	@$(call scan_shift_level,$*)

# hold buffers: $(call hold_buffers,LEVEL,LAYOUT,STAGE,LOG)
hold_buffers = $(call own_check,HOLD BUFFERS,$(1),$(4),HOLD_LEVEL=$(1) HOLD_LAYOUT=$(2) HOLD_STAGE=$(3) \
  HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) HOLD_NAME_PATTERN='$(HOLD_BUFFER_NAMES)' HOLD_LEFS='$(checks_$(1)_LEFS)' \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) checks/hold_buffers.tcl)
hold_buffers_level = mkdir -p $(CHECKS_DIR)/$(1); \
  $(call hold_buffers,$(1),$(checks_$(1)_LAYOUT),$(checks_$(1)_STAGE),$(CHECKS_DIR)/$(1)/hold_buffers.log)

$(addprefix hold-buffers-,$(CHECK_LEVELS)): hold-buffers-%:
	@$(call hold_buffers_level,$*)

# SLVT share: $(call vt_share,LEVEL,LAYOUT,LOG)
vt_share = $(call own_check,VT SHARE,$(1),$(3),VT_LEVEL=$(1) VT_LAYOUT=$(2) VT_SLVT_LIMIT=$(SLVT_CELL_LIMIT) \
  VT_LEFS='$(checks_$(1)_LEFS)' timeout $(CHECKS_TIMEOUT) \
  $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) checks/vt_share.tcl)
vt_share_level = mkdir -p $(CHECKS_DIR)/$(1); $(call vt_share,$(1),$(checks_$(1)_LAYOUT),$(CHECKS_DIR)/$(1)/vt_share.log)

$(addprefix vt-share-,$(CHECK_LEVELS)): vt-share-%:
	@$(call vt_share_level,$*)

# each bad input in tests/cases, made from the placed partition, must fail the item that its first line
# names; a case whose first line says passes is a good input that must pass that item
CHECK_CASES = $(sort $(wildcard tests/cases/scan_shift_*.tcl tests/cases/hold_buffers_*.tcl tests/cases/vt_share_*.tcl))

check-faults: $(CHECK_CELL_MODELS)
	@failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case .tcl); folder=$(CHECKS_DIR)/cases/$$name; \
	  expect=$$(sed -n '1s/^# \(fails\|passes\): .*/\1/p' $$case); item=$$(sed -n '1s/^# [a-z]*: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! CASE_SCRIPT=$$case CASE_LEFS='$(checks_ecte_rail_LEFS)' CASE_LAYOUT=$(checks_ecte_rail_LAYOUT) \
	    CASE_CHAINS=$(checks_ecte_rail_CHAINS) CASE_OUTPUT_LAYOUT=$$folder/layout.def \
	    CASE_OUTPUT_CHAINS=$$folder/scan_chains.txt timeout $(CHECKS_TIMEOUT) \
	    $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) tests/cases/damaged_layout.tcl > $$folder/case.log 2>&1; then \
	    echo "$$name: the input was not made, see $$folder/case.log"; failed=1; continue; \
	  fi; \
	  case $$name in \
	    scan_shift_*) ( $(call scan_shift,ecte_rail,$$folder/layout.def,$$folder/scan_chains.txt,$$folder/scan) ) ;; \
	    hold_buffers_*) ( $(call hold_buffers,ecte_rail,$$folder/layout.def,damaged,$$folder/hold_buffers.log) ) ;; \
	    vt_share_*) ( $(call vt_share,ecte_rail,$$folder/layout.def,$$folder/vt_share.log) ) ;; \
	  esac > $$folder/result.log 2>&1; \
	  status=$$?; \
	  if [ "$$expect" = passes ]; then \
	    if [ $$status -eq 0 ] && grep -q "^PASS $$item " $$folder/result.log; then \
	      echo "$$name: passed as it must, $$(grep "^PASS $$item " $$folder/result.log | head -1 | cut -c1-170)"; \
	    else \
	      echo "$$name: failed a good input"; grep -E '^FAIL' $$folder/result.log | head -5; failed=1; \
	    fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "$$name: the check passed"; failed=1; \
	  elif ! grep -q "^FAIL $$item " $$folder/result.log; then \
	    echo "$$name: no FAIL $$item"; tail -5 $$folder/result.log; failed=1; \
	  else \
	    echo "$$name: caught, $$(grep "^FAIL $$item " $$folder/result.log | head -1 | cut -c1-170)"; \
	  fi; \
	done; \
	echo "CHECK FAULTS $$(test $$failed -eq 0 && echo PASS || echo FAIL): $(words $(CHECK_CASES)) cases"; \
	exit $$failed
