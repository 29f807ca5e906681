include = "signoff/hagfish_chr.limits.toml"
design = "design.json"
# The flat design of 130,000 logic cells takes longer than the default time-outs
# (the clock audit of run 06 was cut off at 25 minutes). The timing audit shared by
# clocks, sdc, constrained and exceptions traces up to 6,346 ports a pass (6,217 in
# func mode in run 15), two passes a mode, at 26 to 39 ports a minute in runs 14 and
# 15: 5.5 to 8 hours a mode. Its time-out is 60 minutes times patience, and runs 12 to
# 15 stopped it at 180 minutes (patience = 3) in its first pass; 8 gives it 480
# minutes, and run 16 let it end after 371 (func) and 348 (shift) minutes. Patience
# multiplies time-outs only and moves no bar.
patience = 8

[files]
synth = "build/hagfish_chr/synth/hagfish_chr.v"
def = "build/hagfish_chr/layout/final.def"
gds = "build/hagfish_chr/layout/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "presetn"]
reason = "asynchronous reset pins, each released by a two-flop reset synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apply_request*"]
reason = "the apply request reaches clk_mc through the two-flop synchronizer u_cfg.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.acknowledge*", "u_cfg.loaded*"]
reason = "the acknowledge and LOADED return to pclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.stage_*"]
reason = "the staging register holds still from the request until the synchronized acknowledge falls, and clk_mc loads it only on cfg_load, which follows the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains, and functional mode holds scan_en low"

[[allow]]
what = "unread_input"
names = ["axi*_araddr[0]", "axi*_araddr[1]", "axi*_araddr[2]", "axi*_araddr[3]",
         "axi*_awaddr[0]", "axi*_awaddr[1]", "axi*_awaddr[2]", "axi*_awaddr[3]"]
reason = "bursts are of 16-byte beats aligned to the beat (the specification's supported bursts), so the byte offset within a beat selects nothing"

[[allow]]
what = "unread_input"
names = ["axi*_wlast"]
reason = "each piece's beats are counted from AWLEN, as AXI4 allows a slave to do, so WLAST carries nothing new"

[[allow]]
what = "unread_input"
names = ["ch*_btag[5]", "ch*_btag[6]"]
reason = "a write acknowledgement is routed by the port field (bits 9 to 7) and the write-table entry (bits 4 to 0) of its tag; bits 6 and 5 of a write tag are always zero"
