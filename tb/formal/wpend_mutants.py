#!/usr/bin/env python3
# Pending-write mutant proofs

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT = os.path.join(ROOT, "build", "formal", "wpend")

# Each mutant as the mutation run reports it: line, instance port, text replaced, and the
# verdict the proof must give. Mutant 98 is caught by the bench and must fail here.
MUTANTS = [
    ("m91", "hc_wpend.v:217, 'left != 2'd0' stuck at 1", 0, "pass",
     "            wbeat_valid <= wreq_grant | ((left != 2'd0) & ~dropping);",
     "            wbeat_valid <= wreq_grant | (1'b1 & ~dropping);"),
    ("m106", "hc_wpend.v:192, dropping stuck at 0", 1, "pass",
     "            dropping <= next_error;",
     "            dropping <= 1'b0;"),
    ("m99", "hc_wpend.v:185, load condition of wreq_len stuck at 1", 5, "pass",
     """        end else if (!wreq_valid && (candidate || emit)) begin
            wreq_channel <= candidate ? candidate_channel : emit_channel;
            wreq_len <= candidate ? candidate_length : emit_length;
        end""",
     """        end else begin
            if (!wreq_valid && (candidate || emit)) begin
                wreq_channel <= candidate ? candidate_channel : emit_channel;
            end
            wreq_len <= candidate ? candidate_length : emit_length;
        end"""),
    ("m98", "hc_wpend.v:217, 'left != 2'd0' stuck at 0", 1, "fail",
     "            wbeat_valid <= wreq_grant | ((left != 2'd0) & ~dropping);",
     "            wbeat_valid <= wreq_grant | (1'b0 & ~dropping);"),
]

# The clock-gated registers become enable registers, which is what the gate does for them
GATED = [
    ("""            always @(posedge pending_clk) begin
                piece <= {push_error, push_entry, push_length, push_address, push_channel};
            end""",
     """            always @(posedge clk) begin
                if (~count[2] & (tail == entry)) piece <= {push_error, push_entry, push_length, push_address, push_channel};
            end"""),
    ("""    always @(posedge read_spare_clk) begin
        read_spare <= read_incoming;
    end""",
     """    always @(posedge clk) begin
        if (~read_spare_valid) read_spare <= read_incoming;
    end"""),
    ("""    always @(posedge write_spare_clk) begin
        write_spare <= write_incoming;
    end""",
     """    always @(posedge clk) begin
        if (~write_spare_valid) write_spare <= write_incoming;
    end"""),
]

GATE_STUB = """module hc_clock_gate (input wire clk, input wire enable, input wire test_enable, output wire gated_clk);
    assign gated_clk = clk;
endmodule
"""

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_verilog gate_stub.v original.v mutant.v
read_verilog -formal hc_wpend_miter.sv
chparam -set PORT {port} hc_wpend_miter
prep -top hc_wpend_miter
async2sync
flatten
techmap
opt_clean
setundef -zero -undriven
setundef -zero -init

[files]
gate_stub.v
original.v
mutant.v
{miter}
"""


def replace(text, old, new):
    if text.count(old) != 1:
        sys.exit("FORMAL FAIL: rtl/hc_wpend.v no longer holds the text to replace:\n" + old)
    return text.replace(old, new)


def main():
    with open(os.path.join(ROOT, "rtl", "hc_wpend.v")) as handle:
        source = handle.read()
    for old, new in GATED:
        source = replace(source, old, new)
    original = replace(source, "module hc_wpend #(", "module hc_wpend_original #(")

    failures = 0
    for name, change, port, expected, old, new in MUTANTS:
        folder = os.path.join(OUT, name)
        os.makedirs(folder, exist_ok=True)

        # write the two copies and the job
        mutant = replace(replace(source, old, new), "module hc_wpend #(", "module hc_wpend_mutant #(")
        for file_name, text in (("original.v", original), ("mutant.v", mutant), ("gate_stub.v", GATE_STUB)):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        with open(os.path.join(folder, "proof.sby"), "w") as handle:
            handle.write(SBY.format(port=port, miter=os.path.join(ROOT, "tb", "formal", "hc_wpend_miter.sv")))

        # prove, or find the difference
        print(f"{name}: {change}, port {port}, expecting {expected}", flush=True)
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
        with open(os.path.join(folder, "proof.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        verdict = {0: "pass", 2: "fail"}.get(result.returncode, "error")
        summary = [line for line in result.stdout.splitlines() if "summary:" in line and "Elapsed clock" in line]
        print(f"{name}: {verdict.upper()} {summary[0].split('summary:')[1].strip() if summary else ''}", flush=True)
        if verdict != expected:
            failures += 1

    if failures:
        print(f"FORMAL FAIL {failures} of {len(MUTANTS)} verdicts unexpected")
        sys.exit(1)
    print(f"FORMAL PASS {len(MUTANTS)} verdicts as expected")


if __name__ == "__main__":
    main()
