# ============================================================================
# handoff_reports.py
# Report set of one revision for the hand-off
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

DESIGN = "abalone_tra"

# Sign-off run and hand-off level of each revision
RUN_NAMES = {"base": "abalone_tra-base", "eco": "abalone_tra-eco", "e6": "abalone_tra_e6",
             "fix": "abalone_tra-fix", "eco-fix": "abalone_tra-eco-fix"}
LEVELS    = {"base": DESIGN, "eco": DESIGN, "e6": "abalone_tra_e6", "fix": DESIGN, "eco-fix": DESIGN}
# Revisions made by an ECO on a routed database, whose set lists its changes
ECO_REVISIONS = ("eco", "eco-fix")
MODES = ("func", "shift")
CLOCK_CORNERS = ("slow", "typ", "fast")
RULE = "-" * 76


class Missing(Exception):
    pass


def title(text):
    return ["", RULE, text, RULE]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def load_signoff(path, revision, problems):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise Missing(f"{path}: no such file")
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not readable as JSON ({error})")
    for key in ("name", "verdict", "not_run", "figures", "checks", "inputs"):
        if key not in report:
            raise Missing(f"{path}: no '{key}' entry")
    expected = RUN_NAMES[revision]
    if report["name"] != expected:
        problems.append(f"{path}: run of {report['name']}, not of {expected}")
    if report["verdict"] == "PARTIAL" or report["not_run"]:
        problems.append(f"{path}: not a whole run, verdict {report['verdict']}, "
                        f"{len(report['not_run'])} checks not run")
    return report


def figure(report, name, problems):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        problems.append(f"figure {name} is missing from the sign-off report")
        return None
    return value


def check(report, name, problems):
    found = report["checks"].get(name)
    if not isinstance(found, dict) or "status" not in found or "items" not in found:
        problems.append(f"check '{name}' is missing from the sign-off report")
        return None
    return found


def item_text(found, name, problems, check_name):
    for item in found["items"]:
        if item.get("name") == name and "text" in item:
            return item["text"]
    problems.append(f"item {check_name}/{name} is missing from the sign-off report")
    return None


def time_stamp(report, path):
    for key in ("time", "timestamp", "started", "finished", "date"):
        if key in report:
            return f"{report[key]}"
    modified = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"none in report.json; file written {modified:%Y-%m-%d %H:%M} UTC"


def input_lines(report, results):
    # Only the revision's own layout and constraints are compared, because
    # the run hashes every source it read and most of them are RTL
    lines = []
    for name, recorded in sorted(report["inputs"].items()):
        if not (name.startswith(results + "/") or name.endswith(".sdc")):
            continue
        if not os.path.exists(name):
            state = "absent here"
        elif sha256(name) == recorded:
            state = "same as the run read"
        else:
            state = "DIFFERS from the run's"
        lines.append(f"  {name:<40} {state}")
    return lines


# ----------------------------------------------------------------------------
# Sections from the sign-off report
# ----------------------------------------------------------------------------

def timing_section(report, problems):
    lines = title("Timing, worst slack in ns, from the sign-off report")
    corners = {}
    for name in report["figures"]:
        match = re.fullmatch(r"setup_slack_(func|shift)_((slow|fast)_\w+?)_ns", name)
        if match:
            corners.setdefault(match.group(3), set()).add(match.group(2))
    for speed in ("slow", "fast"):
        if len(corners.get(speed, ())) != 1:
            problems.append(f"no single {speed} corner among the setup slack figures: "
                            f"{sorted(corners.get(speed, ()))}")
            return lines
    found = check(report, "slack", problems)
    lines.append(f"{'mode':<7} {'corner':<17} {'setup':>9} {'hold':>9}  worst setup path")
    for mode in MODES:
        for speed in ("slow", "fast"):
            corner = next(iter(corners[speed]))
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", problems)
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", problems)
            path = item_text(found, f"setup/{mode}/{corner}", problems, "slack") if found else None
            if None in (setup, hold, path):
                continue
            path = re.sub(r"^\S+ ns \(at least \S+\), ", "", path)
            lines.append(f"{mode:<7} {corner:<17} {setup:9.3f} {hold:9.3f}  {path}")
    if found:
        lines.append(f"slack check: {found['status']}")
    return lines


