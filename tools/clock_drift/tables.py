#!/usr/bin/env python3
"""Markdown tables from clock_drift reports."""

import re
import statistics
import sys

USAGE = """usage:
  tables.py offsets BEFORE AFTER BEFORE_LABEL AFTER_LABEL
  tables.py stages LABEL REPORT [LABEL REPORT ...]
  tables.py pieces SRAM[,SRAM...] LABEL REPORT [LABEL REPORT ...]
  tables.py places BEFORE AFTER
  tables.py branches BEFORE AFTER BEFORE_LABEL AFTER_LABEL"""

PIN = 5


def fail(message):
    sys.exit(f"CLOCK_DRIFT FAIL {message}")


def short_name(name):
    bank = re.match(r"engine\.store\.bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    score = re.search(r"banks\[(\d+)\]", name)
    if score:
        return f"score {score.group(1)}"
    return name


def load(path):
    data = {"path": path, "srams": {}, "branches": {}}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "REFERENCE":
            data["reference"] = float(fields[1])
            data["registers"] = int(fields[2])
        elif keyword == "BRANCH":
            data["branches"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
        elif keyword == "SRAM":
            name = fields[1].replace("\\", "")
            current = {"name": name, "id": fields[2], "nets": {}}
            data["srams"][short_name(name)] = current
        elif keyword == "CELLS":
            current["tree_driver"], current["tap"], current["driver"], current["driver_master"] = fields[1:5]
        elif keyword == "NETS":
            current["tree_net"], current["branch_net"], current["sram_net"] = fields[1:4]
        elif keyword == "ARRIVAL":
            current["arrival"] = [float(value) for value in fields[1:]]
        elif keyword == "SLEW":
            current["slew"] = [float(value) for value in fields[1:]]
        elif keyword == "PLACE":
            current["place"] = [float(value) for value in fields[2:4] + fields[5:7] + fields[8:10] + fields[11:13]]
        elif keyword == "SPAN":
            current["span"] = [float(fields[2]), float(fields[4]), float(fields[6])]
        elif keyword == "NET":
            current["nets"][fields[1]] = {
                "name": fields[2],
                "fanout": int(fields[4]),
                "pin_cap": float(fields[6]),
                "wire_cap": float(fields[8]),
                "routed": line.split(" routed ", 1)[1],
            }
    if "reference" not in data:
        fail(f"{path} has no register mean")
    if not data["srams"]:
        fail(f"{path} has no SRAM branch")
    for key, sram in data["srams"].items():
        if len(sram.get("arrival", [])) != 6 or len(sram.get("slew", [])) != 6:
            fail(f"{path} is incomplete at {key}")
    return data


def order(key):
    kind, _, number = key.partition(" ")
    return (kind != "bank", kind, int(number) if number.isdigit() else 0)


def common_keys(runs):
    keys = set(runs[0]["srams"])
    for run in runs[1:]:
        if set(run["srams"]) != keys:
            fail(f"{runs[0]['path']} and {run['path']} name different SRAMs")
    return sorted(keys, key=order)


def pieces(sram):
    times = sram["arrival"]
    return [times[index + 1] - times[index] for index in range(5)]


def offset(run, sram):
    return sram["arrival"][PIN] - run["reference"]


def hung_on(before, after):
    net = before["tree_net"].replace("_clk_root_regs", "")
    if before["tree_net"] != after["tree_net"]:
        net += " / " + after["tree_net"].replace("_clk_root_regs", "")
    return net


def offsets_table(before, after, before_label, after_label):
    keys = common_keys([before, after])
    shift = after["reference"] - before["reference"]
    print(f"| SRAM | hung on | {before_label} arrival | {before_label} offset | {after_label} arrival | {after_label} offset"
          " | drift | of which register mean against hang point | of which branch |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---:|")
    print(f"| register mean ({before['registers']} clk registers) | | {before['reference']:.1f} | "
          f"| {after['reference']:.1f} | | {shift:+.1f} (absolute) | | |")
    for key in keys:
        first = before["srams"][key]
        last = after["srams"][key]
        hang = last["arrival"][0] - first["arrival"][0] - shift
        branch = (last["arrival"][PIN] - last["arrival"][0]) - (first["arrival"][PIN] - first["arrival"][0])
        print(f"| {key} | {hung_on(first, last)} | {first['arrival'][PIN]:.1f} | {offset(before, first):+.1f} "
              f"| {last['arrival'][PIN]:.1f} | {offset(after, last):+.1f} "
              f"| {offset(after, last) - offset(before, first):+.1f} | {hang:+.1f} | {branch:+.1f} |")
    mean_before = statistics.mean(offset(before, before["srams"][key]) for key in keys)
    mean_after = statistics.mean(offset(after, after["srams"][key]) for key in keys)
    print(f"| mean of {len(keys)} | | | {mean_before:+.1f} | | {mean_after:+.1f} | {mean_after - mean_before:+.1f} | | |")


def stages_table(labels, runs):
    keys = common_keys(runs)
    print("| SRAM | " + " | ".join(labels) + " |")
    print("|---|" + "---:|" * len(runs))
    print("| register mean | " + " | ".join(f"{run['reference']:.1f}" for run in runs) + " |")
    for key in keys:
        print(f"| {key} | " + " | ".join(f"{offset(run, run['srams'][key]):+.1f}" for run in runs) + " |")
    largest = [max(offset(run, sram) for sram in run["srams"].values()) for run in runs]
    mean = [statistics.mean(offset(run, sram) for sram in run["srams"].values()) for run in runs]
    print("| largest SRAM offset | " + " | ".join(f"{value:+.1f}" for value in largest) + " |")
    print("| mean SRAM offset | " + " | ".join(f"{value:+.1f}" for value in mean) + " |")


def pieces_table(keys, labels, runs):
    known = common_keys(runs)
    for key in keys:
        if key not in known:
            fail(f"no SRAM named '{key}' (known: {', '.join(known)})")
    print("| SRAM | parasitics | hang point | tree wire | tap | tap to driver wire | driver | driver to pin wire | pin"
          " | edge at driver input | edge at pin |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
    for key in keys:
        for label, run in zip(labels, runs):
            sram = run["srams"][key]
            print(f"| {key} | {label} | {sram['arrival'][0]:.1f} | "
                  + " | ".join(f"{value:.1f}" for value in pieces(sram))
                  + f" | {sram['arrival'][PIN]:.1f} | {sram['slew'][3]:.1f} | {sram['slew'][PIN]:.1f} |")
        if len(runs) < 2:
            continue
        first = runs[0]["srams"][key]
        last = runs[-1]["srams"][key]
        change = [after - before for before, after in zip(pieces(first), pieces(last))]
        print(f"| {key} | change | {last['arrival'][0] - first['arrival'][0]:+.1f} | "
              + " | ".join(f"{value:+.1f}" for value in change)
              + f" | {last['arrival'][PIN] - first['arrival'][PIN]:+.1f} | {last['slew'][3] - first['slew'][3]:+.1f}"
              f" | {last['slew'][PIN] - first['slew'][PIN]:+.1f} |")


def places_table(before, after):
    keys = common_keys([before, after])
    print("| SRAM | tap moved (um) | driver moved (um) | same tree net | tap to driver span (um) | driver to pin span (um) |")
    print("|---|---:|---:|---|---:|---:|")
    for key in keys:
        first = before["srams"][key]["place"]
        last = after["srams"][key]["place"]
        tap = abs(first[2] - last[2]) + abs(first[3] - last[3])
        driver = abs(first[4] - last[4]) + abs(first[5] - last[5])
        same = "yes" if before["srams"][key]["tree_net"] == after["srams"][key]["tree_net"] else "no"
        span = after["srams"][key]["span"]
        print(f"| {key} | {tap:.2f} | {driver:.2f} | {same} | {span[1]:.1f} | {span[2]:.1f} |")


def branches_table(before, after, before_label, after_label):
    print(f"| branch | sinks | {before_label} offset | {after_label} offset | drift |")
    print("|---|---:|---:|---:|---:|")
    for name in sorted(set(before["branches"]) | set(after["branches"])):
        if name not in before["branches"] or name not in after["branches"]:
            print(f"| {name} | | | | only in one report |")
            continue
        sinks, _, first = before["branches"][name]
        _, _, last = after["branches"][name]
        print(f"| {name} | {sinks} | {first:+.1f} | {last:+.1f} | {last - first:+.1f} |")


def pairs(arguments):
    if not arguments or len(arguments) % 2:
        sys.exit(USAGE)
    return arguments[0::2], [load(path) for path in arguments[1::2]]


def main(arguments):
    mode = arguments[0] if arguments else ""
    if mode == "offsets" and len(arguments) == 5:
        offsets_table(load(arguments[1]), load(arguments[2]), arguments[3], arguments[4])
    elif mode == "stages":
        stages_table(*pairs(arguments[1:]))
    elif mode == "pieces" and len(arguments) >= 4:
        pieces_table(arguments[1].split(","), *pairs(arguments[2:]))
    elif mode == "places" and len(arguments) == 3:
        places_table(load(arguments[1]), load(arguments[2]))
    elif mode == "branches" and len(arguments) == 5:
        branches_table(load(arguments[1]), load(arguments[2]), arguments[3], arguments[4])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
