VALONGO_PIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VALONGO_PIM_FLOW := $(VALONGO_PIM_ROOT)/flow/valongo_pim
VALONGO_PIM_BUILD ?= $(VALONGO_PIM_ROOT)/build/valongo_pim
VALONGO_PIM_LANE_VIEWS ?= $(VALONGO_PIM_ROOT)/build/pim_lane/views
# Pinned, so that a rebuild at any SIGNOFF_CORES gives the same synthesis.
override VALONGO_PIM_CORES := 6

# The lane is read as a macro, so its RTL stays out of the top's synthesis.
VALONGO_PIM_RTL ?= $(addprefix $(VALONGO_PIM_ROOT)/rtl/, pim_pkg.sv valongo_pim.sv pim_channel_if.sv \
  pim_beat_queue.sv pim_dispatch_fifo.sv pim_sequencer.sv pim_bcast_station.sv pim_reset_pipe.sv \
  pim_drain_station.sv pim_merge_fifo.sv pim_wr_skid.sv pim_regs.sv pim_ahb_slave.sv pim_status.sv \
  pim_sync.sv pim_clock_gate.sv)
VALONGO_PIM_LANE_FILES = $(VALONGO_PIM_LANE_VIEWS)/pim_lane.lef $(VALONGO_PIM_LANE_VIEWS)/pim_lane_slow.lib
VALONGO_PIM_COMMON = $(VALONGO_PIM_FLOW)/session.tcl $(VALONGO_PIM_ROOT)/flow/constraints/valongo_pim.sdc $(VALONGO_PIM_LANE_FILES) \
  $(VALONGO_PIM_LANE_VIEWS)/pim_lane_insertion.txt
VALONGO_PIM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
VALONGO_PIM_OPENROAD = cd $(VALONGO_PIM_ROOT) && BUILD_DIR=$(VALONGO_PIM_BUILD) LANE_VIEWS=$(VALONGO_PIM_LANE_VIEWS) openroad -no_init -exit

.PHONY: valongo_pim-synth valongo_pim-place valongo_pim-check valongo_pim-image valongo_pim-clean valongo_pim-force

valongo_pim-synth: $(VALONGO_PIM_BUILD)/1_synth.v
valongo_pim-place: $(VALONGO_PIM_BUILD)/3_4_detail_place.odb

# A stage reruns when the content of its inputs changes. Each stamp holds their hash and is only rewritten
# when that hash differs, so a rebuilt but identical input costs nothing downstream.
define valongo_pim_stamp
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out valongo_pim-force,$^) | sed 's|$(VALONGO_PIM_ROOT)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line to override it.
$(VALONGO_PIM_BUILD)/1_synth.stamp: $(VALONGO_PIM_RTL) $(VALONGO_PIM_FLOW)/config.mk $(VALONGO_PIM_ROOT)/flow/constraints/valongo_pim.sdc $(VALONGO_PIM_LANE_FILES) valongo_pim-force
	$(valongo_pim_stamp)

