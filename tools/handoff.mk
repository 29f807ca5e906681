# Hand-off views of hagfish_chr, written by laypnr

HANDOFF_LAYOUT    ?= $(LAYOUT_DIR)
HANDOFF_SPEF      ?= $(PNR_RESULTS)/6_final.spef
HANDOFF_DIR       ?= $(PROJECT_ROOT)/build/hagfish_chr/handoff
HANDOFF_WORK       = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS    = $(PROJECT_ROOT)/scripts/handoff
HANDOFF_THREADS   ?= 4
HANDOFF_TOLERANCE ?= 5

# The models under check; point one at another file to see the check fail.
HANDOFF_CHECK_SS  ?= $(HANDOFF_DIR)/hagfish_chr_SS.lib
HANDOFF_CHECK_FF  ?= $(HANDOFF_DIR)/hagfish_chr_FF.lib

HANDOFF_DEF  = $(HANDOFF_LAYOUT)/final.def
HANDOFF_GDS  = $(HANDOFF_LAYOUT)/final.gds
HANDOFF_V    = $(HANDOFF_LAYOUT)/final.v
HANDOFF_LAYPNR = laypnr -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ENV  = DEF_FILE=$(HANDOFF_DEF) FLOW_HOME=$(FLOW_HOME) OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK)

HANDOFF_VIEWS = \
	$(HANDOFF_DIR)/hagfish_chr.gds \
	$(HANDOFF_DIR)/hagfish_chr.lef \
	$(HANDOFF_DIR)/hagfish_chr.v \
	$(HANDOFF_DIR)/hagfish_chr_SS.spef \
	$(HANDOFF_DIR)/hagfish_chr_FF.spef \
	$(HANDOFF_DIR)/hagfish_chr_SS.lib \
	$(HANDOFF_DIR)/hagfish_chr_FF.lib \
	$(HANDOFF_DIR)/func.sdc \
	$(HANDOFF_DIR)/shift.sdc \
	$(HANDOFF_DIR)/func_propagated.sdc \
	$(HANDOFF_DIR)/shift_propagated.sdc \
	$(HANDOFF_DIR)/port_latency.csv

.PHONY: handoff handoff-views handoff-check handoff-clean

# Each session takes HANDOFF_THREADS threads, so the sessions run one at a time even under -j.
.NOTPARALLEL: handoff handoff-views handoff-check

handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Run one step with its log, print its progress lines and its time
# $(1) step name, $(2) inputs that must exist, $(3) command
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@for input in $(2); do \
	  if [ ! -s $$input ]; then echo "handoff: $(1) FAILED, no input at $$input"; exit 1; fi; \
	done
	@echo "handoff: $(1)"
	@set -o pipefail; start=$$SECONDS; \
	{ $(3); } 2>&1 | tee $(HANDOFF_WORK)/$(1).log | sed -u -n -E '/^(FAIL|PASS|[A-Za-z_]+: )/s/^/  /p'; \
	status=$$?; \
	echo "handoff: $(1) $$([ $$status -eq 0 ] && echo done || echo FAILED) in $$((SECONDS - start)) s, log in $(HANDOFF_WORK)/$(1).log"; \
	exit $$status
endef

# Copy the layout, the netlist, the flow's parasitics and the constraints
$(HANDOFF_DIR)/hagfish_chr.gds: $(wildcard $(HANDOFF_GDS))
	$(call handoff_step,gds,$(HANDOFF_GDS),cp $(HANDOFF_GDS) $@ && echo "gds: $$(stat -c %s $@) bytes from $(HANDOFF_GDS)")

$(HANDOFF_DIR)/hagfish_chr.v: $(wildcard $(HANDOFF_V))
	$(call handoff_step,netlist,$(HANDOFF_V),cp $(HANDOFF_V) $@ && echo "netlist: $$(grep -c ';' $@) statements from $(HANDOFF_V)")

$(HANDOFF_DIR)/hagfish_chr_SS.spef: $(wildcard $(HANDOFF_SPEF))
	$(call handoff_step,spef_SS,$(HANDOFF_SPEF),cp $(HANDOFF_SPEF) $@ && echo "spef_SS: $$(grep -c '^\*D_NET' $@) nets from $(HANDOFF_SPEF)")

