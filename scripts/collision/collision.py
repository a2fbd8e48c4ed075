#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
MODELS = [
    ROOT / "scripts" / "scan_shift" / "clock_gates.v",
    PDK / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    PDK / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# BREAK
# The read strobes lose their suppression on a forwarding hit. The lanes
# still take the forwarded sum, so the profiles stay right and the only
# fault left is a read of the word that port A writes at the same edge.
ACCUM = "rtl/fld_accum.v"
BREAK = [
    ("assign read[0] = valid0 & ~bank0 & miss;", "assign read[0] = valid0 & ~bank0;"),
    ("assign read[1] = valid0 & bank0 & miss;", "assign read[1] = valid0 & bank0;"),
]

FIRED = re.compile(r"^\[\d+\] %Error: sram_2p_512x32\.v:\d+: Assertion failed in \S+\.u_macro\d")
RESET_NOTE = re.compile(r"^note at [\d.]+ ns, core cycle \d+: register reset values after power-on")


# A time-out ends the whole process group, so no compiler outlives the script.
def run(command, timeout):
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise RuntimeError(f"{Path(command[0]).name} timed out after {timeout} s")
    return process.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--intact", action="store_true",
                        help="run the copy without the break; the check must then fail")
    parser.add_argument("--run", default="+test=loop +case=loop+edges")
    options = parser.parse_args()

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    faults = []
    summary = []

    def say(line):
        print(line, flush=True)
        summary.append(line)

    try:
        design = json.loads((ROOT / "designs" / "fld_part.json").read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]

        # BROKEN COPY
        text = (ROOT / ACCUM).read_text()
        if not options.intact:
            for original, broken in BREAK:
                if text.count(original) != 1:
                    raise RuntimeError(f"{ACCUM} does not hold '{original}' exactly once")
                text = text.replace(original, broken)
                say(f"break: '{original}' -> '{broken}'")
        else:
            say("intact copy, no break applied")
        copy = out / "fld_accum.v"
        copy.write_text(text)

        files = [ROOT / name for name in design["files"] + bench["files"]]
        files = [copy if path == ROOT / ACCUM else path for path in files]
        if copy not in files:
            raise RuntimeError(f"{ACCUM} is not a design file")
        missing = [str(path) for path in files + MODELS if not path.is_file()]
        if missing:
            raise RuntimeError("missing files: " + " ".join(missing))

        # BUILD
        # The C++ is compiled without optimization. The bench's initial
        # process alone is a 36 MB file, which did not compile in half an
        # hour at -O1 and takes about three minutes at -O0.
        obj = out / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-DFUNCTIONAL", "--top-module", bench["top"], "--Mdir", str(obj), "-o", "bench",
                   "-j", str(options.jobs), "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   *[f"-I{ROOT / name}" for name in bench["inc"]],
                   *map(str, MODELS), *map(str, files)]
        build_start = time.time()
        code, output = run(command, 1800)
        (out / "build.log").write_text(" ".join(command) + "\n\n" + output)
        if code or not (obj / "bench").is_file():
            raise RuntimeError(f"verilator failed ({code}), see {out / 'build.log'}")
        say(f"built in {time.time() - build_start:.0f} s")

        # RUN
        arguments = options.run.split() + [f"+period_ns={period}"]
        run_start = time.time()
        code, log = run([str(obj / "bench"), *arguments], 600)
        (out / "run.log").write_text(log)
        say(f"ran {' '.join(arguments)} in {time.time() - run_start:.0f} s, exit {code}")

        # VERDICT
        # The assertion must stop the run, after the reset that the bench
        # checks at power-on.
        lines = log.splitlines()
        reset_line = next((index for index, line in enumerate(lines) if RESET_NOTE.match(line)), None)
        fired_line = next((index for index, line in enumerate(lines) if FIRED.match(line)), None)
        for line in lines:
            if RESET_NOTE.match(line) or FIRED.match(line) or line.startswith(("BENCH PASS", "BENCH FAIL")):
                say(line)
        if fired_line is None:
            faults.append("the same-word assertion did not fire")
        elif reset_line is None or fired_line < reset_line:
            faults.append("the assertion fired before the bench had checked the power-on reset")
        if "BENCH PASS" in lines:
            faults.append("the bench passed")
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        faults.append(str(error))

    for fault in faults:
        say("FAIL " + fault)
    say(f"collision {'FAILED' if faults else 'passed'} in {time.time() - started:.0f} s")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
