#!/usr/bin/env python3
"""Bad inputs for scripts/check_targets.py, one for each target, from the good
DEFs. Prints each case with the target that it must fail."""

import json
import os
import re
import sys


def replace_once(text, pattern, make, what):
    result, count = re.subn(pattern, make, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"make_bad_inputs: {what} not found")
    return result


def write(folder, name, text, target=None):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    if target:
        print(f"{name.split('.')[0]} {target}")


def main():
    engine_def, top_def, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    engine = open(engine_def).read()
    top = open(top_def).read()

    # half of the standard cells gone: utilization below its band
    cells = re.compile(r"^\s*- \S+ \w+_ASAP7_75t_\w+ .*?;\n", re.M | re.S)
    dropped = [0]

    def drop_every_other(match):
        dropped[0] += 1
        return "" if dropped[0] % 2 and "TAPCELL" not in match.group(0) else match.group(0)

    write(folder, "engine_utilization.def", cells.sub(drop_every_other, engine), "utilization:engine")

    # the engine 20 um wider than 1:1.4
    write(folder, "engine_aspect.def",
          replace_once(engine, r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                       lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) + 20000} {m.group(4)} ) ;",
                       "DIEAREA"),
          "aspect:engine")

    # in_valid 30 um above the pins' span on the west edge
    write(folder, "engine_pin.def",
          replace_once(engine, r"(^\s*- in_valid \+ NET .*?\+ PLACED \( -?\d+ )-?\d+( \))",
                       lambda m: f"{m.group(1)}150000{m.group(2)}", "pin in_valid"),
          "pins:engine")

    # two of every five logic cells swapped to their SLVT twins
    swapped = [0]

    def to_slvt(match):
        swapped[0] += 1
        if swapped[0] % 5 < 2:
            return f"{match.group(1)}_ASAP7_75t_SL "
        return match.group(0)

    write(folder, "engine_slvt.def",
          re.sub(r"(?<= )((?!TAPCELL|FILLER|DECAP)[A-Za-z0-9]+)_ASAP7_75t_(?:L|R) ", to_slvt, engine),
          "slvt:engine")

    # the top 30 um taller than 2:1
    write(folder, "top_aspect.def",
          replace_once(top, r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                       lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {m.group(3)} {int(m.group(4)) + 30000} ) ;",
                       "DIEAREA"),
          "aspect:top")

    # u_engine1 5 um further east: a channel of 15 um west of it
    write(folder, "top_channel.def",
          replace_once(top, r"(^\s*- u_engine1 lzms_engine \+ \w+ \( )(-?\d+)",
                       lambda m: f"{m.group(1)}{int(m.group(2)) + 5000}", "u_engine1"),
          "channels")

    # clk on the south edge
    write(folder, "top_pin.def",
          replace_once(top, r"(^\s*- clk \+ NET clk .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \).*?\+ PLACED \( -?\d+ )-?\d+( \))",
                       lambda m: f"{m.group(1)}{-int(m.group(2))}{m.group(3)}", "pin clk"),
          "pins:top")

    # VDD drops of 0.9% and 1.3%: each within its level's share of 0.6% and
    # 1.4% would fail at the engine, and together they are over 2%
    def report(vdd, vss):
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 5), {value * 7:.3g} mV"}
                 for rail, value in (("VDD", vdd), ("VSS", vss))]
        return json.dumps({"verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": items}}}, indent=1)

    write(folder, "ir_engine.json", report(0.9, 0.3))
    write(folder, "ir_top.json", report(1.3, 1.0), "ir:VDD")


if __name__ == "__main__":
    main()