$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc
	$(call handoff_step,sdc_$*,$<,cp $< $@ && echo "sdc_$*: copied $<")

# The fast corner's parasitics are the flow's extraction too
# The platform's rules hold one RC model, and the sign-off command takes one extraction for
# every corner. The earlier extraction again from the DEF, in a session that had not read the
# platform's layer and via resistances, gave the same capacitance but 36% more resistance
# (median over the nets, against the sign-off command's extraction of run 12), and the
# fast model and latency table came out up to 12 ps late against the routed design.
$(HANDOFF_DIR)/hagfish_chr_FF.spef: $(wildcard $(HANDOFF_SPEF))
	$(call handoff_step,spef_FF,$(HANDOFF_SPEF),cp $(HANDOFF_SPEF) $@ && echo "spef_FF: $$(grep -c '^\*D_NET' $@) nets from $(HANDOFF_SPEF)")

# Write the abstract
$(HANDOFF_DIR)/hagfish_chr.lef: $(wildcard $(HANDOFF_DEF)) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/load_layout.tcl
	$(call handoff_step,abstract,$(HANDOFF_DEF),$(HANDOFF_ENV) CORNER=SS $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/abstract.tcl)

# Write each corner's model, port latency and check sample in a session of its own
# With both corners loaded, the fast model gets the slow clock to output.
HANDOFF_VIEW_SCRIPTS = $(addprefix $(HANDOFF_SCRIPTS)/,views.tcl load_layout.tcl port_latency.tcl sample_timing.tcl)

$(HANDOFF_DIR)/hagfish_chr_SS.lib $(HANDOFF_DIR)/hagfish_chr_FF.lib: $(HANDOFF_DIR)/hagfish_chr_%.lib: $(HANDOFF_DIR)/hagfish_chr_%.spef $(PROJECT_ROOT)/constraints/func.sdc $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_step,views_$*,$(HANDOFF_DEF) $<,$(HANDOFF_ENV) CORNER=$* SPEF_FILE=$< SDC_FILE=$(PROJECT_ROOT)/constraints/func.sdc $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/views.tcl)

$(HANDOFF_DIR)/port_latency.csv: $(HANDOFF_DIR)/hagfish_chr_SS.lib $(HANDOFF_DIR)/hagfish_chr_FF.lib $(HANDOFF_SCRIPTS)/join_latency.tcl
	$(call handoff_step,port_latency,$(HANDOFF_WORK)/port_latency_SS.csv $(HANDOFF_WORK)/port_latency_FF.csv,OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) tclsh $(HANDOFF_SCRIPTS)/join_latency.tcl)

# Write each mode's constraints as the timer reads them after the tree, at SS
$(HANDOFF_DIR)/func_propagated.sdc $(HANDOFF_DIR)/shift_propagated.sdc: $(HANDOFF_DIR)/%_propagated.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(HANDOFF_DIR)/hagfish_chr_SS.spef $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/load_layout.tcl
	$(call handoff_step,propagated_$*,$(HANDOFF_DEF),$(HANDOFF_ENV) CORNER=SS SPEF_FILE=$(HANDOFF_DIR)/hagfish_chr_SS.spef SDC_FILE=$< MODE=$* $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/sdc.tcl)

# Hold each model to the routed design's timing on a sample of ports
handoff-check: $(HANDOFF_CHECK_SS) $(HANDOFF_CHECK_FF)
	$(call handoff_step,check_SS,$(HANDOFF_CHECK_SS) $(HANDOFF_WORK)/design_timing_SS.csv,MODEL_FILE=$(HANDOFF_CHECK_SS) CORNER=SS WORK_DIR=$(HANDOFF_WORK) REPORT_FILE=$(HANDOFF_DIR)/model_check_SS.csv TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/model_check.tcl)
	$(call handoff_step,check_FF,$(HANDOFF_CHECK_FF) $(HANDOFF_WORK)/design_timing_FF.csv,MODEL_FILE=$(HANDOFF_CHECK_FF) CORNER=FF WORK_DIR=$(HANDOFF_WORK) REPORT_FILE=$(HANDOFF_DIR)/model_check_FF.csv TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/model_check.tcl)

handoff-clean:
	rm -rf $(HANDOFF_DIR)
