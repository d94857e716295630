#!/usr/bin/env python3
# ============================================================================
# saif_activity.py
# Net toggles of one SAIF scope as a Tcl list
# ============================================================================
"""Usage: saif_activity.py FILE.saif SCOPE PERIOD_NS OUT.tcl

Writes one line 'NET ACTIVITY DUTY' for each net of the instance SCOPE
(names joined by '/'), where ACTIVITY is toggles per clock period of
PERIOD_NS and DUTY the fraction of time at 1. Names keep their escaped
brackets, so that they match as patterns. Fails when the scope is missing
or a net line does not parse.
"""

import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$")


def main():
    saif, scope, period_ns, out = sys.argv[1], sys.argv[2].split("/"), float(sys.argv[3]), sys.argv[4]
    path, duration, scale, nets, in_nets = [], None, None, 0, False
    with open(saif) as stream, open(out, "w") as result:
        for number, raw in enumerate(stream, start=1):
            line = raw.strip()
            if line.startswith("(TIMESCALE"):
                value, unit = re.match(r"\(TIMESCALE (\d+) (\w+)\)", line).groups()
                scale = int(value) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit]
            elif line.startswith("(DURATION"):
                duration = int(re.match(r"\(DURATION (\d+)\)", line).group(1))
            elif line.startswith("(INSTANCE"):
                path.append(line.split()[1])
            elif line == "(NET":
                in_nets = True
            elif line == ")":
                if in_nets:
                    in_nets = False
                elif path:
                    path.pop()
            elif in_nets and path == scope:
                match = NET.match(line)
                if not match:
                    sys.exit(f"saif_activity: line {number} does not parse: {line}")
                name, _, high, unknown, toggles = match.groups()
                cycles = duration * scale / period_ns
                name = name.replace("\\.", ".").replace("\\/", "/")
                result.write(f"{{{name}}} {int(toggles) / cycles:.6g} {int(high) / duration:.6g}\n")
                nets += 1
            elif in_nets:
                continue
    if duration is None or scale is None or nets == 0:
        sys.exit(f"saif_activity: no nets of scope {'/'.join(scope)} in {saif}")
    print(f"saif_activity: {nets} nets of {'/'.join(scope)}")


if __name__ == "__main__":
    main()
