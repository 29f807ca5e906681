# Place and route of hagfish_chr with laypnr

PROJECT_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
PNR_NUM_CORES ?= 8
PNR_WORK      ?= $(PROJECT_ROOT)/build/hagfish_chr/pnr
PNR_NETLIST   ?= $(PROJECT_ROOT)/build/hagfish_chr/synth/hagfish_chr.v
PNR_SDC       ?= $(PROJECT_ROOT)/constraints/func.sdc
PNR_SHIFT_SDC ?= $(PROJECT_ROOT)/constraints/shift.sdc
PNR_CONFIG    ?= $(PROJECT_ROOT)/flow/config.mk
PNR_HOOKS      = $(PROJECT_ROOT)/flow

PNR_RESULTS = $(PNR_WORK)/results/asap7/hagfish_chr/base

# Every stage goes through the stock flow with laypnr in place of openroad. The flow's own
# dependencies would run synthesis again on each call, so the stages are chained here by
# their databases and each one is called by its do- target.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_CONFIG) \
	WORK_HOME=$(PNR_WORK) \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(shell command -v laypnr) \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC) \
	FUNCTIONAL_SDC=$(PNR_SDC) \
	SHIFT_SDC=$(PNR_SHIFT_SDC) \
	NUM_CORES=$(PNR_NUM_CORES) \
	CTS_TOOL_ARGS="$(PNR_CTS_ARGS)"

# The tree builder's own options: skew bounded so that none is spent on data paths, the
# leaves' slew at SS, and copies of the register clock gates allowed. The bound also shapes
# the upper levels, and the clock tree hook needs a tree well before its aim of 295 ps, so
# that a delay buffer stands between the test clock mux and the root (skew plan, Balancing
# the register tree). On the placement of commit d07e0e4 the bound of 40 ps gave a register
# mean of 298.5 ps and 25 ps gave 276.8 ps. On that of commit f8d9189, 25 ps gave 293.8 ps,
# with no room for the buffer, and 30 ps gave 266.3 ps, but its routed tree put head loop
# sinks 24 ps and port registers 3 ps beyond their limits, where 25 ps came within 0.1 ps.
# On that of commit dfb248f, 20 and 25 ps gave a tree 351 to 387 ps long with 11 levels,
# whose routed port registers came 44 ps after their window; 29 ps and more gave 305 to 340
# ps, with one east branch 35 ps after the mean; 26 to 28 ps gave 313 to 337 ps.
PNR_CTS_ARGS = -max_skew 27 -useful_skew 0 -max_slew 60 -clone_clock_gates

# The builder's options are an input of the clock tree stage: a file holds them, written
# again only when they change, so that its content stamp redoes the stage
PNR_CTS_ARGS_FILE = $(PNR_WORK)/cts_args.txt
$(shell mkdir -p $(PNR_WORK) && (printf '%s\n' '$(PNR_CTS_ARGS)' | cmp -s - $(PNR_CTS_ARGS_FILE) || printf '%s\n' '$(PNR_CTS_ARGS)' > $(PNR_CTS_ARGS_FILE)))

LAYOUT_DIR = $(PROJECT_ROOT)/build/hagfish_chr/layout

.PHONY: pnr-synth pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-final pnr-def pnr-check pnr-check-clock pnr-check-clock-slew pnr-check-constraints pnr-check-cells pnr-timing pnr-picture pnr-picture-routed pnr-clean
pnr-synth:     $(PNR_RESULTS)/1_synth.odb
pnr-floorplan: $(PNR_RESULTS)/2_floorplan.odb
pnr-place:     $(PNR_RESULTS)/3_place.odb
pnr-cts:       $(PNR_RESULTS)/4_cts.odb
pnr-grt:       $(PNR_RESULTS)/5_1_grt.odb
pnr-route:     $(PNR_RESULTS)/5_route.odb
pnr-final:     $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v
pnr-def:       $(PNR_RESULTS)/3_place.def

$(PNR_RESULTS)/1_synth.odb: $(call content,$(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG))
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth

$(PNR_RESULTS)/2_1_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(call content,$(PNR_HOOKS)/floorplan.tcl $(PNR_HOOKS)/scan_swap.tcl $(PNR_HOOKS)/fastroute.tcl)
	$(PNR_FLOW) do-2_1_floorplan

$(PNR_RESULTS)/2_2_floorplan_macro.odb: $(PNR_RESULTS)/2_1_floorplan.odb
	$(PNR_FLOW) do-2_2_floorplan_macro

