#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
ACCEPTED = ("SIGNOFF PASS", "SIGNOFF OPEN")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_body(path):
    # The header's date is the only line that two extractions of one database
    # do not share.
    with open(path, "rb") as stream:
        return hashlib.sha256(b"".join(line for line in stream if not line.startswith(b"*DATE"))).hexdigest()


def views(folder, level, stage, spares):
    base = folder
    listed = [
        (f"gds/{level}.gds", "GDS, merged with the kit's cells and memories", f"{base}/{stage}.gds", None),
        (f"lef/{level}.lef", "LEF abstract", f"{base}/{level}.lef", "lef"),
        (f"netlist/{level}.v", "netlist, without filler", f"{base}/{stage}.v", "netlist"),
    ]
    for corner in CORNERS:
        listed.append((f"lib/{level}_{corner}.lib", f"Liberty timing model, {corner} corner", f"{base}/{level}_{corner}.lib", f"lib_{corner}"))
    for corner in CORNERS:
        listed.append((f"spef/{level}_{corner}.spef", f"SPEF, {corner} corner", f"{base}/{stage}_{corner}.spef", f"spef_{corner}"))
    if spares:
        listed.append((f"spares/{level}.tsv", "spare cells: instance, master, origin and orientation", f"{base}/spares.tsv", "spares"))
    return listed


def session(level, work, threads, stage, name, script, settings, log, origin):
    env = dict(os.environ, DESIGN=level, BUILD=work, FLOW_DIR="flow", THREADS=str(threads), STAGE=stage,
               VIEW_SCRIPT=script, **settings)
    with open(os.path.join(work, f"{name}.log"), "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/handoff/session.tcl"],
                                env=env, stdout=out, stderr=subprocess.STDOUT)
    log(f"{level}: {name} written from {origin} (exit {result.returncode})")


def regenerate(level, odb, work, threads, stage, log, spares):
    """Write every view that derives from the database again, in fresh sessions."""
    os.makedirs(work, exist_ok=True)
    link = os.path.join(work, f"{stage}.odb")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(odb), link)
    sessions = [("netlist", "scripts/handoff/netlist.tcl", {}), ("lef", "flow/abstract_lef.tcl", {"ABSTRACT_STAGE": stage})]
    for corner in CORNERS:
        sessions.append((f"lib_{corner}", "flow/timing_view.tcl", {"ABSTRACT_STAGE": stage, "CORNER": corner}))
    written = {
        "netlist": os.path.join(work, f"{stage}.v"),
        "lef": os.path.join(work, f"{level}.lef"),
    }
    for corner in CORNERS:
        written[f"lib_{corner}"] = os.path.join(work, f"{level}_{corner}.lib")
        written[f"spef_{corner}"] = os.path.join(work, f"{stage}_{corner}.spef")
    if spares:
        written["spares"] = os.path.join(work, "spares.tsv")
    for path in written.values():
        if os.path.exists(path):
            os.remove(path)
    for name, script, settings in sessions:
        session(level, work, threads, stage, name, script, settings, log, f"{odb} again")
    if spares:
        with open(os.path.join(work, "spares.log"), "w") as out:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/spare_list.tcl"],
                                    env=dict(os.environ, DESIGN=level, ODB=link, OUT=written["spares"]),
                                    stdout=out, stderr=subprocess.STDOUT)
        log(f"{level}: spares written from {odb} again (exit {result.returncode})")
    return written


