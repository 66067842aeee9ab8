FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
PYTHON ?= python3
SDC_HELPER_DIR ?= /opt/signoff
FLOW_THREADS ?= 4

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7_DIR)/lib/NLDM
LIB_DIR = $(BUILD)/lib

# the platform resets DONT_USE_CELLS, so the flow gets it on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_R
# the flow may size the scan cells that it puts in
PNR_DONT_USE = $(DONT_USE) *_ASAP7_75t_R

vt_libs = $(foreach vt,$(2),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
DRIVER_SLOW_LIB = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# run-time copies of the SRAM views without internal power
$(LIB_DIR)/%.lib: $(ASAP7_LIB)/%.lib flow/scripts/strip_internal_power.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/strip_internal_power.py $< $@

# $(call refresh,COPY,SOURCE,RESULTS): copy only a changed file, and drop the results that it makes stale
refresh = mkdir -p $(dir $(1)); cmp -s $(2) $(1) || { cp $(2) $(1); rm -f $(3); }

# $(call restamp,STAMP,TEXT,FILES,RESULTS): drop the results when the content of their inputs changed
restamp = mkdir -p $(dir $(1)); { md5sum $(3); echo '$(subst ',,$(2))'; } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); rm -f $(4); fi

.PHONY: FORCE
FORCE:

define level_rules
$(1)_ORFS = $$(CURDIR)/$(BUILD)/$(1)/orfs
$(1)_RESULTS = $$($(1)_ORFS)/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_ORFS)/logs/asap7/$(1)/base
$(1)_SRAM_LIBS = $$(addprefix $(LIB_DIR)/,$$(addsuffix .lib,$$($(1)_SRAMS)))
$(1)_SYNTH_LIBS = $$(call vt_libs,SS,$$($(1)_SYNTH_VT)) $(DRIVER_SLOW_LIB) $$($(1)_SRAM_LIBS)
$(1)_ABSTRACT_VIEWS = $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/abstract/$$(block).lef \
  $(BUILD)/$$(block)/abstract/$$(block)_slow.lib $(BUILD)/$$(block)/abstract/$$(block)_fast.lib)
$(1)_FLOW_DEPENDENCIES = $$($(1)_ABSTRACT_VIEWS)
$(1)_FLOW_ARGS = DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_ORFS) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 \
  SYNTH_NETLIST_FILES=$$(CURDIR)/$(BUILD)/$(1)/synth.v VERILOG_FILES=$$(CURDIR)/$(BUILD)/$(1)/synth.v \
  SDC_FILE=$$(CURDIR)/$$($(1)_SDC) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  ECTE_LIB_DIR=$$(CURDIR)/$(LIB_DIR) DRIVER_SLOW_LIB=$(DRIVER_SLOW_LIB) DRIVER_FAST_LIB=$(DRIVER_FAST_LIB) \
  SCAN_CHAIN_FILE=$$(CURDIR)/$(BUILD)/$(1)/scan_chains.txt \
  $$(foreach block,$$($(1)_BLOCKS),ABSTRACT_DIR=$$(CURDIR)/$(BUILD)/$$(block)/abstract)
$(1)_FLOW = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $$($(1)_FLOW_ARGS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# synthesis, rerun when the RTL, the constraints, the script or the libraries change
$(BUILD)/$(1)/synth.stamp: FORCE $$($(1)_SYNTH_LIBS)
	@$$(call restamp,$$@,$$($(1)_SYNTH_VT) $$($(1)_BLACKBOXES) $(SYNTH_DONT_USE) $(FLOW_THREADS),\
	  $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_SYNTH_LIBS),$$(@D)/synth.v)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp $$($(1)_SYNTH_LIBS)
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@ SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_LIBS='$$($(1)_SYNTH_LIBS)' SYNTH_FILES='$$($(1)_RTL)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	  /usr/bin/time -f 'synthesis: %e s, %M kB' $(SYNTH_EXE) tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|synthesis:" $$(@D)/synth.log
	@$(PYTHON) flow/scripts/cell_summary.py $$(@D)/synth_cells.txt | tee $$(@D)/synth_summary.txt

# layout inputs: each change drops the results from the first stage that reads it
.PHONY: inputs-$(1)
inputs-$(1): $(BUILD)/$(1)/synth.v $$($(1)_SYNTH_LIBS) $$($(1)_FLOW_DEPENDENCIES)
	@$$(call refresh,$$($(1)_RESULTS)/1_2_yosys.v,$(BUILD)/$(1)/synth.v,$$($(1)_RESULTS)/1_synth.odb)
	@$$(call refresh,$$($(1)_RESULTS)/1_2_yosys.sdc,$$($(1)_SDC),$$($(1)_RESULTS)/1_synth.odb)
	@$$(call restamp,$$($(1)_RESULTS)/floorplan.stamp,$$($(1)_FLOW_ARGS),flow/$(1)/config.mk \
	  $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_FLOW_DEPENDENCIES),$$($(1)_RESULTS)/2_1_floorplan.odb)
	@$$(call restamp,$$($(1)_RESULTS)/pdn.stamp,,$$($(1)_PDN_SCRIPTS),$$($(1)_RESULTS)/2_4_floorplan_pdn.odb)
	@$$(call restamp,$$($(1)_RESULTS)/place.stamp,,$$($(1)_PLACE_SCRIPTS),$$($(1)_RESULTS)/3_3_place_gp.odb)

