# Lane pim_lane: ORFS synthesis, then the project's own OpenROAD stages through placement.
# Every stage is redone when the content of its inputs changes: its stamp holds a hash of
# them and is rewritten only when that hash differs.

PIM_LANE_BUILD ?= build/pim_lane
PIM_LANE_FLOW := flow/pim_lane
# Pinned at the count the routed lane was built with, even against a command-line setting. Global
# placement's parallel sums can change with the thread count, and the synthesis stamp records it.
override PIM_LANE_CORES := 10
PIM_LANE_OPENROAD = LANE_BUILD=$(PIM_LANE_BUILD) openroad -exit -no_init -threads $(PIM_LANE_CORES)
PIM_LANE_SETTINGS := $(PIM_LANE_FLOW)/settings.tcl flow/constraints/pim_lane.sdc

# SYNTHESIS SETTINGS
# The platform sets DONT_USE_CELLS itself, so the full list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
PIM_LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The lane's sources are the ones that its design description lists for sign-off.
PIM_LANE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pim_lane.json"))["files"]))')
PIM_LANE_ORFS := $(PIM_LANE_BUILD)/orfs
PIM_LANE_ORFS_RESULTS := $(PIM_LANE_ORFS)/results/asap7/pim_lane/base
PIM_LANE_SYNTH_COMMAND := $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PIM_LANE_FLOW)/config.mk) WORK_HOME=$(abspath $(PIM_LANE_ORFS)) \
  NUM_CORES=$(PIM_LANE_CORES) DONT_USE_CELLS="$(PIM_LANE_DONT_USE)" \
  VERILOG_FILES="$(abspath rtl/pim_pkg.sv $(filter-out rtl/pim_pkg.sv,$(PIM_LANE_RTL)))"

.PHONY: pim_lane-synth pim_lane-floorplan pim_lane-gpl pim_lane-place pim_lane-report pim_lane-views \
  pim_lane-targets pim_lane-clean pim_lane-force

pim_lane-synth: $(PIM_LANE_BUILD)/1_synth.odb
pim_lane-floorplan: $(PIM_LANE_BUILD)/2_4_scan.odb
pim_lane-place: $(PIM_LANE_BUILD)/3_place.odb $(PIM_LANE_BUILD)/reports/wns.rpt
pim_lane-report: $(PIM_LANE_BUILD)/reports/wns.rpt
pim_lane-views: $(PIM_LANE_BUILD)/views/pim_lane_insertion.txt

