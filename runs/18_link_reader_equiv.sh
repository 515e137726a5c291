#!/usr/bin/env bash
# Proves the link reader of this checkout equivalent to the one of commit
# 1489d6a, before its header length got selects of its own and its status
# words a register. Both read the status store's data from registers that
# hold their value, as the store holds its packet while the link reads it.
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show 1489d6a:rtl/link_reader.sv | sed 's/^module link_reader (/module link_reader_before (/' >"$work/before.sv"

# WRAPPERS
python3 - "$work" <<'PYTHON'
import re
import sys

work = sys.argv[1]
text = open("rtl/link_reader.sv").read()
header = text[text.index("module link_reader ("):text.index(");")]
ports = re.findall(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)", header, re.M)
held = {"status_sequence", "status_frame", "status_entry", "status_flags", "status_crc"}
if not held <= {name for _, _, name in ports}:
    sys.exit("link_reader_equiv: the status store's ports are not all found")


def wrapper(name, inner):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {kind} logic {width} {port}" for kind, width, port in ports if port not in held))
    lines.append(");")
    for kind, width, port in ports:
        if port in held:
            lines.append(f"  logic {width} held_{port};")
            lines.append(f"  always_ff @(posedge clk) held_{port} <= held_{port};")
    connections = ",\n".join(f"    .{port}({'held_' + port if port in held else port})" for _, _, port in ports)
    lines.append(f"  {inner} u_reader (\n{connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


with open(f"{work}/wrap.sv", "w") as handle:
    handle.write(wrapper("wrap_before", "link_reader_before") + wrapper("wrap_after", "link_reader"))
PYTHON

# PROOF
# The status word is a register now and a choice in the DOUT stage before,
# so only the module's outputs and the state that both keep are matched.
echo 'u_reader.status_word' >"$work/unmatched.txt"
cat >"$work/equiv.ys" <<SCRIPT
read_slang rtl/link_arbiter.sv $work/before.sv rtl/link_reader.sv $work/wrap.sv --top wrap_before --top wrap_after
proc
opt_clean
async2sync
equiv_make -blacklist $work/unmatched.txt wrap_before wrap_after equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
SCRIPT
yosys -q -l "$work/equiv.log" "$work/equiv.ys"
grep -E 'Equivalence successfully proven' "$work/equiv.log"
