# Netlists of layout stages, written by laypnr

# Write a stage's netlist for the equivalence check
# Tap and fill cells have no function and stay out of the netlist.
$(PNR_RESULTS)/%.v: $(PNR_RESULTS)/%.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(PNR_RESULTS)/write_$*_netlist.tcl
	laypnr -no_init -exit $(PNR_RESULTS)/write_$*_netlist.tcl
