# Static IR drop of both levels added per rail

import json
import os
import re
import sys

TOP = "hsscch_detector"
DECODER = "viterbi_decoder"

# The drops of the two levels add, so the specification's limit binds their sum
RAIL_LIMIT_PCT = 3.0

failures = []


def unreadable(what):
    print(f"FAIL  {what}", flush=True)
    sys.exit(1)


def drops(path, level):
    """Worst drop of each rail, in % of the supply, from sign-off's drop/NET items."""
    try:
        with open(path) as handle:
            run = json.load(handle)
    except (OSError, ValueError) as error:
        unreadable(f"ir/{level}: {path} can't be read ({error})")
    if run.get("top") != level:
        unreadable(f"ir/{level}: {path} is a run of {run.get('top')}")
    check = run.get("checks", {}).get("ir")
    if check is None:
        unreadable(f"ir/{level}: {path} has no ir check (verdict {run.get('verdict')})")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"([0-9.]+(?:e[+-]?[0-9]+)?) %", item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or item.get("status") == "error" or not match:
            unreadable(f"ir/{level}: {item.get('name')} in {path} gives no drop: {item.get('text')}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        unreadable(f"ir/{level}: {path} gives no drop figure (ir check {check.get('status')})")
    layout = next((name for name in run.get("inputs", {}) if name.endswith((".odb", ".def"))), "an unnamed layout")
    print(f"read {level} from {path}, a run on {layout}: "
          + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(found.items())), flush=True)
    return found


# Write sign-off reports of both levels that miss the limit, so that the check can be seen to
# fail: high (each rail's sum over 3%) or missing (the decoder's drop was never analysed)
def plant(fault, folder):
    figures = {
        "high": {TOP: {"VDD": 1.9, "VSS": 1.7}, DECODER: {"VDD": 1.4, "VSS": 1.6}},
        "missing": {TOP: {"VDD": 1.2, "VSS": 1.1}, DECODER: {}},
    }
    if fault not in figures:
        unreadable(f"plant: no fault {fault}")
    for level, rails in figures[fault].items():
        limit = 2 if level == TOP else 1
        items = [{"name": f"drop/{net}", "status": "pass" if value <= limit else "fail",
                  "text": f"{value:.5g} % (at most {limit}), {6.3 * value:.3g} mV at u_cell (10, 10)"}
                 for net, value in rails.items()]
        if not rails:
            items = [{"name": "run", "status": "error", "text": "extraction found no routed net"}]
        status = "error" if not rails else "fail" if any(item["status"] == "fail" for item in items) else "pass"
        check = {"status": status, "items": items, "figures": {}, "notes": []}
        os.makedirs(os.path.join(folder, level), exist_ok=True)
        path = os.path.join(folder, level, "report.json")
        with open(path, "w") as handle:
            json.dump({"name": level, "top": level, "verdict": "FAIL", "checks": {"ir": check}}, handle, indent=1)
        print(f"wrote {path}")


if len(sys.argv) == 4 and sys.argv[1] == "--plant":
    plant(sys.argv[2], sys.argv[3])
    sys.exit(0)
if len(sys.argv) != 3:
    print("usage: check_ir_sum.py TOP_REPORT DECODER_REPORT | --plant FAULT FOLDER")
    sys.exit(2)
top = drops(sys.argv[1], TOP)
decoder = drops(sys.argv[2], DECODER)

# Add the levels' worst drops rail by rail
for net in sorted(top.keys() | decoder.keys()):
    if net not in top or net not in decoder:
        print(f"FAIL  ir/{net}: analysed at {TOP if net in top else DECODER} only", flush=True)
        failures.append(net)
        continue
    total = top[net] + decoder[net]
    ok = total <= RAIL_LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'}  ir/{net}: top {top[net]:.3f}% + decoder {decoder[net]:.3f}% = {total:.3f}%, "
          f"target at most {RAIL_LIMIT_PCT:g}%", flush=True)
    if not ok:
        failures.append(net)

print(f"{len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