def power_section(report, problems):
    lines = title("Power, mW, from the sign-off report")
    found = check(report, "power", problems)
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "macro_power_mw")
    values = {name: figure(report, name, problems) for name in names}
    run = item_text(found, "total", problems, "power") if found else None
    if None in values.values() or run is None:
        return lines
    for name in names:
        label = name.replace("_power_mw", "").replace("power_mw", "total")
        lines.append(f"{label:<12} {values[name]:10.3f}")
    lines.append(f"on {re.sub(r'^.*? mW on ', '', run)}")
    lines.append(f"power check: {found['status']}")
    return lines


def drop_section(report, problems):
    lines = title("Static drop by rail, from the sign-off report")
    found = check(report, "ir", problems)
    if not found:
        return lines
    rails = [item for item in found["items"] if str(item.get("name", "")).startswith("drop/")]
    if not rails:
        problems.append("check 'ir' has no drop/RAIL item")
        return lines
    lines.append(f"{'rail':<6} {'drop %':>9} {'drop mV':>9}  worst at")
    for item in rails:
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"(\S+) % \(at most \S+\), (\S+) mV at (.+)$", item.get("text", ""))
        if not match:
            problems.append(f"item ir/{item['name']} not parsed: {item.get('text')!r}")
            continue
        lines.append(f"{rail:<6} {float(match.group(1)):9.4f} {float(match.group(2)):9.3f}  {match.group(3)}")
    for note in found.get("notes", []):
        lines.append(f"note: {note}")
    lines.append(f"ir check: {found['status']}")
    return lines


def verdict_section(report, problems):
    lines = title("Physical verification, from the sign-off report")
    violations = figure(report, "drc_violations", problems)
    for name in ("drc", "lvs"):
        found = check(report, name, problems)
        if not found:
            continue
        failed = [item["name"] for item in found["items"] if item.get("status") != "pass"]
        detail = f"{len(found['items'])} items, {len(failed)} not passed"
        if failed:
            detail += ": " + ", ".join(failed)
        if name == "drc" and violations is not None:
            detail += f", {violations} violations"
        lines.append(f"{name.upper():<4} {found['status']:<6} {detail}")
    return lines


# ----------------------------------------------------------------------------
# Clock check and ECO changes
# ----------------------------------------------------------------------------

def clock_section(path, layout, report, problems):
    lines = title(f"Clock tree of clk_core, ns, from {path}")
    try:
        with open(path) as stream:
            text = stream.read()
    except FileNotFoundError:
        problems.append(f"{path}: no such file")
        return lines
    header = re.match(r"Clock tree check of (\S+)\n", text)
    if not header:
        problems.append(f"{path}: no 'Clock tree check of' header")
        return lines
    if header.group(1) != layout:
        problems.append(f"{path}: check of {header.group(1)}, not of {layout}")
    verdict = re.search(r"^(PASS|FAIL) clock-check$", text, re.M)
    if not verdict:
        problems.append(f"{path}: no closing PASS or FAIL clock-check line")
    lines.append(f"{'corner':<7} {'insertion':>10} {'skew':>7} {'earliest':>9} {'mean':>7}  latest sink")
    for corner in CLOCK_CORNERS:
        insertion = re.search(rf"^{corner}\s+(?:PASS|FAIL) insertion_clk_core: largest (\S+) ns at (\S+), mean (\S+) ns,", text, re.M)
        skew = re.search(rf"^{corner}\s+(?:PASS|FAIL) skew_clk_core: (\S+) ns from (\S+) to (\S+) ns,", text, re.M)
        if not insertion or not skew:
            problems.append(f"{path}: no insertion or skew line at the {corner} corner")
            continue
        lines.append(f"{corner:<7} {float(insertion.group(1)):10.3f} {float(skew.group(1)):7.3f} "
                     f"{float(skew.group(2)):9.3f} {float(insertion.group(3)):7.3f}  {insertion.group(2)}")
    if verdict:
        lines.append(f"clock check: {verdict.group(1)}")
    latency = figure(report, "clock_latency_ns", problems)
    skew = figure(report, "clock_skew_ns", problems)
    if latency is not None and skew is not None:
        lines.append(f"sign-off report: clock latency {latency:.3f} ns, skew {skew:.3f} ns")
    return lines


