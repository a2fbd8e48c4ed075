#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys

from collect import sha256

# Hand-off corner: the cells' and the memories' Liberty corner. Sign-off names
# its corner folders after the cells'.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
CHECKS = {"setup": "max", "hold": "min"}

# A replay that reproduces sign-off lists the same slacks to the last of the
# six decimals that sta.tsv keeps.
REPLAY_TOLERANCE = 0.0000015


def rows(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def signoff_inputs(folder, name, mode, corner, signoff_root):
    """Sign-off's Liberty files, database and SPEF, from its sta.tcl, as paths in this checkout."""
    with open(os.path.join(folder, "sta.tcl")) as stream:
        text = stream.read()
    values = {}
    for key in ("here", "root", "odb", "spef", "libs"):
        found = re.search(rf'^set ::so::{key} (?:\[list )?(.*?)\]?$', text, re.M)
        if not found:
            raise ValueError(f"{folder}/sta.tcl sets no ::so::{key}")
        values[key] = re.findall(r'"([^"]*)"', found.group(1))
    here = values["here"][0]
    tail = f"/{name}/timing/{mode}/{corner}"
    if not here.endswith(tail):
        raise ValueError(f"{folder}/sta.tcl ran in {here}, not in a folder ending {tail}")
    prefixes = ((here[: -len(tail)] + "/", signoff_root), (values["root"][0] + "/", ""))

    def local(path):
        for prefix, replacement in prefixes:
            if path.startswith(prefix):
                return os.path.join(replacement, path[len(prefix):])
        return path

    return [local(path) for path in values["libs"]], local(values["odb"][0]), local(values["spef"][0])


def run(command, env, log):
    with open(log, "w") as out:
        return subprocess.run(command, env=dict(os.environ, **env), stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--sdc-dir")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--signoff-name", action="append", default=[], metavar="LEVEL=NAME")
    parser.add_argument("--work", default="build/handoff_check/sdc")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bound", type=float, default=0.005)
    parser.add_argument("--mode", action="append", dest="modes")
    parser.add_argument("--corner", action="append", dest="corners")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    sdc_dir = args.sdc_dir or os.path.join(args.handoff, "sdc")
    names = dict(item.split("=", 1) for item in args.signoff_name)
    os.makedirs(args.work, exist_ok=True)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")

    faults = []

    def fault(message):
        faults.append(message)
        print(f"FAIL {message}")

    summary = []
    worst = {}
    for level in args.levels:
        name = names.get(level, level)
        timing = os.path.join(args.signoff, name, "timing")
        report_path = os.path.join(args.signoff, name, "report.json")
        if not os.path.isdir(timing) or not os.path.exists(report_path):
            fault(f"{level}: no sign-off timing in {timing}")
            continue
        with open(report_path) as stream:
            recorded = json.load(stream).get("inputs", {})
        netlist = os.path.join(args.handoff, "netlist", f"{level}.v")
        if not os.path.exists(netlist):
            fault(f"{level}: no {netlist}")
            continue
        with open(netlist) as stream:
            text = stream.read()
        blocks = [other for other in args.levels if other != level and re.search(rf"^\s*{other}\s", text, re.M)]
        modes = sorted(os.listdir(timing))
        if not modes:
            fault(f"{level}: {timing} holds no mode")
        for mode in modes:
            if args.modes and mode not in args.modes:
                continue
            folders = sorted(os.listdir(os.path.join(timing, mode)))
            if not folders:
                fault(f"{level} {mode}: sign-off timed no corner")
            for folder in folders:
                corner = next((key for key, (cells, _) in CORNERS.items() if cells == folder), None)
                if corner is None:
                    fault(f"{level} {mode}: sign-off corner {folder} has no hand-off corner")
                    continue
                if args.corners and corner not in args.corners:
                    continue
                label = f"{level} {mode} {corner}"
                signed = os.path.join(timing, mode, folder)
                sdc = os.path.join(sdc_dir, f"{level}.{mode}.{corner}.sdc")
                cells, macro_corner = CORNERS[corner]
                liberty = [os.path.join(kit, f"sg13g2_stdcell_{cells}.lib")]
                liberty += [os.path.join(memories, f"{macro}_{macro_corner}.lib") for macro in MACROS]
                liberty += [os.path.join(args.handoff, "lib", f"{block}_{corner}.lib") for block in blocks]
                spef = os.path.join(args.handoff, "spef", f"{level}_{corner}.spef")
                missing = [path for path in [sdc, spef] + liberty if not os.path.exists(path)]
                try:
                    signed_liberty, signed_odb, signed_spef = signoff_inputs(signed, name, mode, folder, args.signoff)
                except (OSError, ValueError) as error:
                    fault(f"{label}: {error}")
                    continue
                missing += [path for path in signed_liberty + [signed_odb, signed_spef] if not os.path.exists(path)]
                missing += [os.path.join(signed, file) for file in ("effective.sdc", "sta.tsv") if not os.path.exists(os.path.join(signed, file))]
                if missing:
                    for path in missing:
                        fault(f"{label}: {path} is missing")
                    continue
                for path in signed_liberty:
                    if path in recorded and sha256(path) != recorded[path]:
                        fault(f"{label}: {path} is not the file that sign-off read")

                # DELIVERED SDC
                prefix = os.path.join(args.work, f"{level}.{mode}.{corner}")
                for suffix in (".handoff.tsv", ".handoff.groups.tsv", ".handoff.sdc", ".signoff.tsv", ".signoff.endpoints.tsv"):
                    if os.path.exists(prefix + suffix):
                        os.remove(prefix + suffix)
                status = run(["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", "scripts/handoff/sdc_handoff.tcl"],
                             {"LEVEL": level, "LIBERTY": " ".join(liberty), "NETLIST": netlist, "SPEF": spef, "SDC": sdc,
                              "OUT": prefix + ".handoff"}, prefix + ".handoff.log")
                if status or not os.path.exists(prefix + ".handoff.tsv"):
                    fault(f"{label}: the session on {sdc} ended with exit {status} (see {prefix}.handoff.log)")
                    continue
                with open(prefix + ".handoff.sdc") as stream, open(os.path.join(signed, "effective.sdc")) as effective:
                    if stream.read() != effective.read():
                        fault(f"{label}: {sdc} does not read as sign-off's effective.sdc "
                              f"(diff {prefix}.handoff.sdc {signed}/effective.sdc)")

                # SIGN-OFF REPLAY
                # One thread, as sign-off's own session ran: with more, OpenSTA
                # picked another of two launch paths 11 fs apart on the 1.2 top.
                status = run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", "scripts/handoff/sdc_signoff.tcl"],
                             {"LIBERTY": " ".join(signed_liberty), "ODB": signed_odb, "SPEF": signed_spef,
                              "EFFECTIVE": os.path.join(signed, "effective.sdc"), "PORT_GROUPS": prefix + ".handoff.groups.tsv",
                              "OUT": prefix + ".signoff"}, prefix + ".signoff.log")
                if status or not os.path.exists(prefix + ".signoff.tsv"):
                    fault(f"{label}: the replay of sign-off's session ended with exit {status} (see {prefix}.signoff.log)")
                    continue
                recorded_ends, replayed_ends = {}, {}
                for source, table in ((os.path.join(signed, "sta.tsv"), recorded_ends), (prefix + ".signoff.endpoints.tsv", replayed_ends)):
                    with open(source) as stream:
                        for line in stream:
                            fields = line.rstrip("\n").split("\t")
                            if fields[0] == "slack":
                                table.setdefault(tuple(fields[1:4] + fields[5:6]), []).append((float(fields[4]), fields[6]))
                            elif fields[0] == "worst":
                                table[("worst", fields[1])] = [(float(fields[2]), "")]
                if recorded_ends.keys() != replayed_ends.keys():
                    fault(f"{label}: the replay has {len(recorded_ends.keys() ^ replayed_ends.keys())} endpoints that sta.tsv has not, or the reverse")
                    continue
                uneven = [key for key in recorded_ends if len(recorded_ends[key]) != len(replayed_ends[key])]
                if uneven:
                    fault(f"{label}: the replay lists {len(uneven)} endpoints, {' '.join(uneven[0])} first, more or fewer times than sta.tsv")
                    continue
                drift = max(abs(a[0] - b[0]) for key in recorded_ends for a, b in zip(sorted(recorded_ends[key]), sorted(replayed_ends[key])))
                if drift > REPLAY_TOLERANCE:
                    fault(f"{label}: the replay differs from sta.tsv by up to {drift:.6f} ns")
                    continue

                # PORT GROUPS
                groups = {row["group"]: row for row in rows(prefix + ".handoff.groups.tsv")}
                delivered = {(row["group"], row["check"]): row for row in rows(prefix + ".handoff.tsv")}
                replayed = {(row["group"], row["check"]): row for row in rows(prefix + ".signoff.tsv")}
                if delivered.keys() != replayed.keys() or not delivered:
                    fault(f"{label}: the two sessions timed different port groups")
                    continue
                for key, row in delivered.items():
                    group = groups[key[0]]
                    ports = group["ports"].split(" ")
                    theirs, ours = replayed[key]["slack_ns"], row["slack_ns"]
                    entry = [level, mode, corner, key[0], group["line"], group["command"], key[1], group["count"], ports[0], theirs, ours]
                    side = CHECKS[key[1]]
                    direction = "input" if group["command"] == "set_input_delay" else "output"
                    what = f"{label} group {key[0]} (line {group['line']}, {group['command']} {group['side']}, {ports[0]} and {len(ports) - 1} more) {key[1]}"
                    place = (level, mode, key[0], key[1])
                    if theirs == "constant" and ours == "constant":
                        summary.append(entry + ["-", "constant"])
                        print(f"NOTE {what}: every port is held by case analysis in both sessions, so the group has no path")
                        worst.setdefault(place, (None, corner, group, ports, theirs, ours))
                        continue
                    if "none" in (theirs, ours) or "constant" in (theirs, ours):
                        summary.append(entry + ["-", "FAIL"])
                        fault(f"{what}: sign-off {theirs}, hand-off {ours}")
                        continue

                    # Sign-off's own record, against the replay: an output port is an endpoint of
                    # sta.tsv, and an endpoint's worst slack bounds every path that ends there.
                    if direction == "output":
                        listed = [slack for port in ports for slack, _ in recorded_ends.get((side, f"output {key[1]}", "1", port), [])]
                        if not listed or abs(min(listed) - float(theirs)) > REPLAY_TOLERANCE:
                            fault(f"{what}: the replay reads {theirs} ns, sta.tsv {min(listed) if listed else 'nothing'}")
                    else:
                        listed = [slack for end, ends in recorded_ends.items() if len(end) == 4 and end[0] == side
                                  for slack, start in ends if start in ports]
                        if listed and float(theirs) > min(listed) + REPLAY_TOLERANCE:
                            fault(f"{what}: the replay reads {theirs} ns, above the {min(listed):.6f} ns that sta.tsv lists from its ports")
                    difference = float(ours) - float(theirs)
                    verdict = "PASS" if abs(difference) <= args.bound else "FAIL"
                    summary.append(entry + [f"{difference:+.6f}", verdict])
                    if verdict == "FAIL":
                        fault(f"{what}: hand-off {ours} ns, sign-off {theirs} ns, {difference * 1000:+.1f} ps")
                    if place not in worst or worst[place][0] is None or abs(difference) > abs(worst[place][0]):
                        worst[place] = (difference, corner, group, ports, theirs, ours)
                count = sum(len(ends) for key, ends in recorded_ends.items() if len(key) == 4)
                print(f"{label}: {len(groups)} port groups, sign-off's session reproduced ({count} endpoint slacks and both worst slacks)")

    with open(os.path.join(args.work, "summary.tsv"), "w") as stream:
        stream.write("level\tmode\tcorner\tgroup\tline\tcommand\tcheck\tports\tfirst_port\tsignoff_ns\thandoff_ns\tdifference_ns\tverdict\n")
        for entry in summary:
            stream.write("\t".join(entry) + "\n")
    print("largest difference of each port group and check over the corners (hand-off less sign-off):")
    for (level, mode, group, check), (difference, corner, row, ports, theirs, ours) in worst.items():
        figure = "held by case analysis" if difference is None else f"{difference * 1000:+7.3f} ps at {corner}"
        print(f"  {level:9} {mode:5} line {row['line']:>3} {row['command']:16} {row['side']:4} {check:5} "
              f"{len(ports):3} ports from {ports[0]:16} {figure}")
    if faults:
        print(f"port groups checked against sign-off: {len(faults)} faults")
        return 1
    if not summary:
        print("FAIL no port group was checked")
        return 1
    print(f"every port group within {args.bound * 1000:.0f} ps of sign-off ({len(summary)} figures, {args.work}/summary.tsv)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
