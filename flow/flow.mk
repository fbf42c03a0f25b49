FLOW_BLOCK := villena_tmu
FLOW_THREADS ?= 8
PLATFORM_DIR := $(BUILD)/platform
STOCK_PLATFORM_DIR := $(BUILD)/platform_stock
WITHDRAWN_MACROS := fakeram_256x64
STAGE_DIR := $(BUILD)/$(FLOW_BLOCK)$(if $(filter 64,$(SEGMENTS)),,_segments$(SEGMENTS))
STAMP_DIR := $(BUILD)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(FLOW_BLOCK).toml

FLOW_ENV := BLOCK_DIR=flow/$(FLOW_BLOCK) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(STAGE_DIR) \
  THREADS=$(FLOW_THREADS) SDC_FILE=flow/constraints/func.sdc SHIFT_SDC_FILE=flow/constraints/shift.sdc
OPENROAD := openroad -no_splash -exit

# A stamp is rewritten only when its file's content changes, so a fresh checkout of the same sources rebuilds nothing.
$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

# Settings given on the command line are stamped the same way.
$(STAGE_DIR)/synth.settings: FORCE
	@mkdir -p $(@D)
	@echo "SEGMENTS=$(SEGMENTS) RTL_FILES=$(RTL_FILES)" | cmp -s - $@ || \
	  echo "SEGMENTS=$(SEGMENTS) RTL_FILES=$(RTL_FILES)" > $@

FORCE:

# Stages keep their log; on failure its tail is shown.
run_stage = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