# placement through the flow's stages, each stage's database kept
$$($(1)_RESULTS)/3_place.odb: inputs-$(1)
	+$$($(1)_FLOW) place
	@$(PYTHON) flow/scripts/stage_times.py $$($(1)_LOGS) > $(BUILD)/$(1)/stage_times.txt
	@sed -n '/^$(1) floorplan$$$$/,/^[^ ]/p' $$($(1)_LOGS)/2_1_floorplan.log | sed '$$$$d' > $(BUILD)/$(1)/floorplan.txt

$(BUILD)/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb flow/scripts/write_def.tcl
	PNR_DB=$$< PNR_DEF=$$@ $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $$(@D)/placed_def.log 2>&1 \
	  || { tail $$(@D)/placed_def.log; exit 1; }

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def flow/scripts/placed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$$($(1)_PICTURE_LEFS) $$(filter %.lef,$$($(1)_ABSTRACT_VIEWS))' PICTURE_DEF=$$< PICTURE=$$@ \
	  $(PICTURE_EXE) -exit -no_init -threads 2 flow/scripts/placed_picture.tcl > $$(@D)/placed_png.log 2>&1 \
	  || { tail $$(@D)/placed_png.log; exit 1; }

$(BUILD)/$(1)/placed_timing.txt: $$($(1)_RESULTS)/3_place.odb flow/scripts/report_placed.tcl
	TIMING_DB=$$< TIMING_SDC=$$($(1)_SDC) TIMING_LIBS='$$(call vt_libs,SS,$$($(1)_PNR_VT)) $(DRIVER_SLOW_LIB) \
	  $$($(1)_SRAM_LIBS) $$(filter %_slow.lib,$$($(1)_ABSTRACT_VIEWS))' \
	  TIMING_RC=$(ASAP7_DIR)/setRC.tcl \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl > $$@.log 2>&1 \
	  || { tail $$@.log; exit 1; }
	@mv $$@.log $$@
	@grep -h "^core_clk\|^wns\|^tns" $$@ || true
endef

# a placed partition's views for the level above: its LEF, and Liberty of each corner in a session of its own,
# from constraints without the driving cells, which the model would count into every arc
define abstract_rules
$(BUILD)/$(1)/abstract/$(1).sdc: $$($(1)_SDC)
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@.new
	@$$(call refresh,$$@,$$@.new,); rm -f $$@.new

$(BUILD)/$(1)/abstract/%.done: $$($(1)_RESULTS)/3_place.odb $(BUILD)/$(1)/abstract/$(1).sdc flow/scripts/write_abstract.tcl \
    $$($(1)_SRAM_LIBS)
	@mkdir -p $$(@D)/new
	ABSTRACT_CORNER=$$* ABSTRACT_DB=$$< ABSTRACT_SDC=$(BUILD)/$(1)/abstract/$(1).sdc ABSTRACT_RC=$(ASAP7_DIR)/setRC.tcl \
	ABSTRACT_LIBS='$$(if $$(filter slow,$$*),$$(call vt_libs,SS,$$($(1)_PNR_VT)) $(DRIVER_SLOW_LIB),$$(call vt_libs,FF,$$($(1)_PNR_VT)) $(DRIVER_FAST_LIB)) $$($(1)_SRAM_LIBS)' \
	ABSTRACT_LIB=$$(@D)/new/$(1)_$$*.lib $$(if $$(filter slow,$$*),ABSTRACT_LEF=$$(@D)/new/$(1).lef) \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/write_abstract.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail $$(@D)/$$*.log; exit 1; }
	@$$(call refresh,$$(@D)/$(1)_$$*.lib,$$(@D)/new/$(1)_$$*.lib,)
	@$$(if $$(filter slow,$$*),$$(call refresh,$$(@D)/$(1).lef,$$(@D)/new/$(1).lef,))
	@touch $$@

$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_slow.lib: $(BUILD)/$(1)/abstract/slow.done ;
$(BUILD)/$(1)/abstract/$(1)_fast.lib: $(BUILD)/$(1)/abstract/fast.done ;
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach block,$(BLOCKS),$(eval $(call abstract_rules,$(block))))
