#!/usr/bin/env python3
"""Release status tables from one make signoff run"""

import argparse
import json
import pathlib
import sys

LEVELS = ["viterbi_decoder", "hsscch_detector"]


def fail(message):
    print(f"release notes: {message}", file=sys.stderr)
    sys.exit(1)


def read_steps(path):
    if not path.is_file():
        fail(f"no step list {path}")
    steps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        result, _, name = line.partition("  ")
        if result not in ("pass", "FAIL") or not name.strip():
            fail(f"{path}:{number}: unparsed line '{line}'")
        steps.append((name.strip(), result))
    if not steps:
        fail(f"{path} lists no step")
    return steps


def read_report(build, level, folder=None):
    path = build / "signoff" / (folder or level) / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs", "release", "version"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


def read_pending(path):
    if not path.is_file():
        fail(f"no pending list {path}")
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        rows.append((name, reason.strip()))
    return rows


KINDS = ["partition clock pin", "buffers and inverters", "clock gates", "RAM clock pins", "register clock pins"]
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]


def read_clock_tree(path):
    """Insertion, skew and worst slew by kind of pin from one make clock-tree report"""
    text = path.read_text()
    result = {}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("all sinks"):
            if len(words) != 7:
                fail(f"{path}: unparsed line '{line}'")
            result["insertion"] = float(words[4])
            result["skew"] = float(words[6])
        for kind in KINDS:
            if line.startswith(kind + " "):
                rest = line[len(kind):].split()
                if len(rest) != 3:
                    fail(f"{path}: unparsed line '{line}'")
                result[kind] = None if rest[1] == "none" else float(rest[1])
    missing = [key for key in ["insertion", "skew"] + KINDS if key not in result]
    if missing:
        fail(f"{path} has no {', '.join(missing)}: written by a make clock-tree without the kinds of pin?")
    return result


def clock_tree_table(timing):
    """One row a level, mode and corner; a corner that the run did not report says so"""
    rows = []
    for level in LEVELS:
        for mode in ("func", "shift"):
            for corner, tag in CORNERS:
                path = timing / f"clock_tree.{level}.{mode}.{corner}.txt"
                if not path.is_file():
                    if corner == "typical":
                        rows.append([f"``{level}``", mode, tag] + ["not run"] * (2 + len(KINDS)))
                        continue
                    fail(f"no clock tree report {path}")
                tree = read_clock_tree(path)
                rows.append([f"``{level}``", mode, tag, f"{tree['insertion']:.1f}", f"{tree['skew']:.1f}"]
                            + ["none" if tree[kind] is None else f"{tree[kind]:.1f}" for kind in KINDS])
    header = ["level", "mode", "corner", "insertion", "skew", "partition pin", "buffers", "gates", "RAM pins",
              "registers"]
    return table(header, rows)


