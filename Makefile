# hagfish_chr build

SHELL := /bin/bash
CONFIG := signoff/hagfish_chr.toml
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include tools/synth.mk
PNR_NETLIST := $(abspath $(SYNTH_NETLIST))
$(PNR_NETLIST): $(SYNTH_NETLIST)
include tools/pnr.mk
include tools/netlist.mk
include tools/sim.mk
include tools/scan.mk
include tools/handoff.mk

PLACED_DEF := $(PNR_RESULTS)/3_place.def
PLACED_NETLIST := $(PNR_RESULTS)/3_place.v

.PHONY: all ci bench mutants coverage formal place early check-floorplan check-placed equiv-placed model docs signoff clean

all: place

# Check the RTL and the bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Prove the return buffer's credit rule and bid bound on the channel unit
formal:
	bash formal/run.sh

# Place the design and hold it to the floorplan
place: $(PLACED_DEF)

check-floorplan: pnr-check

check-placed: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) openroad -no_init -exit scripts/check_placed.tcl

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# Prove the placed netlist, with its scan chains and repair buffers, equal to the RTL
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# Run the protocol models (outside CI)
model:
	bash murphi/run.sh

# Build the documents, failing on any warning
docs:
	mkdir -p build/doc
	for file in doc/*.rst README.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	done

# Sign the layout off: the command's whole run, then the project's own checks
signoff: pnr-final
	bash scripts/signoff.sh

# The landing checks
ci:
	bash .ci/checks.sh

clean:
	rm -rf build/hagfish_chr build/signoff