$(VALONGO_PIM_BUILD)/1_synth.v: $(VALONGO_PIM_BUILD)/1_synth.stamp
	mkdir -p $(VALONGO_PIM_BUILD)/logs $(VALONGO_PIM_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(VALONGO_PIM_FLOW)/config.mk WORK_HOME=$(VALONGO_PIM_BUILD)/orfs \
	  NUM_CORES=$(VALONGO_PIM_CORES) LANE_VIEWS=$(VALONGO_PIM_LANE_VIEWS) TOP_RTL="$(VALONGO_PIM_RTL)" \
	  DONT_USE_CELLS="$(VALONGO_PIM_DONT_USE)" clean_synth synth > $(VALONGO_PIM_BUILD)/logs/1_synth.log 2>&1
	cp $(VALONGO_PIM_BUILD)/orfs/results/asap7/valongo_pim/base/1_2_yosys.v $@
	cp $(VALONGO_PIM_BUILD)/orfs/reports/asap7/valongo_pim/base/synth_stat.txt $(VALONGO_PIM_BUILD)/reports/synth_stat.txt

# OPENROAD STAGES
# $(1) stage, $(2) its script, $(3) the previous stage's result
define valongo_pim_stage
$(VALONGO_PIM_BUILD)/$(1).stamp: $(3) $(VALONGO_PIM_FLOW)/$(2).tcl $(VALONGO_PIM_COMMON) valongo_pim-force
	$$(valongo_pim_stamp)

$(VALONGO_PIM_BUILD)/$(1).odb: $(VALONGO_PIM_BUILD)/$(1).stamp
	mkdir -p $(VALONGO_PIM_BUILD)/logs
	$(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/$(2).tcl > $(VALONGO_PIM_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -20 $(VALONGO_PIM_BUILD)/logs/$(1).log; false)
endef

$(eval $(call valongo_pim_stage,2_1_floorplan,floorplan,$(VALONGO_PIM_BUILD)/1_synth.v))
$(eval $(call valongo_pim_stage,2_2_pins,pins,$(VALONGO_PIM_BUILD)/2_1_floorplan.odb))
$(eval $(call valongo_pim_stage,2_3_pdn,pdn,$(VALONGO_PIM_BUILD)/2_2_pins.odb))
$(eval $(call valongo_pim_stage,2_4_scan_swap,scan_swap,$(VALONGO_PIM_BUILD)/2_3_pdn.odb))
$(eval $(call valongo_pim_stage,3_1_global_place,global_place,$(VALONGO_PIM_BUILD)/2_4_scan_swap.odb))
$(eval $(call valongo_pim_stage,3_2_scan_chains,scan_chains,$(VALONGO_PIM_BUILD)/3_1_global_place.odb))
$(eval $(call valongo_pim_stage,3_3_resize,resize,$(VALONGO_PIM_BUILD)/3_2_scan_chains.odb))
$(eval $(call valongo_pim_stage,3_4_detail_place,detail_place,$(VALONGO_PIM_BUILD)/3_3_resize.odb))

# CLOCK TREE TO FINAL
# These stages load both corners, so they also follow the fast view and the lane's insertion delay.
VALONGO_PIM_TREE_FILES = $(VALONGO_PIM_FLOW)/stage_report.tcl $(VALONGO_PIM_LANE_VIEWS)/pim_lane_fast.lib \
  $(VALONGO_PIM_LANE_VIEWS)/pim_lane_insertion.txt
VALONGO_PIM_LANE_GDS ?= $(VALONGO_PIM_ROOT)/build/pim_lane/final.gds
VALONGO_PIM_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: valongo_pim-cts valongo_pim-grt valongo_pim-route valongo_pim-final

valongo_pim-cts: $(VALONGO_PIM_BUILD)/4_2_cts_repair.odb
valongo_pim-grt: $(VALONGO_PIM_BUILD)/5_1_global_route.odb
valongo_pim-route: $(VALONGO_PIM_BUILD)/5_4_fill.odb
valongo_pim-final: $(VALONGO_PIM_BUILD)/final.odb $(VALONGO_PIM_BUILD)/final.gds

$(eval $(call valongo_pim_stage,4_1_cts,cts,$(VALONGO_PIM_BUILD)/3_4_detail_place.odb $(VALONGO_PIM_TREE_FILES)))
$(eval $(call valongo_pim_stage,4_2_cts_repair,cts_repair,$(VALONGO_PIM_BUILD)/4_1_cts.odb $(VALONGO_PIM_TREE_FILES)))
$(eval $(call valongo_pim_stage,5_1_global_route,global_route,$(VALONGO_PIM_BUILD)/4_2_cts_repair.odb $(VALONGO_PIM_TREE_FILES)))
$(eval $(call valongo_pim_stage,5_2_detail_route,detail_route,$(VALONGO_PIM_BUILD)/5_1_global_route.odb $(VALONGO_PIM_TREE_FILES)))

# CLOCK BALANCE ON THE ROUTE
# Each clock gate's registers and each lane's clk pin against the register mean on the route's own
# extraction: padding out or in, a gate fed one tree stage up, a detour for an early lane; the die is
# routed again along the detailed route's guides.
.PHONY: valongo_pim-clock-eco
valongo_pim-clock-eco: $(VALONGO_PIM_BUILD)/5_3_clock.odb
$(eval $(call valongo_pim_stage,5_3_clock,clock_eco,$(VALONGO_PIM_BUILD)/5_2_detail_route.odb $(VALONGO_PIM_FLOW)/route_lib.tcl $(VALONGO_PIM_FLOW)/lane_lib.tcl $(VALONGO_PIM_TREE_FILES)))

# ECO ON THE ROUTED DATABASE
# On the route's own extraction: the lanes' clock branches to LVT with a detour for each lane still
# early, threshold-voltage swaps (the lanes' clock branches, hold, setup), clock edits (a register leaf fed across the keep-out, a leaf over the clock slew limit, a late
# branch's distant buffer), then buffer repair of slew, setup and hold, an incremental route of the
# nets touched and the detailed router (runs/valongo_pim/eco.rst).
.PHONY: valongo_pim-eco
valongo_pim-eco: $(VALONGO_PIM_BUILD)/5_3_eco.odb
$(eval $(call valongo_pim_stage,5_3_eco,eco,$(VALONGO_PIM_BUILD)/5_3_clock.odb $(VALONGO_PIM_FLOW)/lane_lib.tcl $(VALONGO_PIM_TREE_FILES)))
# A second round of hold repair on the ECO route's own extraction: buffers on failing hold paths become
# delay cells of their own width, no cell is added or moved, and the whole die is routed again along the
# same guides (runs/valongo_pim/eco.rst).
.PHONY: valongo_pim-eco-hold
valongo_pim-eco-hold: $(VALONGO_PIM_BUILD)/5_3_eco_hold.odb
$(eval $(call valongo_pim_stage,5_3_eco_hold,eco_hold,$(VALONGO_PIM_BUILD)/5_3_eco.odb $(VALONGO_PIM_TREE_FILES)))
# Nets named in the second round's last router markers are routed again on their own (runs/valongo_pim/eco.rst).
$(eval $(call valongo_pim_stage,5_3_route_clean,route_clean,$(VALONGO_PIM_BUILD)/5_3_eco_hold.odb))
# On the clean route's own extraction, drivers of nets over the slew limit become LVT twins, cells on
# setup paths under 3 ps LVT twins and cells on hold paths still under 3 ps RVT twins, which change no
# wire (runs/valongo_pim/eco.rst).
$(eval $(call valongo_pim_stage,5_3_vt_trim,vt_trim,$(VALONGO_PIM_BUILD)/5_3_route_clean.odb $(VALONGO_PIM_FLOW)/route_lib.tcl $(VALONGO_PIM_FLOW)/trim_lib.tcl $(VALONGO_PIM_TREE_FILES)))
# Nets still over the slew limit after the trim get a repeater halfway along their own route; the nets
# of the repeaters and of the cells beside them get new guides, and the whole die is routed again
# along its guides (runs/valongo_pim/eco.rst).
$(eval $(call valongo_pim_stage,5_3_slew_split,slew_split,$(VALONGO_PIM_BUILD)/5_3_vt_trim.odb $(VALONGO_PIM_FLOW)/route_lib.tcl $(VALONGO_PIM_FLOW)/trim_lib.tcl $(VALONGO_PIM_TREE_FILES)))
# The last slew misses: LVT twins, larger scan flops and repeaters; cells on paths into the lanes'
# inputs under 60 ps at SS become LVT; the nets of the split's last router markers are routed again
# with guides off the keep-out's edge; then a hold trim (runs/valongo_pim/eco.rst).
$(eval $(call valongo_pim_stage,5_3_slew_fix,slew_fix,$(VALONGO_PIM_BUILD)/5_3_slew_split.odb $(VALONGO_PIM_FLOW)/route_lib.tcl $(VALONGO_PIM_FLOW)/trim_lib.tcl $(VALONGO_PIM_TREE_FILES)))
# Lane clock branches: LVT, a detour of two BUFx16f for each lane early at either corner, direct
# repeater chains for paths and slew pins whose nets run far off their way (path_lib.tcl), then padding
# stages on the route's own extraction (runs/valongo_pim/clock.rst, Detour trial), and the trim's setup
# and hold swaps on the last route.
$(eval $(call valongo_pim_stage,5_3_lane_clock,lane_clock,$(VALONGO_PIM_BUILD)/5_3_slew_fix.odb $(VALONGO_PIM_FLOW)/route_lib.tcl $(VALONGO_PIM_FLOW)/trim_lib.tcl $(VALONGO_PIM_FLOW)/lane_lib.tcl $(VALONGO_PIM_FLOW)/path_lib.tcl $(VALONGO_PIM_TREE_FILES)))
$(eval $(call valongo_pim_stage,5_4_fill,fill,$(VALONGO_PIM_BUILD)/5_3_lane_clock.odb))

# The final stage writes the database, DEF, netlist, SDC and SPEF together.
$(VALONGO_PIM_BUILD)/final.stamp: $(VALONGO_PIM_BUILD)/5_4_fill.odb $(VALONGO_PIM_FLOW)/final.tcl $(VALONGO_PIM_COMMON) \
  $(VALONGO_PIM_TREE_FILES) valongo_pim-force
	$(valongo_pim_stamp)

$(VALONGO_PIM_BUILD)/final.odb: $(VALONGO_PIM_BUILD)/final.stamp
	$(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/final.tcl > $(VALONGO_PIM_BUILD)/logs/6_final.log 2>&1 \
	  || (tail -20 $(VALONGO_PIM_BUILD)/logs/6_final.log; false)

$(VALONGO_PIM_BUILD)/final.def $(VALONGO_PIM_BUILD)/final.v $(VALONGO_PIM_BUILD)/final.sdc $(VALONGO_PIM_BUILD)/final.spef: \
  $(VALONGO_PIM_BUILD)/final.odb
	test -f $@

# GDS
# The lane's GDS holds its memories as empty cells, because the kit has no layout for them.
$(VALONGO_PIM_BUILD)/final.gds: $(VALONGO_PIM_BUILD)/final.def $(VALONGO_PIM_ROOT)/flow/scripts/write_gds.py \
  $(VALONGO_PIM_LANE_GDS) $(VALONGO_PIM_LANE_VIEWS)/pim_lane.lef
	$(PYTHON_EXE) $(VALONGO_PIM_ROOT)/flow/scripts/write_gds.py --def $(VALONGO_PIM_BUILD)/final.def \
	  --tech $(VALONGO_PIM_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(addprefix $(VALONGO_PIM_PLATFORM)/lef/, asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef) $(VALONGO_PIM_LANE_VIEWS)/pim_lane.lef \
	  --gds $(addprefix $(VALONGO_PIM_PLATFORM)/gds/, asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds) \
	    $(VALONGO_PIM_LANE_GDS) \
	  --allow-empty 'fake.*' --top valongo_pim --out $@ > $(VALONGO_PIM_BUILD)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(VALONGO_PIM_BUILD)/logs/6_gds.log; false)

# HAND-OFF VIEWS
# Each timing model comes from a session with one corner loaded, and the shift SDC from one of its own.
# The slow session also writes the abstract and the netlist. The rest are copies of the final stage's files.
VALONGO_PIM_VIEWS = $(VALONGO_PIM_BUILD)/views
VALONGO_PIM_VIEW_CORNERS = slow typical fast
VALONGO_PIM_VIEW_FILES = $(addprefix $(VALONGO_PIM_VIEWS)/valongo_pim, .gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(VALONGO_PIM_VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: valongo_pim-views

# A view that a session or copy leaves missing or empty fails the target.
valongo_pim-views: $(VALONGO_PIM_VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "FAIL views: $$file is missing or empty"; exit 1; }; done
	@echo "PASS views: $(words $^) files in $(VALONGO_PIM_VIEWS)"

$(VALONGO_PIM_BUILD)/views.stamp: $(VALONGO_PIM_BUILD)/final.odb $(VALONGO_PIM_BUILD)/final.spef $(VALONGO_PIM_FLOW)/views.tcl \
  $(VALONGO_PIM_COMMON) $(VALONGO_PIM_ROOT)/flow/constraints/valongo_pim_shift.sdc \
  $(foreach corner,$(VALONGO_PIM_VIEW_CORNERS),$(VALONGO_PIM_LANE_VIEWS)/pim_lane_$(corner).lib) valongo_pim-force
	$(valongo_pim_stamp)

# $(1) corner, $(2) mode, $(3) file written
define valongo_pim_view
$(VALONGO_PIM_VIEWS)/$(3): $(VALONGO_PIM_BUILD)/views.stamp
	mkdir -p $(VALONGO_PIM_BUILD)/logs
	export VIEW_CORNER=$(1) VIEW_MODE=$(2) && $(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/views.tcl \
	  > $(VALONGO_PIM_BUILD)/logs/7_views_$(1)_$(2).log 2>&1 \
	  || (grep -h '^FAIL\|ERROR' $(VALONGO_PIM_BUILD)/logs/7_views_$(1)_$(2).log; false)
endef

$(foreach corner,$(VALONGO_PIM_VIEW_CORNERS),$(eval $(call valongo_pim_view,$(corner),func,valongo_pim_$(corner).lib)))
$(eval $(call valongo_pim_view,slow,shift,valongo_pim_shift.sdc))

$(VALONGO_PIM_VIEWS)/valongo_pim.lef $(VALONGO_PIM_VIEWS)/valongo_pim.v: $(VALONGO_PIM_VIEWS)/valongo_pim_slow.lib
	test -f $@

# ASAP7 has one set of extraction rules, so every corner's SPEF is the one extraction.
$(foreach corner,$(VALONGO_PIM_VIEW_CORNERS),$(VALONGO_PIM_VIEWS)/valongo_pim_$(corner).spef): $(VALONGO_PIM_BUILD)/final.spef
	mkdir -p $(dir $@) && cp $< $@

$(VALONGO_PIM_VIEWS)/valongo_pim.gds: $(VALONGO_PIM_BUILD)/final.gds
	mkdir -p $(dir $@) && cp $< $@

$(VALONGO_PIM_VIEWS)/valongo_pim_func.sdc: $(VALONGO_PIM_BUILD)/final.sdc
	mkdir -p $(dir $@) && cp $< $@

# BUMPS
# Power sources for sign-off, one feed point list a net, from the M9 straps of the grid.
# The sign-off configuration holds a copy of them, which must stay equal to what the grid gives.
.PHONY: valongo_pim-bumps valongo_pim-bumps-check valongo_pim-ir-estimate
valongo_pim-bumps: $(VALONGO_PIM_BUILD)/2_3_pdn.odb $(VALONGO_PIM_FLOW)/bumps.tcl
	$(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/bumps.tcl

valongo_pim-bumps-check: valongo_pim-bumps
	$(PYTHON) $(VALONGO_PIM_ROOT)/scripts/check_bumps.py $(VALONGO_PIM_BUILD)/bumps.toml $(VALONGO_PIM_ROOT)/signoff/valongo_pim.toml

# Static drop of the grid alone, the lanes at their sign-off power, against the top's 1.5%.
valongo_pim-ir-estimate: valongo_pim-bumps
	$(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/ir_estimate.tcl

# CHECKS AND PICTURE
valongo_pim-check: $(VALONGO_PIM_BUILD)/3_4_detail_place.odb
	$(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/check_targets.tcl

valongo_pim-image: $(VALONGO_PIM_BUILD)/3_4_detail_place.odb
	$(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/image.tcl

# Bus stations, crossing repeaters and routed bus lengths as the bus plan quotes them.
.PHONY: valongo_pim-bus-report
BUS_DB ?= $(VALONGO_PIM_BUILD)/final.odb
valongo_pim-bus-report: $(BUS_DB) $(VALONGO_PIM_FLOW)/bus_report.tcl
	mkdir -p $(VALONGO_PIM_BUILD)/reports
	export BUS_DB=$(BUS_DB) && $(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/bus_report.tcl \
	  > $(VALONGO_PIM_BUILD)/reports/bus_report.txt 2>&1 \
	  || (grep -h '^FAIL\|ERROR\|Error' $(VALONGO_PIM_BUILD)/reports/bus_report.txt; false)

valongo_pim-clean:
	rm -rf $(VALONGO_PIM_BUILD)/orfs $(VALONGO_PIM_BUILD)/*.odb $(VALONGO_PIM_BUILD)/*.stamp $(VALONGO_PIM_BUILD)/1_synth.v \
	  $(VALONGO_PIM_BUILD)/final.*

valongo_pim-force:
