CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 600
CHECK_LEVELS = ecte_rail ecte_top
OPENROAD ?= openroad

include tools/checks_tools.mk

# limits of the specification
HOLD_AREA_LIMIT = 7
SLVT_CELL_LIMIT = 25

# the routed layout that the checks read, never rebuilt by them
checks_ecte_rail_LAYOUT ?= $(BUILD)/ecte_rail/final.def
checks_ecte_top_LAYOUT ?= $(BUILD)/ecte_top/final.def
checks_ecte_rail_STAGE ?= final
checks_ecte_top_STAGE ?= final
checks_ecte_rail_CHAINS ?= $(BUILD)/ecte_rail/scan_chains.txt
checks_ecte_top_CHAINS ?= $(BUILD)/ecte_top/scan_chains.txt
checks_ecte_rail_LEFS = $(floorplan_ecte_rail_LEFS)
checks_ecte_top_LEFS = $(floorplan_ecte_top_LEFS)
checks_ecte_top_PARTITION_LAYOUT = $(checks_ecte_rail_LAYOUT)
checks_ecte_top_PARTITION_CHAINS = $(checks_ecte_rail_CHAINS)

# cell models: the kit models its RVT cells only, and the other flavors are the same cells under their own
# names; the primitives stand once, and the cells that tb/models holds come from there
ASAP7_CELL_MODELS = $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
OWN_CELL_MODELS = $(sort $(wildcard tb/models/*.v))
SRAM_MODELS = $(sort $(wildcard rtl/models/*.v))
CHECK_CELL_MODELS = $(CHECKS_DIR)/cells/primitives.v $(addprefix $(CHECKS_DIR)/cells/cells_,$(addsuffix .v,L R SL))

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

# Post-route checks of the targets that the sign-off command does not measure. They read the routed
# results of FINAL_BUILD and never rebuild them.
FINAL_BUILD ?= $(BUILD)
FLAT_TIMEOUT ?= 1800

# limits of the specification
ecte_rail_INSERTION = core_clk=250 rail_rx_clk=355 rail_tx_clk=355
ecte_top_INSERTION = core_clk=650 cfg_clk=765 rail_rx_clk*=380 rail_tx_clk*=380
INSERTION_TOLERANCE = 5
PARTITION_SKEW_LIMIT = 60
LEVEL_SKEW_LIMIT = 120
SCHEDULE_TOLERANCE = 15
IR_LIMIT = 2

checks_ecte_rail_NETLIST ?= $(FINAL_BUILD)/ecte_rail/final.v
checks_ecte_rail_SPEF ?= $(FINAL_BUILD)/ecte_rail/final.spef
checks_ecte_rail_DEF ?= $(FINAL_BUILD)/ecte_rail/final.def
checks_ecte_rail_SIGNOFF_REPORT ?= $(FINAL_BUILD)/signoff/ecte_rail/report.json
checks_ecte_rail_SCHEDULE ?= doc/skew_schedule.rst
checks_ecte_rail_DIR ?= $(CHECKS_DIR)/ecte_rail
checks_ecte_top_NETLIST ?= $(FINAL_BUILD)/ecte_top/final.v
checks_ecte_top_SPEF ?= $(FINAL_BUILD)/ecte_top/final.spef
checks_ecte_top_DEF ?= $(FINAL_BUILD)/ecte_top/final.def
checks_ecte_top_SIGNOFF_REPORT ?= $(FINAL_BUILD)/signoff/ecte_top/report.json
checks_ecte_top_SCHEDULE ?= doc/skew_schedule_top.rst
# the top's schedule holds its own SRAMs against its own registers; the partitions' have their own
schedule_ecte_top_EXCLUDE = --exclude 'u_rail*'
checks_ecte_top_DIR ?= $(CHECKS_DIR)/ecte_top
PARTITION_INSTANCES = $(addprefix u_rail,0 1 2 3 4 5 6 7)

# the placed top, timed flat with ideal top wires to prove the scripts until the top is routed
checks_ecte_top_PLACED_DB ?= $(FINAL_BUILD)/ecte_top/orfs/results/asap7/ecte_top/base/3_place.odb
DRY_RUN_DIR = $(CHECKS_DIR)/ecte_top_placed

TIMING_CELL_LEFS = $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)
timing_ecte_rail_LEFS = $(TIMING_CELL_LEFS) $(addprefix $(ASAP7_DIR)/lef/,$(addsuffix .lef,$(ecte_rail_SRAMS)))
timing_ecte_top_LEFS = $(TIMING_CELL_LEFS) $(addprefix $(ASAP7_DIR)/lef/,$(addsuffix .lef,$(sort $(ecte_top_SRAMS) $(ecte_rail_SRAMS))))
timing_libs = $(call corner_libs,$(1),$(2)) $(if $(filter ecte_top,$(2)),$(filter-out $(ecte_top_SRAM_LIBS),$(ecte_rail_SRAM_LIBS)))
checks_ecte_rail_INPUTS = $(checks_ecte_rail_NETLIST) $(checks_ecte_rail_SPEF)
checks_ecte_top_INPUTS = $(checks_ecte_top_NETLIST) $(checks_ecte_top_SPEF) $(checks_ecte_rail_INPUTS)

# $(call timing_session,LEVEL,MODE,SCRIPT,CORNERS[,PARTITION SPEF[,SDC]]): the top is timed flat, each partition
# instance with the partition's netlist and parasitics
timing_session = TIMING_TOP=$(1) TIMING_MODE=$(2) TIMING_SDC=$(or $(6),constraints/$(1).$(2).sdc) TIMING_CORNERS='$(4)' \
  TIMING_LIBS_SLOW='$(call timing_libs,slow,$(1))' TIMING_LIBS_TYP='$(call timing_libs,typ,$(1))' \
  TIMING_LIBS_FAST='$(call timing_libs,fast,$(1))' TIMING_LEFS='$(timing_$(1)_LEFS)' \
  $(if $(filter ecte_top,$(1)),TIMING_NETLISTS='$(checks_ecte_top_NETLIST) $(checks_ecte_rail_NETLIST)' \
    TIMING_SPEF='$(checks_ecte_top_SPEF)' TIMING_PARTITIONS='$(PARTITION_INSTANCES)' \
    TIMING_PARTITION_SPEF=$(or $(5),$(checks_ecte_rail_SPEF)) TIMING_PARTITION_SDC=constraints/ecte_rail.$(2).sdc,\
    TIMING_NETLISTS=$(checks_ecte_rail_NETLIST) TIMING_SPEF=$(or $(5),$(checks_ecte_rail_SPEF))) \
  timeout $(FLAT_TIMEOUT) $(CHECKS_TIMER) -exit -no_init -threads $(CHECKS_THREADS) $(3)

# $(call routed_inputs,VERDICT,LEVEL): a missing routed result fails the check by name
routed_inputs = for input in $(checks_$(2)_INPUTS); do \
    test -f $$input || { echo "FAIL input        $$input is missing"; \
      echo "$(1) FAIL $(2): no routed layout, $$input is missing"; exit 1; }; \
  done

# clock latency of every register, SRAM and partition clock pin at SS and FF, from the level's clock ports
LATENCY_CORNERS = slow fast
define latency_rules
$(checks_$(1)_DIR)/clock_latency.txt: $(checks_$(1)_INPUTS) constraints/$(1).func.sdc checks/clock_latency.tcl \
    checks/latency_table.tcl checks/timing_session.tcl $(call timing_libs,slow,$(1)) $(call timing_libs,fast,$(1))
	@mkdir -p $$(@D)
	@LATENCY_TABLE=$$@ $$(call timing_session,$(1),func,checks/clock_latency.tcl,$(LATENCY_CORNERS)) \
	  > $$(@D)/clock_latency.log 2>&1 \
	  || { echo "FAIL latency      no latency table, see $$(@D)/clock_latency.log"; \
	    grep -E '^(Error|\[ERROR)' $$(@D)/clock_latency.log | head -3; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call latency_rules,$(level))))

# $(call clock_check,VERDICT,LEVEL,LOG,ARGUMENTS)
clock_check = $(call routed_inputs,$(1),$(2)); \
  $(MAKE) -s --no-print-directory $(checks_$(2)_DIR)/clock_latency.txt || { echo "$(1) FAIL $(2): no clock latency"; exit 1; }; \
  $(call own_check,$(1),$(2),$(3),$(PYTHON) checks/clock_targets.py $(4) --table $(checks_$(2)_DIR)/clock_latency.txt --level $(2))

OWN_SIGNOFF_CHECKS = insertion-delay-ecte_rail clock-skew-ecte_rail skew-schedule-ecte_rail \
  insertion-delay-ecte_top level-skew-ecte_top skew-schedule-ecte_top flat-timing-ecte_top ir-shares

.PHONY: own-signoff-checks own-signoff-faults own-signoff-dry-run $(OWN_SIGNOFF_CHECKS)

$(addprefix insertion-delay-,$(CHECK_LEVELS)): insertion-delay-%:
	@$(call clock_check,INSERTION DELAY,$*,$(checks_$*_DIR)/insertion_delay.log,insertion \
	  $(foreach target,$($*_INSERTION),--target '$(target)') --tolerance $(INSERTION_TOLERANCE))

clock-skew-ecte_rail:
	@$(call clock_check,CLOCK SKEW,ecte_rail,$(checks_ecte_rail_DIR)/clock_skew.log,skew --limit $(PARTITION_SKEW_LIMIT) \
	  --schedule $(checks_ecte_rail_SCHEDULE))

level-skew-ecte_top:
	@$(call clock_check,LEVEL SKEW,ecte_top,$(checks_ecte_top_DIR)/level_skew.log,levels --clock core_clk \
	  --partitions 'u_rail*' --limit $(LEVEL_SKEW_LIMIT))

$(addprefix skew-schedule-,$(CHECK_LEVELS)): skew-schedule-%:
	@$(call routed_inputs,SKEW SCHEDULE,$*); \
	test -n "$(checks_$*_SCHEDULE)" || { echo "SKEW SCHEDULE FAIL $*: no skew schedule is named for $*"; exit 1; }; \
	$(call clock_check,SKEW SCHEDULE,$*,$(checks_$*_DIR)/skew_schedule.log,schedule --schedule $(checks_$*_SCHEDULE) \
	  --tolerance $(SCHEDULE_TOLERANCE) $(schedule_$*_EXCLUDE))

# setup at SS and hold at SS, TT and FF in both modes, flat; the SRAM views are typical at every corner
FLAT_CORNERS = slow typ fast
flat-timing-ecte_top: $(sort $(ecte_top_SRAM_LIBS) $(ecte_rail_SRAM_LIBS))
	@$(call routed_inputs,FLAT TIMING,ecte_top); mkdir -p $(checks_ecte_top_DIR); status=0; \
	$(foreach mode,func shift,( $(call own_check,FLAT TIMING,ecte_top/$(mode),$(checks_ecte_top_DIR)/flat_timing_$(mode).log,\
	  $(call timing_session,ecte_top,$(mode),checks/flat_timing.tcl,$(FLAT_CORNERS))) ) || status=1;) \
	echo "FLAT TIMING $$(test $$status -eq 0 && echo PASS || echo FAIL) ecte_top: setup at SS and hold at SS, TT and FF in" \
	  "func and shift, $(checks_ecte_top_NETLIST)"; \
	exit $$status

ir-shares:
	@mkdir -p $(CHECKS_DIR); $(call own_check,IR SHARES,,$(CHECKS_DIR)/ir_shares.log,$(PYTHON) checks/ir_shares.py \
	  --partition $(checks_ecte_rail_SIGNOFF_REPORT) --partition-layout $(checks_ecte_rail_DEF) \
	  --top $(checks_ecte_top_SIGNOFF_REPORT) --top-layout $(checks_ecte_top_DEF) --limit $(IR_LIMIT))

own-signoff-checks:
	@failed=0; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	echo "OWN SIGNOFF CHECKS $$(test $$failed -eq 0 && echo PASS || echo FAIL): $(OWN_SIGNOFF_CHECKS)"; \
	exit $$failed

# The placed top as a dry run of the flat checks: its netlist is written from the placed database, the top's
# wires are ideal and its clock nets have no tree yet, so its figures judge nothing.
$(DRY_RUN_DIR)/placed.v: $(checks_ecte_top_PLACED_DB) checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_VERILOG=$@ timeout $(CHECKS_TIMEOUT) $(CHECKS_TIMER) -exit -no_init checks/write_netlist.tcl \
	  > $(@D)/placed_netlist.log 2>&1 || { tail -3 $(@D)/placed_netlist.log; exit 1; }

own-signoff-dry-run: $(DRY_RUN_DIR)/placed.v
	@failed=0; \
	for check in flat-timing-ecte_top insertion-delay-ecte_top level-skew-ecte_top; do \
	  $(MAKE) --no-print-directory checks_ecte_top_NETLIST=$(DRY_RUN_DIR)/placed.v checks_ecte_top_SPEF= \
	    checks_ecte_top_DIR=$(DRY_RUN_DIR) $$check || failed=1; \
	done; \
	echo "OWN SIGNOFF DRY RUN $$(test $$failed -eq 0 && echo PASS || echo FAIL): placed top, ideal top wires, no top clock tree"; \
	exit $$failed

# Bad inputs, each of which must fail the item that it names, and good inputs that must pass it. The damaged
# copies are made from the routed partition and the skew schedule.
FAULTS_DIR = $(CHECKS_DIR)/own_signoff_cases
ir_case = $(PYTHON) checks/ir_shares.py --partition $(checks_ecte_rail_SIGNOFF_REPORT) \
  --partition-layout $(checks_ecte_rail_DEF) --top $(1) --limit $(IR_LIMIT)
level_case = $(PYTHON) checks/clock_targets.py levels --table $(1) --level ecte_top --clock core_clk \
  --partitions 'u_rail*' --limit $(LEVEL_SKEW_LIMIT)
rail_case = $(MAKE) --no-print-directory checks_ecte_rail_SPEF=$(FAULTS_DIR)/$(1)/final.spef \
  checks_ecte_rail_DIR=$(FAULTS_DIR)/$(1) $(2)
scale_case = $(PYTHON) tests/cases/spef_scale.py $(checks_ecte_rail_SPEF) $(FAULTS_DIR)/$(1)/final.spef $(2)
flat_case = $(call timing_session,ecte_rail,func,checks/flat_timing.tcl,$(FLAT_CORNERS),$(1),$(2))
schedule_case = $(PYTHON) checks/clock_targets.py schedule --table $(1) --level ecte_top --schedule $(2) \
  --tolerance $(SCHEDULE_TOLERANCE) $(schedule_ecte_top_EXCLUDE)
PIN_TABLE = tests/cases/schedule_top_close.txt

# $(call fault_case,CASE,VERDICT ITEM,COMMAND)
define fault_case
rm -rf $(FAULTS_DIR)/$(1); mkdir -p $(FAULTS_DIR)/$(1); \
( $(3) ) > $(FAULTS_DIR)/$(1)/result.log 2>&1; status=$$?; \
if ! grep -q '^$(2) ' $(FAULTS_DIR)/$(1)/result.log; then \
  echo "$(1): no $(2)"; grep -E '^(FAIL|Error)' $(FAULTS_DIR)/$(1)/result.log | head -3; failed=1; \
elif [ $$status $(if $(filter PASS%,$(2)),-ne,-eq) 0 ]; then \
  echo "$(1): the check $(if $(filter PASS%,$(2)),failed a good input,passed)"; failed=1; \
else \
  echo "$(1): $(if $(filter PASS%,$(2)),passed as it must,caught), $$(grep '^$(2) ' $(FAULTS_DIR)/$(1)/result.log | head -1 | cut -c1-160)"; \
fi;
endef

own-signoff-faults: $(ecte_rail_SRAM_LIBS)
	@failed=0; \
	$(call fault_case,insertion_delay_root,FAIL insertion/core_clk,\
	  $(call scale_case,insertion_delay_root,--factor 40 --net '^core_clk$$') && \
	  $(call rail_case,insertion_delay_root,insertion-delay-ecte_rail)) \
	$(call fault_case,clock_skew_leaf,FAIL skew/core_clk,\
	  $(call scale_case,clock_skew_leaf,--factor 40 --net '^clknet_.*core_clk$$') && \
	  $(call rail_case,clock_skew_leaf,clock-skew-ecte_rail)) \
	$(call fault_case,skew_schedule_moved,FAIL schedule/rclk/128x64,\
	  $(PYTHON) tests/cases/schedule_offset.py $(checks_ecte_rail_SCHEDULE) $(FAULTS_DIR)/skew_schedule_moved/schedule.rst \
	    --group 'fragment buffer read clocks' --by -20 && \
	  $(MAKE) --no-print-directory checks_ecte_rail_SCHEDULE=$(FAULTS_DIR)/skew_schedule_moved/schedule.rst skew-schedule-ecte_rail) \
	$(call fault_case,skew_schedule_pin_moved,FAIL schedule/u_rail0/core_clk,\
	  $(PYTHON) tests/cases/schedule_offset.py $(checks_ecte_top_SCHEDULE) $(FAULTS_DIR)/skew_schedule_pin_moved/schedule.rst \
	    --group '``core_clk`` of the eight partitions' --by 40 && \
	  $(call schedule_case,$(PIN_TABLE),$(FAULTS_DIR)/skew_schedule_pin_moved/schedule.rst)) \
	$(call fault_case,skew_schedule_pin_close,PASS schedule/u_rail0/core_clk,\
	  $(call schedule_case,$(PIN_TABLE),$(checks_ecte_top_SCHEDULE))) \
	$(call fault_case,skew_schedule_pin_missing,FAIL schedule/core_clk/partitions,\
	  grep -v '^partition core_clk .* u_rail5/core_clk ' $(PIN_TABLE) > $(FAULTS_DIR)/skew_schedule_pin_missing/table.txt && \
	  $(call schedule_case,$(FAULTS_DIR)/skew_schedule_pin_missing/table.txt,$(checks_ecte_top_SCHEDULE))) \
	$(call fault_case,skew_schedule_unreadable,FAIL input,\
	  sed 's/^\( *- pin offset\) at SS$$/\1/' $(checks_ecte_top_SCHEDULE) > $(FAULTS_DIR)/skew_schedule_unreadable/schedule.rst && \
	  ! cmp -s $(checks_ecte_top_SCHEDULE) $(FAULTS_DIR)/skew_schedule_unreadable/schedule.rst && \
	  $(call schedule_case,$(PIN_TABLE),$(FAULTS_DIR)/skew_schedule_unreadable/schedule.rst)) \
	$(call fault_case,level_skew_apart,FAIL levels/core_clk,$(call level_case,tests/cases/level_skew_apart.txt)) \
	$(call fault_case,level_skew_close,PASS levels/core_clk,$(call level_case,tests/cases/level_skew_close.txt)) \
	$(call fault_case,ir_shares_over,FAIL ir/sum/VSS,$(call ir_case,tests/cases/ir_shares/ecte_top_over.json)) \
	$(call fault_case,ir_shares_within,PASS ir/sum/VSS,$(call ir_case,tests/cases/ir_shares/ecte_top_within.json)) \
	$(call fault_case,ir_shares_missing,FAIL ir/top,$(call ir_case,$(FAULTS_DIR)/ir_shares_missing/report.json)) \
	$(call fault_case,ir_shares_stale,FAIL ir/partition,\
	  { cat $(checks_ecte_rail_DEF); echo '# changed'; } > $(FAULTS_DIR)/ir_shares_stale/final.def && \
	  $(PYTHON) checks/ir_shares.py --partition $(checks_ecte_rail_SIGNOFF_REPORT) \
	    --partition-layout $(FAULTS_DIR)/ir_shares_stale/final.def \
	    --top tests/cases/ir_shares/ecte_top_within.json --limit $(IR_LIMIT)) \
	$(call fault_case,flat_timing_slow_wires,FAIL setup/func/slow/all,\
	  $(call scale_case,flat_timing_slow_wires,--factor 4) && \
	  $(call flat_case,$(FAULTS_DIR)/flat_timing_slow_wires/final.spef)) \
	$(call fault_case,flat_timing_hold_margin,FAIL hold/func/typ/all,\
	  sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 80 /' constraints/ecte_rail.func.sdc \
	    > $(FAULTS_DIR)/flat_timing_hold_margin/ecte_rail.func.sdc && \
	  grep -q '^set_clock_uncertainty -hold 80 ' $(FAULTS_DIR)/flat_timing_hold_margin/ecte_rail.func.sdc && \
	  $(call flat_case,$(checks_ecte_rail_SPEF),$(FAULTS_DIR)/flat_timing_hold_margin/ecte_rail.func.sdc)) \
	$(call fault_case,flat_timing_partition,PASS setup/func/slow/all,$(call flat_case,$(checks_ecte_rail_SPEF))) \
	echo "OWN SIGNOFF FAULTS $$(test $$failed -eq 0 && echo PASS || echo FAIL): 16 cases"; \
	exit $$failed