def resolve_sdcs(level, odb, folder, work, threads, stage, log):
    """Each mode's SDC at each corner, with its port references as sign-off resolves them there."""
    written = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(work, f"{level}.{mode}.{corner}.sdc")
            if os.path.exists(path):
                os.remove(path)
            settings = {"MODE": mode, "CORNER": corner, "SDC": f"constraints/{level}.{mode}.sdc",
                        "SPEF": os.path.join(folder, f"{stage}_{corner}.spef"), "OUT": path}
            session(level, work, threads, stage, f"sdc_{mode}_{corner}", "scripts/handoff/resolve_sdc.tcl", settings, log,
                    f"constraints/{level}.{mode}.sdc on {odb}")
            written[(mode, corner)] = path
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--folder-suffix", default="", help="each level's folder under --flow is LEVEL followed by this")
    parser.add_argument("--signoff-name", action="append", default=[], metavar="LEVEL=NAME")
    parser.add_argument("--bound", type=float, default=0.005)
    parser.add_argument("--spares", action="store_true", help="each level's spare list is a view too")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    names = dict(item.split("=", 1) for item in args.signoff_name)

    faults = []

    def fault(message):
        faults.append(message)
        print(f"FAIL {message}")

    # SIGN-OFF RECORDS
    reports = {}
    for level in args.levels:
        name = names.get(level, level)
        path = os.path.join(args.signoff, name, "report.json")
        if not os.path.exists(path):
            fault(f"{level}: no sign-off report {path}")
            continue
        with open(path) as stream:
            report = json.load(stream)
        verdict = f"SIGNOFF {report.get('verdict')}"
        if report.get("name") != name or report.get("top") != level:
            fault(f"{level}: {path} is the report of {report.get('name')}, top {report.get('top')}")
        if verdict not in ACCEPTED:
            fault(f"{level}: {path} ends in {verdict}")
        if report.get("not_run"):
            fault(f"{level}: sign-off left checks out: {', '.join(report['not_run'])}")
        reports[level] = (path, verdict, report)
    recorded = {}
    for level, (path, verdict, report) in reports.items():
        for name, digest in report.get("inputs", {}).items():
            recorded.setdefault(name, []).append((level, digest))

    # DATABASES
    databases = {}
    for level, (path, verdict, report) in reports.items():
        odb = os.path.join(args.flow, level + args.folder_suffix, f"{args.stage}.odb")
        signed = report.get("inputs", {}).get(odb)
        if signed is None:
            fault(f"{level}: sign-off read no {odb}")
        elif not os.path.exists(odb):
            fault(f"{level}: {odb} is missing")
        elif sha256(odb) != signed:
            fault(f"{level}: {odb} is not the database signed off (sha256 {signed[:12]} in {path})")
        else:
            databases[level] = (odb, signed)

    # VIEWS
    rows = []
    for level in args.levels:
        if level not in databases:
            continue
        odb, signed = databases[level]
        folder = os.path.join(args.flow, level + args.folder_suffix)
        listed = views(folder, level, args.stage, args.spares)
        constraints = [f"constraints/{level}.{mode}.sdc" for mode in MODES]
        missing = [source for source in [source for _, _, source, _ in listed] + constraints if not os.path.exists(source)]
        for source in missing:
            fault(f"{level}: {source} is missing")
        if missing:
            continue
        work = os.path.join(args.work, level)
        written = regenerate(level, odb, work, args.threads, args.stage, print, args.spares)
        for name, kind, source, derived in listed:
            digest = sha256(source)
            for signer, expected in recorded.get(source, []):
                if digest != expected:
                    fault(f"{level}: {source} differs from the file that the sign-off run of {signer} read")
            if derived:
                fresh = written[derived]
                if not os.path.exists(fresh):
                    fault(f"{level}: {derived} could not be written from {odb} (see {args.work}/{level})")
                elif (spef_body(fresh) != spef_body(source)) if derived.startswith("spef") else (sha256(fresh) != digest):
                    fault(f"{level}: {source} is not the view that {odb} gives")
            elif source not in recorded:
                fault(f"{level}: {source} is neither derived from the database nor read by sign-off")
            rows.append((name, kind, digest, f"{odb} sha256 {signed[:16]}, {reports[level][1]}", source))

        # The SDCs come from the constraints that sign-off read, which must be
        # the committed ones.
        for source in constraints:
            digest = sha256(source)
            if (level, digest) not in recorded.get(source, []):
                fault(f"{level}: {source} is not the file that the sign-off run of {level} read")
        resolved = resolve_sdcs(level, odb, folder, work, args.threads, args.stage, print)
        for (mode, corner), path in resolved.items():
            if not os.path.exists(path):
                fault(f"{level}: the {mode} SDC at {corner} could not be written (see {work}/sdc_{mode}_{corner}.log)")
                continue
            rows.append((f"sdc/{level}.{mode}.{corner}.sdc", f"SDC, {mode} mode, {corner} corner, port delays resolved",
                         sha256(path), f"{odb} sha256 {signed[:16]}, {reports[level][1]}", path))

    # A refused hand-off leaves no folder behind, so that no older one passes
    # for the current build.
    if faults:
        shutil.rmtree(args.out, ignore_errors=True)
        print(f"hand-off refused: {len(faults)} faults")
        return 1

    # COLLECTION
    staging = args.out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    for name, kind, digest, origin, source in rows:
        target = os.path.join(staging, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        if sha256(target) != digest:
            print(f"FAIL {target} changed while it was copied")
            return 1
    with open(os.path.join(staging, "manifest.tsv"), "w") as manifest:
        manifest.write("file\tview\tsha256\tsource database\n")
        for name, kind, digest, origin, source in rows:
            manifest.write(f"{name}\t{kind}\t{digest}\t{origin}\n")
    with open(os.path.join(staging, "signoff.tsv"), "w") as runs:
        runs.write("level\treport\tverdict\tsignoff version\tdatabase\tsha256\n")
        for level in args.levels:
            path, verdict, report = reports[level]
            odb, signed = databases[level]
            runs.write(f"{level}\t{path}\t{verdict}\t{report.get('version')}\t{odb}\t{signed}\n")

    # DELIVERED SDCS
    # Each is read with the staged views alone and timed against sign-off.
    check = [sys.executable, "scripts/handoff/check_sdc.py", "--handoff", staging, "--signoff", args.signoff,
             "--work", os.path.join(args.work, "sdc"), "--threads", str(args.threads), "--bound", str(args.bound)]
    check += [f"--signoff-name={level}={names.get(level, level)}" for level in args.levels]
    if subprocess.run(check + args.levels).returncode:
        shutil.rmtree(staging, ignore_errors=True)
        shutil.rmtree(args.out, ignore_errors=True)
        print("hand-off refused: the delivered SDCs do not time as sign-off did")
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"{len(rows)} views of {', '.join(args.levels)} in {args.out}, listed in {args.out}/manifest.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