def changes_section(path, problems):
    lines = title(f"Cells changed by the ECO, by kind, from {path}")
    try:
        with open(path) as stream:
            rows = [line.split() for line in stream if line.strip()]
    except FileNotFoundError:
        problems.append(f"{path}: no such file")
        return lines
    if not rows or rows[0] != ["kind", "cell", "count"]:
        problems.append(f"{path}: no 'kind cell count' header")
        return lines
    totals = {}
    cells = {}
    # Decap cells that an ECO takes out to free sites are listed on their
    # own, and the last line sums every kind that the count includes
    for row in rows[1:]:
        if len(row) == 3 and row[2].isdigit():
            if row[1] == "total":
                totals[row[0]] = int(row[2])
            else:
                cells.setdefault(row[0], []).append((row[1], int(row[2])))
        elif len(row) == 4 and row[:2] == ["decap", "removed"] and row[3].isdigit():
            cells.setdefault("decap removed", []).append((row[2], int(row[3])))
        elif not (row[:-1] in (["added,", "resized", "and", "moved"],
                               ["added,", "removed,", "resized", "and", "moved"]) and row[-1].isdigit()):
            problems.append(f"{path}: line not parsed: {' '.join(row)}")
    lines.append(f"{'kind':<9} {'cell':<24} {'count':>6}")
    for kind in ("added", "resized", "moved", "removed"):
        if kind not in totals:
            problems.append(f"{path}: no total for {kind} cells")
            continue
        listed = sum(count for _, count in cells.get(kind, []))
        if cells.get(kind) and listed != totals[kind]:
            problems.append(f"{path}: {kind} cells add up to {listed}, total says {totals[kind]}")
        for cell, count in cells.get(kind, []):
            lines.append(f"{kind:<9} {cell:<24} {count:6d}")
        lines.append(f"{kind:<9} {'total':<24} {totals[kind]:6d}")
    for cell, count in cells.get("decap removed", []):
        lines.append(f"{'decap removed':<13} {cell:<20} {count:6d}")
    return lines


# ----------------------------------------------------------------------------
# Report set
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=sorted(RUN_NAMES), required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--clock-check", required=True)
    parser.add_argument("--changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    if args.revision in ECO_REVISIONS and not args.changes:
        parser.error(f"the report set of {args.revision}, made by an ECO, needs --changes")

    problems = []
    try:
        report = load_signoff(args.signoff, args.revision, problems)
    except Missing as error:
        print(f"FAIL handoff reports: {error}", file=sys.stderr)
        return 1

    layout = f"{args.results}/final.def"
    lines = [f"{LEVELS[args.revision]} hand-off reports, {args.revision} revision ({args.results})", "",
             f"{'sign-off report':<17} {args.signoff}",
             f"{'verdict':<17} {report['verdict']}{', release run' if report.get('release') else ''}",
             f"{'time stamp':<17} {time_stamp(report, args.signoff)}",
             f"{'clock check':<17} {args.clock_check}"]
    if args.changes:
        lines.append(f"{'changes':<17} {args.changes}")
    lines.append("files of this revision against the run's inputs:")
    lines += input_lines(report, args.results)
    lines.append("Every figure below comes from the sign-off report above unless its "
                 "section names another file.")

    lines += timing_section(report, problems)
    lines += power_section(report, problems)
    lines += drop_section(report, problems)
    lines += verdict_section(report, problems)
    lines += clock_section(args.clock_check, layout, report, problems)
    if args.changes:
        lines += changes_section(args.changes, problems)

    if problems:
        for problem in problems:
            print(f"FAIL handoff reports: {problem}", file=sys.stderr)
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"FAIL handoff reports: {args.out} not written, {count}", file=sys.stderr)
        return 1
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"PASS handoff reports: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