FLOW_SETUP := flow/$(FLOW_BLOCK)/setup.tcl
OPENROAD_COMMON := flow/lib/views.tcl flow/lib/rc.tcl flow/lib/checks.tcl flow/lib/scan.tcl $(FLOW_SETUP) \
  $(wildcard flow/constraints/*.sdc)

.PHONY: platform synth floorplan place cts route eco final gds handoff handoff-open pin-order drop early check-floorplan test-withdrawn ci-flow

platform: $(PLATFORM_DIR)/.done

$(BUILD)/platform.settings: FORCE
	@mkdir -p $(@D)
	@echo "WITHDRAWN_MACROS=$(WITHDRAWN_MACROS)" | cmp -s - $@ || echo "WITHDRAWN_MACROS=$(WITHDRAWN_MACROS)" > $@

$(PLATFORM_DIR)/.done: $(BUILD)/platform.settings $(call stamps,flow/lib/platform.sh)
	flow/lib/platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR) "$(WITHDRAWN_MACROS)"
	touch $@

$(STOCK_PLATFORM_DIR)/.done: $(call stamps,flow/lib/platform.sh)
	flow/lib/platform.sh $(FLOW_HOME)/platforms/asap7 $(STOCK_PLATFORM_DIR) ""
	touch $@

synth: $(STAGE_DIR)/1_synth.v

# Synthesis reads the block settings up to the end of their synthesis paragraph, so only those are stamped for it.
$(STAMP_DIR)/synthesis_settings.tcl: FORCE
	@mkdir -p $(@D)
	@awk '{ print } /^# synthesis$$/ { found = 1 } found && /^$$/ { exit }' $(FLOW_SETUP) | cmp -s - $@ || \
	  awk '{ print } /^# synthesis$$/ { found = 1 } found && /^$$/ { exit }' $(FLOW_SETUP) > $@

$(STAGE_DIR)/1_synth.v: $(PLATFORM_DIR)/.done $(STAGE_DIR)/synth.settings $(STAMP_DIR)/synthesis_settings.tcl \
    $(call stamps,$(RTL_FILES) flow/lib/synth.tcl flow/lib/abc.script)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call run_stage,$(FLOW_ENV) SEGMENTS=$(SEGMENTS) RTL_FILES="$(RTL_FILES)" yosys -c flow/lib/synth.tcl,$(STAGE_DIR)/1_synth.log)
	@grep -A 5 "design hierarchy" $(STAGE_DIR)/synth_stat.txt | tail -n 1
	@grep "Chip area for top module" $(STAGE_DIR)/synth_stat.txt

floorplan: $(STAGE_DIR)/2_floorplan.odb

$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/1_synth.v \
    $(call stamps,$(OPENROAD_COMMON) flow/lib/floorplan.tcl flow/lib/lefs.tcl flow/lib/pdn.tcl flow/$(FLOW_BLOCK)/floorplan.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/floorplan.tcl,$(STAGE_DIR)/2_floorplan.log)

place: $(STAGE_DIR)/3_place.odb $(STAGE_DIR)/3_place.png

$(STAGE_DIR)/3_1_global_place.odb: $(STAGE_DIR)/2_floorplan.odb $(call stamps,$(OPENROAD_COMMON) flow/lib/global_place.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/global_place.tcl,$(STAGE_DIR)/3_1_global_place.log)

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/3_1_global_place.odb \
    $(call stamps,$(OPENROAD_COMMON) flow/lib/place.tcl flow/lib/fanout.tcl flow/lib/report.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/place.tcl,$(STAGE_DIR)/3_place.log)
	@cat $(STAGE_DIR)/reports/3_place_metrics.txt

cts: $(STAGE_DIR)/4_cts.odb

$(STAGE_DIR)/4_1_cts.odb: $(STAGE_DIR)/3_place.odb \
    $(call stamps,$(OPENROAD_COMMON) flow/lib/cts.tcl flow/lib/report.tcl flow/$(FLOW_BLOCK)/clock.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/cts.tcl,$(STAGE_DIR)/4_1_cts.log)
	@cat $(STAGE_DIR)/reports/4_1_cts_metrics.txt

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/4_1_cts.odb $(call stamps,$(OPENROAD_COMMON) flow/lib/shift_hold.tcl flow/lib/report.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/shift_hold.tcl,$(STAGE_DIR)/4_cts.log)
	@cat $(STAGE_DIR)/reports/4_cts_metrics.txt

route: $(STAGE_DIR)/5_2_route.odb

$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/4_cts.odb \
    $(call stamps,$(OPENROAD_COMMON) flow/lib/global_route.tcl flow/villena_tmu/route.tcl flow/lib/report.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/global_route.tcl,$(STAGE_DIR)/5_1_grt.log)
	@cat $(STAGE_DIR)/reports/5_1_grt_metrics.txt

$(STAGE_DIR)/5_2_route.odb: $(STAGE_DIR)/5_1_grt.odb \
    $(call stamps,$(OPENROAD_COMMON) flow/lib/detail_route.tcl flow/villena_tmu/detail.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/detail_route.tcl,$(STAGE_DIR)/5_2_route.log)
	@grep -E "Number of violations|DRT-0199" $(STAGE_DIR)/5_2_route.log | tail -n 1

# repair on the routed parasitics and a detailed route of the touched nets
eco: $(STAGE_DIR)/5_3_eco.odb

$(STAGE_DIR)/5_3_eco.odb: $(STAGE_DIR)/5_2_route.odb \
    $(call stamps,$(OPENROAD_COMMON) flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_timing.tcl flow/villena_tmu/detail.tcl flow/villena_tmu/eco.tcl flow/lib/report.tcl)
	$(call run_stage,$(FLOW_ENV) EXTRACT_DB=$< EXTRACT_SPEF=$(STAGE_DIR)/5_3_eco_routed.spef \
	  $(OPENROAD) flow/lib/extract.tcl,$(STAGE_DIR)/5_3_eco_extract.log)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/eco.tcl,$(STAGE_DIR)/5_3_eco.log)
	@grep -E "FLW-0100|DRT-0199" $(STAGE_DIR)/5_3_eco.log | tail -n 2

final: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds

$(STAGE_DIR)/6_final.odb: $(STAGE_DIR)/5_3_eco.odb $(call stamps,$(OPENROAD_COMMON) flow/lib/finish.tcl flow/lib/report.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/finish.tcl,$(STAGE_DIR)/6_final.log)
	@cat $(STAGE_DIR)/reports/6_final_metrics.txt

# The layer properties list the LEFs relative to the DEF's folder, so the GDS is streamed from there.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

gds: $(STAGE_DIR)/6_final.gds

$(STAGE_DIR)/klayout.lyt: $(PLATFORM_DIR)/.done $(call stamps,flow/flow.mk)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(GDS_LEFS) --reference-dir $(STAGE_DIR)

# the kit's fakeram macros have no layout, so their cells stay empty
$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/klayout.lyt
	$(call run_stage,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(FLOW_BLOCK) \
	  -rd in_def=$(STAGE_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(STAGE_DIR)/6_final_gds.log)
	@if grep -q "ERROR" $(STAGE_DIR)/6_final_gds.log; then tail -n 20 $(STAGE_DIR)/6_final_gds.log; rm -f $@; exit 1; fi

# Hand-off views for chip integration: abstract LEF, netlist, SDC by mode and pin order, then a timing model for
# each corner, each in a session of its own, and the static IR report of the sign-off run. The GDS and the
# extraction are linked in beside them. The kit's extraction rules hold one corner, so the three SPEF files are
# one extraction under each corner's name.
HANDOFF_VIEWS := abstract ss tt ff
HANDOFF_DIR := $(STAGE_DIR)/handoff
handoff: $(addprefix $(HANDOFF_DIR)/.,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/$(FLOW_BLOCK)_ir.rpt
	ln -f $(STAGE_DIR)/6_final.gds $(HANDOFF_DIR)/$(FLOW_BLOCK).gds
	for corner in ss tt ff; do ln -f $(STAGE_DIR)/6_final.spef $(HANDOFF_DIR)/$(FLOW_BLOCK)_$$corner.spef; done
	@ls $(HANDOFF_DIR)

$(HANDOFF_DIR)/.%: $(STAGE_DIR)/6_final.odb $(call stamps,$(OPENROAD_COMMON) flow/lib/handoff.tcl)
	@mkdir -p $(@D)
	$(call run_stage,$(FLOW_ENV) HANDOFF_VIEW=$* $(OPENROAD) flow/lib/handoff.tcl,$(STAGE_DIR)/handoff_$*.log)
	@touch $@

$(HANDOFF_DIR)/$(FLOW_BLOCK)_ir.rpt: FORCE
	@mkdir -p $(@D)
	tclsh flow/lib/ir_report.tcl $(BUILD)/signoff/whole/ir $@
	@cat $@

# The views opened in fresh sessions with the platform only, as the parent's team reads them, one corner each.
handoff-open: handoff
	@for corner in ss tt ff; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$$corner \
	    $(OPENROAD) tests/handoff/open_views.tcl > $(HANDOFF_DIR)/open_$$corner.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/open_$$corner.log; exit 1; }; \
	  grep -E "^(abstract|timing model|netlist):|^wns|^tns" $(HANDOFF_DIR)/open_$$corner.log; \
	done

# The committed pin order (handoff/) is this generated file; sign-off's rebuilt check holds the two equal.
pin-order: $(HANDOFF_DIR)/.abstract
	cp $(HANDOFF_DIR)/$(FLOW_BLOCK)_pins.csv handoff/$(FLOW_BLOCK)_pins.csv

$(STAGE_DIR)/%.png: $(STAGE_DIR)/%.odb $(call stamps,flow/lib/image.tcl)
	$(call run_stage,$(FLOW_ENV) IMAGE_DB=$*.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -no_splash flow/lib/image.tcl,$(STAGE_DIR)/$*_image.log)

# static drop at the typical corner, with the macros at full power
drop: $(STAGE_DIR)/3_place.odb $(call stamps,flow/lib/drop.tcl)
	$(call run_stage,$(FLOW_ENV) $(OPENROAD) flow/lib/drop.tcl,$(STAGE_DIR)/3_place_drop.log)
	@grep -E "Net  |Total power|Percentage drop" $(STAGE_DIR)/3_place_drop.log

# The checks judge the placed design, or the legal global placement where CI stops.
CHECK_STAGE ?= 3_place
CHECK_DB := $(STAGE_DIR)/$(CHECK_STAGE).odb

early: $(CHECK_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB)

check-floorplan: $(CHECK_DB)
	$(call run_stage,$(FLOW_ENV) CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(STAGE_DIR)/2_floorplan.odb $(OPENROAD) flow/lib/check_floorplan.tcl,$(STAGE_DIR)/check_floorplan.log)
	@grep "^check-floorplan:" $(STAGE_DIR)/check_floorplan.log
	$(call run_stage,$(FLOW_ENV) CHECK_DB=$(CHECK_DB) BROKEN_DB=$(STAGE_DIR)/broken_floorplan.odb \
	  $(OPENROAD) tests/cases/floorplan_broken.tcl,$(STAGE_DIR)/floorplan_broken.log)
	@if $(FLOW_ENV) CHECK_DB=$(STAGE_DIR)/broken_floorplan.odb FLOORPLAN_DB=$(STAGE_DIR)/2_floorplan.odb $(OPENROAD) flow/lib/check_floorplan.tcl \
	    > $(STAGE_DIR)/check_broken.log 2>&1; then \
	  echo "check-floorplan passed a database with a flipped macro and a moved pin"; exit 1; fi
	@grep -q "FLW-0061" $(STAGE_DIR)/check_broken.log && grep -q "FLW-0062" $(STAGE_DIR)/check_broken.log || \
	  { echo "check-floorplan failed the broken database for another reason"; tail -n 20 $(STAGE_DIR)/check_broken.log; exit 1; }
	@echo "check-floorplan rejects the broken copy"

# Checks of the finished layout, on 6_final unless another stage is named. They run on at most CHECK_THREADS threads.
.PHONY: scan-shift test-scan-broken check-final clock-report
FINAL_STAGE ?= 6_final
FINAL_DB := $(STAGE_DIR)/$(FINAL_STAGE).odb
CHECK_THREADS ?= 4
CHECK_ENV := $(FLOW_ENV) THREADS=$(CHECK_THREADS) SCAN_JOBS=$(CHECK_THREADS)

scan-shift: $(FINAL_DB) $(PLATFORM_DIR)/.done
	@$(CHECK_ENV) flow/lib/scan_shift.sh $(FINAL_DB) $(STAGE_DIR)/scan_shift/$(FINAL_STAGE)

# A cut scan input must stop the trace, and a scan enable tied low must fail the shift.
SCAN_BROKEN_DIR := $(STAGE_DIR)/scan_broken

test-scan-broken: $(FINAL_DB) $(PLATFORM_DIR)/.done
	@mkdir -p $(SCAN_BROKEN_DIR)
	$(call run_stage,$(CHECK_ENV) CHECK_DB=$(FINAL_DB) BROKEN_DIR=$(SCAN_BROKEN_DIR) \
	  $(OPENROAD) tests/cases/scan_broken.tcl,$(SCAN_BROKEN_DIR)/broken.log)
	@for copy in link enable; do \
	  if $(CHECK_ENV) flow/lib/scan_shift.sh $(SCAN_BROKEN_DIR)/$$copy.odb $(SCAN_BROKEN_DIR)/$$copy \
	      > $(SCAN_BROKEN_DIR)/$$copy.log 2>&1; then \
	    echo "scan-shift passed the $$copy copy"; exit 1; fi; \
	done
	@grep -q "FLW-0082" $(SCAN_BROKEN_DIR)/link/trace.log || \
	  { echo "scan-shift failed the cut link for another reason"; tail -n 20 $(SCAN_BROKEN_DIR)/link.log; exit 1; }
	@grep -q "^FAIL scan-shift: 1 of" $(SCAN_BROKEN_DIR)/enable/shift.log || \
	  { echo "scan-shift failed the tied enable for another reason"; tail -n 20 $(SCAN_BROKEN_DIR)/enable.log; exit 1; }
	@grep -h "FLW-0082\|^scan-shift: chain.* [1-9][0-9]* mismatches\|^FAIL" $(SCAN_BROKEN_DIR)/link/trace.log $(SCAN_BROKEN_DIR)/enable/shift.log
	@echo "test-scan-broken: scan-shift rejects both broken copies"

# utilization, SLVT share, macros, pin sides, layers and chains of the routed layout
check-final: $(FINAL_DB)
	$(call run_stage,$(CHECK_ENV) CHECK_DB=$(FINAL_DB) FLOORPLAN_DB=$(STAGE_DIR)/2_floorplan.odb CHECK_ROUTED=1 \
	  $(OPENROAD) flow/lib/check_floorplan.tcl,$(STAGE_DIR)/check_$(FINAL_STAGE).log)
	@grep "^check-final:" $(STAGE_DIR)/check_$(FINAL_STAGE).log

# Insertion delay and skew of each clock, one corner at a time. The final stage's own extraction is read where it
# left one beside its database.
CLOCK_REPORT := $(STAGE_DIR)/reports/$(FINAL_STAGE)_clocks.txt

clock-report: $(FINAL_DB) $(PLATFORM_DIR)/.done
	@mkdir -p $(dir $(CLOCK_REPORT))
	@rm -f $(CLOCK_REPORT) $(CLOCK_REPORT).partial
	@for corner in ss tt ff; do \
	  $(CHECK_ENV) CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORT).partial \
	    CLOCK_SPEF=$(STAGE_DIR)/$(FINAL_STAGE).spef $(OPENROAD) flow/lib/clock_report.tcl \
	    > $(STAGE_DIR)/clock_report_$$corner.log 2>&1 || { tail -n 20 $(STAGE_DIR)/clock_report_$$corner.log; exit 1; }; \
	done
	@mv $(CLOCK_REPORT).partial $(CLOCK_REPORT)
	@cat $(CLOCK_REPORT)

# The withdrawn macro must synthesize against the kit as shipped and fail against the project's platform.
WITHDRAWN_DIR := $(BUILD)/withdrawn_macro
WITHDRAWN_ENV := BLOCK_DIR=flow/$(FLOW_BLOCK) FLOW_DIR=flow THREADS=1 TOP=withdrawn_macro RTL_FILES=tests/cases/withdrawn_macro.sv

test-withdrawn: $(PLATFORM_DIR)/.done $(STOCK_PLATFORM_DIR)/.done
	@mkdir -p $(WITHDRAWN_DIR)/stock $(WITHDRAWN_DIR)/project
	$(call run_stage,$(WITHDRAWN_ENV) PLATFORM_DIR=$(STOCK_PLATFORM_DIR) STAGE_DIR=$(WITHDRAWN_DIR)/stock \
	  yosys -c flow/lib/synth.tcl,$(WITHDRAWN_DIR)/stock.log)
	@grep -q "fakeram_256x64" $(WITHDRAWN_DIR)/stock/1_synth.v
	@if $(WITHDRAWN_ENV) PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(WITHDRAWN_DIR)/project \
	    yosys -c flow/lib/synth.tcl > $(WITHDRAWN_DIR)/project.log 2>&1; then \
	  echo "the withdrawn fakeram_256x64 synthesized against the project's platform"; exit 1; fi
	@grep -q "unknown module 'fakeram_256x64'" $(WITHDRAWN_DIR)/project.log || \
	  { echo "synthesis failed for another reason"; tail -n 20 $(WITHDRAWN_DIR)/project.log; exit 1; }
	@echo "test-withdrawn: fakeram_256x64 is refused by the project's platform"

# CI stops after global placement: the repairs take about eight minutes at this size and judge nothing new.
ci-flow: test-withdrawn
	$(MAKE) check-floorplan early CHECK_STAGE=3_1_global_place