# CI: the flow through global placement, which stops on its own checks, then the floorplan
# and scan targets on that database
pim_lane-gpl: $(PIM_LANE_BUILD)/3_1_global_place.odb
	LANE_DB=$(PIM_LANE_BUILD)/3_1_global_place.odb $(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/check_targets.tcl

pim_lane-targets: $(PIM_LANE_BUILD)/3_place.odb
	LANE_DB=$(PIM_LANE_BUILD)/3_place.odb $(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/check_targets.tcl

# STAMPS
# $(1) stamp name, $(2) input files, $(3) extra text that the stage depends on
define pim_lane_stamp
$(PIM_LANE_BUILD)/stamps/$(1).sha1: $(2) pim_lane-force
	@mkdir -p $$(dir $$@)
	@{ echo '$(3)'; sha1sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call pim_lane_stamp,synth,$(PIM_LANE_RTL) $(PIM_LANE_FLOW)/config.mk flow/constraints/pim_lane.sdc,$(PIM_LANE_SYNTH_COMMAND)))
$(eval $(call pim_lane_stamp,floorplan,$(PIM_LANE_BUILD)/1_synth.odb $(PIM_LANE_FLOW)/floorplan.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,macros,$(PIM_LANE_BUILD)/2_1_floorplan.odb $(PIM_LANE_FLOW)/macros.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,pdn,$(PIM_LANE_BUILD)/2_2_macros.odb $(PIM_LANE_FLOW)/pdn.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,scan,$(PIM_LANE_BUILD)/2_3_pdn.odb $(PIM_LANE_FLOW)/scan.tcl flow/scripts/scan_swap.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,global_place,$(PIM_LANE_BUILD)/2_4_scan.odb $(PIM_LANE_FLOW)/global_place.tcl $(PIM_LANE_FLOW)/check_flow.tcl flow/scripts/scan_stitch.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,detail_place,$(PIM_LANE_BUILD)/3_1_global_place.odb $(PIM_LANE_FLOW)/detail_place.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,report,$(PIM_LANE_BUILD)/3_place.odb $(PIM_LANE_FLOW)/report.tcl $(PIM_LANE_SETTINGS)))

# SYNTHESIS
# ORFS judges by dates, so its work folder is cleared first and the result copied out.
$(PIM_LANE_BUILD)/1_synth.odb: $(PIM_LANE_BUILD)/stamps/synth.sha1
	rm -rf $(PIM_LANE_ORFS)
	mkdir -p $(PIM_LANE_BUILD)/logs
	$(PIM_LANE_SYNTH_COMMAND) synth > $(PIM_LANE_BUILD)/logs/1_synth.log 2>&1
	cp $(PIM_LANE_ORFS_RESULTS)/1_2_yosys.v $(PIM_LANE_BUILD)/1_synth.v
	cp $(PIM_LANE_ORFS)/reports/asap7/pim_lane/base/synth_stat.txt $(PIM_LANE_BUILD)/synth_stat.txt
	cp $(PIM_LANE_ORFS_RESULTS)/1_synth.odb $@

# OPENROAD STAGES
# $(1) stage script, $(2) database written, $(3) stamp
define pim_lane_stage
$(PIM_LANE_BUILD)/$(2).odb: $(PIM_LANE_BUILD)/stamps/$(3).sha1
	@mkdir -p $(PIM_LANE_BUILD)/logs
	$(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/$(1).tcl > $(PIM_LANE_BUILD)/logs/$(2).log 2>&1 || { grep -h '^FAIL\|ERROR' $(PIM_LANE_BUILD)/logs/$(2).log; exit 1; }
	@grep -h '^PASS\|^FAIL' $(PIM_LANE_BUILD)/logs/$(2).log || true
endef

$(eval $(call pim_lane_stage,floorplan,2_1_floorplan,floorplan))
$(eval $(call pim_lane_stage,macros,2_2_macros,macros))
$(eval $(call pim_lane_stage,pdn,2_3_pdn,pdn))
$(eval $(call pim_lane_stage,scan,2_4_scan,scan))
$(eval $(call pim_lane_stage,global_place,3_1_global_place,global_place))
$(eval $(call pim_lane_stage,detail_place,3_place,detail_place))

$(PIM_LANE_BUILD)/reports/wns.rpt: $(PIM_LANE_BUILD)/stamps/report.sha1
	$(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/report.tcl > $(PIM_LANE_BUILD)/logs/report.log 2>&1

pim_lane-clean:
	rm -rf $(PIM_LANE_BUILD)

pim_lane-force:

# CLOCK TREE AND GLOBAL ROUTE
# Each stage loads both corners and prints its figures on a STAGE line of its log.
PIM_LANE_TREE_SCRIPTS := $(PIM_LANE_FLOW)/stage_report.tcl $(PIM_LANE_SETTINGS)

.PHONY: pim_lane-cts pim_lane-grt

pim_lane-cts: $(PIM_LANE_BUILD)/4_2_cts_repair.odb
pim_lane-grt: $(PIM_LANE_BUILD)/5_1_global_route.odb

$(eval $(call pim_lane_stamp,cts,$(PIM_LANE_BUILD)/3_place.odb $(PIM_LANE_FLOW)/cts.tcl $(PIM_LANE_TREE_SCRIPTS)))
$(eval $(call pim_lane_stamp,cts_repair,$(PIM_LANE_BUILD)/4_1_cts.odb $(PIM_LANE_FLOW)/cts_repair.tcl $(PIM_LANE_TREE_SCRIPTS)))
$(eval $(call pim_lane_stamp,global_route,$(PIM_LANE_BUILD)/4_2_cts_repair.odb $(PIM_LANE_FLOW)/global_route.tcl $(PIM_LANE_TREE_SCRIPTS)))

$(eval $(call pim_lane_stage,cts,4_1_cts,cts))
$(eval $(call pim_lane_stage,cts_repair,4_2_cts_repair,cts_repair))
$(eval $(call pim_lane_stage,global_route,5_1_global_route,global_route))

# DETAILED ROUTE AND FINAL DATABASE
.PHONY: pim_lane-route pim_lane-final pim_lane-gds

pim_lane-route: $(PIM_LANE_BUILD)/5_2_detail_route.odb
pim_lane-final: $(PIM_LANE_BUILD)/final.odb
pim_lane-gds: $(PIM_LANE_BUILD)/final.gds

$(eval $(call pim_lane_stamp,detail_route,$(PIM_LANE_BUILD)/5_1_global_route.odb $(PIM_LANE_FLOW)/detail_route.tcl $(PIM_LANE_TREE_SCRIPTS)))
# The ECO sizes cells on the extracted route for the last few picoseconds and routes the touched nets again.
$(eval $(call pim_lane_stamp,extract,$(PIM_LANE_BUILD)/5_2_detail_route.odb $(PIM_LANE_FLOW)/extract.tcl $(PIM_LANE_SETTINGS)))
$(eval $(call pim_lane_stamp,eco,$(PIM_LANE_BUILD)/5_2_detail_route.odb $(PIM_LANE_BUILD)/5_2_detail_route.spef $(PIM_LANE_FLOW)/eco.tcl $(PIM_LANE_TREE_SCRIPTS)))
$(eval $(call pim_lane_stamp,final,$(PIM_LANE_BUILD)/5_3_eco.odb $(PIM_LANE_FLOW)/final.tcl $(PIM_LANE_TREE_SCRIPTS)))

$(eval $(call pim_lane_stage,detail_route,5_2_detail_route,detail_route))
$(PIM_LANE_BUILD)/5_2_detail_route.spef: $(PIM_LANE_BUILD)/stamps/extract.sha1
	$(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/extract.tcl > $(PIM_LANE_BUILD)/logs/5_2_extract.log 2>&1 \
	  || { tail -20 $(PIM_LANE_BUILD)/logs/5_2_extract.log; exit 1; }

$(eval $(call pim_lane_stage,eco,5_3_eco,eco))
$(eval $(call pim_lane_stage,final,final,final))

# HAND-OFF VIEWS
# Timing models come from the routed lane, one corner a session. CI builds them from the placed lane
# instead (PIM_LANE_VIEW_STAGE = place), as estimates for the top's placement.
PIM_LANE_VIEW_STAGE ?= final
PIM_LANE_VIEW_SOURCE = $(if $(filter place,$(PIM_LANE_VIEW_STAGE)),$(PIM_LANE_BUILD)/3_place.odb,$(PIM_LANE_BUILD)/final.odb)

$(eval $(call pim_lane_stamp,views,$(PIM_LANE_VIEW_SOURCE) $(PIM_LANE_FLOW)/views.tcl $(PIM_LANE_SETTINGS),$(PIM_LANE_VIEW_STAGE)))

define pim_lane_view
$(PIM_LANE_BUILD)/views/pim_lane_$(2).lib: $(PIM_LANE_BUILD)/stamps/views.sha1
	LANE_CORNER=$(1) LANE_VIEW_STAGE=$(PIM_LANE_VIEW_STAGE) $(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/views.tcl > $(PIM_LANE_BUILD)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(PIM_LANE_BUILD)/logs/views_$(2).log; exit 1; }
endef

$(eval $(call pim_lane_view,SS,slow))
$(eval $(call pim_lane_view,FF,fast))
$(eval $(call pim_lane_view,TT,typical))

$(PIM_LANE_BUILD)/views/pim_lane_insertion.txt: $(PIM_LANE_BUILD)/views/pim_lane_slow.lib $(PIM_LANE_BUILD)/views/pim_lane_fast.lib $(PIM_LANE_BUILD)/views/pim_lane_typical.lib
	cat $(PIM_LANE_BUILD)/views/insertion_slow.txt $(PIM_LANE_BUILD)/views/insertion_fast.txt > $@
	if [ "$(PIM_LANE_VIEW_STAGE)" = final ]; then \
	  cp $(PIM_LANE_BUILD)/final.v $(PIM_LANE_BUILD)/final.spef $(PIM_LANE_BUILD)/views/ && \
	  cp flow/constraints/pim_lane.sdc flow/constraints/pim_lane_budgets.sdc $(PIM_LANE_BUILD)/views/; fi

# GDS
# The kit has no layout for the memories, so they stay empty cells under their LEF names.
PIM_LANE_PLATFORM = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python

$(PIM_LANE_BUILD)/final.gds: $(PIM_LANE_BUILD)/final.odb flow/scripts/write_gds.py
	$(PYTHON_EXE) flow/scripts/write_gds.py --def $(PIM_LANE_BUILD)/final.def \
	  --tech $(PIM_LANE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(addprefix $(PIM_LANE_PLATFORM)/lef/, asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef) \
	  --gds $(addprefix $(PIM_LANE_PLATFORM)/gds/, asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds) \
	  --allow-empty 'fake.*' --top pim_lane --out $@ > $(PIM_LANE_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(PIM_LANE_BUILD)/logs/final_gds.log; exit 1; }

# PICTURE
.PHONY: pim_lane-image
pim_lane-image: $(PIM_LANE_BUILD)/final.odb
	$(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/image.tcl
