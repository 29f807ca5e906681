# Synthesis and equivalence with gatesyn and eqcheck

SYNTH_DIR := build/hagfish_chr/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hagfish_chr.v
RTL_FILES := $(sort $(wildcard rtl/*.v))
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIB_FILES := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIB_FILES := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth equiv content-stamps

# Stamp each input with its content
# A stamp's date moves only when the file's content does, so a new date alone redoes no stage.
STAMP_DIR := build/stamps
content = $(addprefix $(STAMP_DIR),$(addsuffix .sha256,$(abspath $(1))))

$(STAMP_DIR)/%.sha256: /% content-stamps
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

content-stamps:

synth: $(SYNTH_NETLIST)

# Synthesize at the slow corner with the functional constraints
$(SYNTH_NETLIST): $(call content,$(RTL_FILES) constraints/func.sdc tools/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt

# Prove a netlist equal to the RTL in functional mode
# The checker refuses inputs in its own folder and paths through links, so it runs in the
# real build folder with its inputs one level below. scan_out leaves both designs, since
# the layout rewires it to the chains.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_LIBERTY := $(abspath $(SS_LIB_FILES) $(MACRO_LIB_FILES))

equiv: $(EQUIV_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	dir=$$(readlink -f build)/hagfish_chr/equiv && rm -rf $$dir && mkdir -p $$dir/in && \
	gatesyn ref --top hagfish_chr $(addprefix --lib ,$(SS_LIB_FILES) $(MACRO_LIB_FILES)) --remove-port scan_out \
	    --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(RTL_FILES) && \
	perl -0pe 's{(module\s+hagfish_chr\s*\()(.*?)(\);)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); $$list =~ s/\bscan_out\b\s*,\s*|,\s*\bscan_out\b//; "$$head$$list$$tail"}se; s{\boutput\s+\[15:0\]\s+scan_out\s*;}{wire [15:0] scan_out;}' \
	    $(EQUIV_NETLIST) > $$dir/in/netlist.v && \
	cp -r $(EQUIV_HINTS) $$dir/in/stages && \
	sed "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|; s|,\]|]|" tools/eqcheck.yaml > $$dir/job.yaml && \
	cd $$dir && eqcheck --config job.yaml
