# Scan shift simulation with poppy

SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_STITCH_REPORT ?= $(PNR_WORK)/reports/asap7/hagfish_chr/base/scan_chains.txt
SCAN_DIR ?= build/hagfish_chr/scan
SCAN_TIMEOUT ?= 1800
SCAN_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: scan-shift

# Trace the chains of the routed netlist, then shift a pattern through all of them
# The netlist is not a prerequisite, so a missing one fails here instead of starting the layout.
scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan_shift/trace_chains.py $(SCAN_NETLIST) \
	  $(if $(SCAN_STITCH_REPORT),--stitch-report $(SCAN_STITCH_REPORT)) \
	  --header $(SCAN_DIR)/hc_scan_chains.svh \
	  --simulation-netlist $(SCAN_DIR)/netlist.v \
	  --report $(SCAN_DIR)/chains.txt
	@echo "scan-shift: four-state simulation without timing, log in $(SCAN_DIR)/sim.log"
	@[ -n "$(SCAN_CELL_MODELS)" ] || { echo "scan-shift: FAIL no cell models under $(FLOW_HOME)"; exit 1; }
	timeout $(SCAN_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads 8 --build-threads 8 \
	  -I $(SCAN_DIR) $(addprefix -v ,$(SCAN_CELL_MODELS)) $(wildcard macros/*.v) \
	  $(SCAN_DIR)/netlist.v tests/scan_shift/hc_scan_shift_tb.sv \
	  --top hc_scan_shift_tb --seed 1 2>&1 | tee $(SCAN_DIR)/sim.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 124 ]; then echo "scan-shift: FAIL time-out after $(SCAN_TIMEOUT) s"; fi; \
	  grep -q '^SCAN_SHIFT PASS' $(SCAN_DIR)/sim.log && [ $$status -eq 0 ]