def figure(report, name, scale=1.0, digits=1, unit=""):
    value = report["figures"].get(name)
    if value is None:
        return "not measured"
    return f"{value * scale:+.{digits}f}{unit}" if "slack" in name else f"{value * scale:.{digits}f}{unit}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--timing", type=pathlib.Path, help="make clock-tree's reports (default BUILD/timing)")
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run that built the folder, as the tables name it")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--release-bars", choices=["read", "none"], default="read",
                        help="read signoff run --release's reports (build/signoff/release_LEVEL, "
                             "make release-bars), or state that it was not run")
    args = parser.parse_args()

    steps = read_steps(args.build / "signoff" / "make_signoff.txt")
    reports = {level: read_report(args.build, level) for level in LEVELS}
    pending = read_pending(args.pending)

    # Verdicts and main figures of each level
    rows = []
    for level, report in reports.items():
        statuses = [check["status"] for check in report["checks"].values()]
        rows.append([
            f"``{level}``",
            f"SIGNOFF {report['verdict']}",
            "yes" if report["release"] else "no",
            str(statuses.count("pass")),
            str(statuses.count("n/a")),
            str(len(statuses) - statuses.count("pass") - statuses.count("n/a")),
        ])

    # The release bars (signoff run --release), which must have judged the same layouts
    if args.release_bars == "read":
        for level in LEVELS:
            release = read_report(args.build, level, f"release_{level}")
            if not release["release"]:
                fail(f"build/signoff/release_{level}/report.json is not a run with --release")
            judged = [path for path in release["inputs"] if path.endswith((".gds", ".odb"))]
            if not judged:
                fail(f"the release run of {level} names no layout among its inputs")
            for path in judged:
                if reports[level]["inputs"].get(path) != release["inputs"][path]:
                    fail(f"the release run of {level} read another version of {path} than make signoff's")
            statuses = [check["status"] for check in release["checks"].values()]
            rows.append([
                f"``{level}``",
                f"SIGNOFF {release['verdict']}",
                "yes",
                str(statuses.count("pass")),
                str(statuses.count("n/a")),
                str(len(statuses) - statuses.count("pass") - statuses.count("n/a")),
            ])
        release_note = ("The rows with release bars are ``signoff run signoff/LEVEL.toml --release`` "
                        "(``make release-bars``) on the same layouts.")
    else:
        release_note = "``signoff run --release`` was not run on these layouts."
    verdicts = table(["level", "verdict", "release bars", "passed", "n/a", "other"], rows)

    names = [
        ("setup slack at SS, func (ps)", "setup_slack_func_SS_ns", 1000.0, 1, ""),
        ("hold slack at FF, func (ps)", "hold_slack_func_FF_ns", 1000.0, 1, ""),
        ("hold slack at SS, func (ps)", "hold_slack_func_SS_ns", 1000.0, 1, ""),
        ("setup slack at SS, shift (ps)", "setup_slack_shift_SS_ns", 1000.0, 1, ""),
        ("static IR drop, worst rail (%)", "ir_drop_pct", 1.0, 2, ""),
        ("power at TT on the workload (mW)", "power_mw", 1.0, 2, ""),
        ("die area (um2)", "die_area_um2", 1.0, 1, ""),
        ("standard-cell area (um2)", "cell_area_um2", 1.0, 1, ""),
        ("placed cells", "placed_cells", 1.0, 0, ""),
        ("router violations", "router_violations", 1.0, 0, ""),
        ("DRC violations", "drc_violations", 1.0, 0, ""),
    ]
    rows = [[label] + [figure(reports[level], name, scale, digits, unit) for level in LEVELS]
            for label, name, scale, digits, unit in names]
    figures = table(["figure"] + [f"``{level}``" for level in LEVELS], rows)

    # Layout files that the verdicts judged
    layouts = {}
    for report in reports.values():
        for path, digest in report["inputs"].items():
            if path.endswith((".gds", ".odb")):
                if layouts.setdefault(path, digest) != digest:
                    fail(f"the two sign-off runs read different versions of {path}")
    files = table(["file", "sha256, first 16 digits"],
                  [[f"``{path}``", digest[:16]] for path, digest in sorted(layouts.items())])

    clock_trees = clock_tree_table(args.timing or args.build / "timing")

    steps_table = table(["make signoff step", "result"], [[name, result] for name, result in steps])
    pending_table = table(["pending row", "reason"], pending) if pending else "No row is pending."

    version = reports[LEVELS[0]]["version"]
    text = f""".. Generated by scripts/release_notes.py from build/signoff/make_signoff.txt,
.. build/signoff/LEVEL/report.json, build/signoff/release_LEVEL/report.json, build/timing/clock_tree.*.txt and signoff/pending.
.. Do not edit.

The tables below come from {args.run}, read by ``signoff`` {version}.
{release_note}

{verdicts}

{figures}

Clock trees from ``make clock-tree``, in ps: insertion is the latest arrival at a register or
RAM clock pin, skew the spread of the arrivals, and the last five columns the worst clock-path
slew at the cells behind the partition's clock pin, at buffers and inverters, at clock gates,
at RAM clock pins and at register clock pins:

{clock_trees}

{steps_table}

{files}

{pending_table}
"""
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"release notes: {args.out} written, {len(steps)} steps, {len(pending)} pending rows")


if __name__ == "__main__":
    main()
