#!/usr/bin/env python3
"""Search hints for the equivalence of the ECO 2 layout netlist with the ECO RTL.

The ECO layout netlist is the base's layout netlist with spare cells wired in,
so every register but the eight that ECO 2 adds keeps the instance name that
synthesis of the ECO RTL also gives it. The eight new registers sit in spare
flops. This copies the synthesis stages of the ECO RTL and points the rows of
the new registers at the spare flops that the ECO patch report names.

The hints only guide the equivalence search; the proof does not rest on them.

Usage: eco2_equiv_hints.py SYNTH_STAGES PATCH_REPORT OUT_DIR
"""
import os
import re
import shutil
import sys

# Names in the patch report, and the register that the ECO RTL gives each
REGISTERS = {
    **{f"MUTE[{p}]": f"u_regs.mute[{p}]" for p in range(4)},
    **{f"line_pass[{p}]": f"line_pass[{p}]" for p in range(4)},
}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    stages, report, out = sys.argv[1:]
    ladder_in = os.path.join(stages, "ladder.txt")
    if not os.path.isfile(ladder_in):
        sys.exit(f"no ladder in {stages}")

    spare = {}
    with open(report) as text:
        for line in text:
            match = re.match(r"^(\S+) register: (\S+) \(", line)
            if match:
                name, instance = match.groups()
                if name not in REGISTERS:
                    sys.exit(f"{report}: register {name} is not one of ECO 2's")
                if name in spare:
                    sys.exit(f"{report}: register {name} is named twice")
                spare[name] = instance
    missing = sorted(set(REGISTERS) - set(spare))
    if missing:
        sys.exit(f"{report}: no spare flop for {', '.join(missing)}")
    target = {REGISTERS[name]: instance for name, instance in spare.items()}

    tmp = out + ".new"
    shutil.rmtree(tmp, ignore_errors=True)
    shutil.copytree(stages, tmp)
    rows = []
    found = set()
    with open(ladder_in) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in target:
                if len(fields) != 6 or fields[1] != "kept" or fields[3] != "QN":
                    sys.exit(f"{ladder_in}: unexpected row for {fields[0]}: {line.strip()}")
                fields[2] = target[fields[0]]
                found.add(fields[0])
                line = "\t".join(fields) + "\n"
            rows.append(line)
    absent = sorted(set(target) - found)
    if absent:
        sys.exit(f"{ladder_in}: no row for {', '.join(absent)}")
    with open(os.path.join(tmp, "ladder.txt"), "w") as text:
        text.writelines(rows)
    shutil.rmtree(out, ignore_errors=True)
    os.rename(tmp, out)
    for name in sorted(target):
        print(f"hint: {name} -> {target[name]}")


if __name__ == "__main__":
    main()