$(PNR_RESULTS)/2_3_floorplan_tapcell.odb: $(PNR_RESULTS)/2_2_floorplan_macro.odb
	$(PNR_FLOW) do-2_3_floorplan_tapcell

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/2_3_floorplan_tapcell.odb $(call content,$(PNR_HOOKS)/pdn.tcl)
	$(PNR_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PNR_RESULTS)/3_2_place_iop.odb: $(PNR_RESULTS)/2_floorplan.odb
	$(PNR_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(PNR_RESULTS)/3_3_place_gp.odb: $(PNR_RESULTS)/3_2_place_iop.odb $(call content,$(PNR_HOOKS)/scan_stitch.tcl)
	$(PNR_FLOW) do-3_3_place_gp

$(PNR_RESULTS)/3_4_place_resized.odb: $(PNR_RESULTS)/3_3_place_gp.odb
	$(PNR_FLOW) do-3_4_place_resized

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_4_place_resized.odb
	$(PNR_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(call content,$(PNR_HOOKS)/pre_cts.tcl $(PNR_HOOKS)/post_cts.tcl $(PNR_HOOKS)/clusters.tcl $(PNR_HOOKS)/modes.tcl $(PNR_SHIFT_SDC) $(PNR_CTS_ARGS_FILE))
	$(PNR_FLOW) do-cts

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(call content,$(PNR_HOOKS)/modes.tcl)
	$(PNR_FLOW) do-5_1_grt

$(PNR_RESULTS)/5_2_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(call content,$(PNR_HOOKS)/route_repair.tcl)
	$(PNR_FLOW) do-5_2_route

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_2_route.odb
	$(PNR_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/5_route.odb
	$(PNR_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) do-gds

# Hand the final views to sign-off under fixed names
$(LAYOUT_DIR)/final.%: $(PNR_RESULTS)/6_final.%
	mkdir -p $(LAYOUT_DIR)
	cp $< $@

$(LAYOUT_DIR)/final.v: $(PNR_RESULTS)/6_final.def
	mkdir -p $(LAYOUT_DIR)
	cp $(PNR_RESULTS)/6_final.v $@

# OpenROAD cannot read the router's database, so the placed design also goes out as DEF.
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(PNR_RESULTS)/write_$*_def.tcl
	laypnr -no_init -exit $(PNR_RESULTS)/write_$*_def.tcl

# Check the placed design against the floorplan and scan targets
pnr-check: $(PNR_RESULTS)/3_place.def
	DEF_FILE=$< FLOW_HOME=$(FLOW_HOME) laypnr -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Check the routed clock tree against the skew plan at SS, and report the same figures at FF
pnr-check-clock: $(LAYOUT_DIR)/final.def
	for corner in SS FF; do \
	  DEF_FILE=$< SPEF_FILE=$(PNR_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) CORNER=$$corner \
	    laypnr -no_init -exit -threads $(PNR_NUM_CORES) $(PROJECT_ROOT)/scripts/check_clock.tcl || exit 1; \
	done

# Check the clock pin slew at TT in both modes, and report it at SS and FF, on the
# extracted routed design
pnr-check-clock-slew: $(LAYOUT_DIR)/final.def
	status=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    DEF_FILE=$< SPEF_FILE=$(PNR_RESULTS)/6_final.spef SDC_FILE=$(PROJECT_ROOT)/constraints/$$mode.sdc \
	      MODE=$$mode CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	      laypnr -no_init -exit -threads $(PNR_NUM_CORES) $(PROJECT_ROOT)/scripts/check_clock_slew.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Check that every path of the routed design in functional mode is constrained or bounded
pnr-check-constraints: $(LAYOUT_DIR)/final.def
	DEF_FILE=$< SDC_FILE=$(PNR_SDC) MODE=func FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads $(PNR_NUM_CORES) $(PROJECT_ROOT)/scripts/check_constraints.tcl

pnr-check-cells: $(LAYOUT_DIR)/final.def
	DEF_FILE=$< FLOW_HOME=$(FLOW_HOME) laypnr -no_init -exit $(PROJECT_ROOT)/scripts/check_cells.tcl

# Report setup timing of the placed design at the slow corner
pnr-timing: $(PNR_RESULTS)/3_place.odb
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_HOOKS)/report_slow.tcl TIMING_STAGE=3_place \
	  TIMING_SDC=$(PNR_SDC) RUN_LOG_NAME_STEM=3_timing_slow

pnr-picture: $(PROJECT_ROOT)/doc/placed.png

$(PROJECT_ROOT)/doc/placed.png: $(PNR_RESULTS)/3_place.def
	DEF_FILE=$< IMAGE_FILE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PNR_HOOKS)/picture.tcl

pnr-picture-routed: $(PROJECT_ROOT)/doc/routed.png

$(PROJECT_ROOT)/doc/routed.png: $(LAYOUT_DIR)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit $(PNR_HOOKS)/picture_routed.tcl

pnr-clean:
	rm -rf $(PNR_WORK)
