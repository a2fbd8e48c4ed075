#!/usr/bin/env python3
"""Drop counters held at full: builds tb/quorn_fld_counter_tb.sv around the top and runs it."""
import argparse
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
MODELS = [
    ROOT / "scripts" / "scan_shift" / "clock_gates.v",
    PDK / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    PDK / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
BENCH = ROOT / "tb" / "quorn_fld_counter_tb.sv"

# MUTANT
# value[19] inverted on the hold path of a full counter. It changes nothing until an event finds the counter at
# 0xFFFF_FFFF, so the bench must fail on it.
COUNTER = "rtl/qf_counter.v"
MUTANT = ("      value <= value ^ carry[31:0];\n    end\n",
          "      value <= value ^ carry[31:0];\n    end else begin\n      value <= value ^ 32'h0008_0000;\n    end\n")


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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--mutant", action="store_true",
                        help="run on a copy with the full-counter mutant; the bench must then fail")
    options = parser.parse_args()

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    try:
        design = json.loads((ROOT / "designs" / "quorn_fld.json").read_text())
        files = [ROOT / name for name in design["files"]]

        if options.mutant:
            text = (ROOT / COUNTER).read_text()
            if text.count(MUTANT[0]) != 1:
                raise RuntimeError(f"{COUNTER} does not hold the counter's step exactly once")
            copy = out / "qf_counter.v"
            copy.write_text(text.replace(*MUTANT))
            files = [copy if path == ROOT / COUNTER else path for path in files]
            print(f"mutant: {COUNTER} with value[19] inverted on the hold path", flush=True)

        missing = [str(path) for path in files + MODELS + [BENCH] if not path.is_file()]
        if missing:
            raise RuntimeError("missing files: " + " ".join(missing))

        # BUILD
        # Without optimization, as for the same-word check, because the top's C++ is slow to compile.
        obj = out / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-DFUNCTIONAL", "--top-module", BENCH.stem, "--Mdir", str(obj), "-o", "bench",
                   "-j", str(options.jobs), "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   *map(str, MODELS), *map(str, files), str(BENCH)]
        started = time.time()
        code, output = run(command, 1800)
        (out / "build.log").write_text(" ".join(command) + "\n\n" + output)
        if code or not (obj / "bench").is_file():
            raise RuntimeError(f"verilator failed ({code}), see {out / 'build.log'}")
        print(f"built in {time.time() - started:.0f} s", flush=True)

        # RUN
        code, log = run([str(obj / "bench")], 300)
        (out / "run.log").write_text(log)
        lines = log.splitlines()
        for line in lines:
            if line.startswith(("ERROR", "DROP_COUNT", "BENCH")):
                print(line)
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        if options.mutant and passed:
            faults.append("the bench passed on the mutant")
        if not options.mutant and not passed:
            faults.append("the bench failed")
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        faults.append(str(error))

    for fault in faults:
        print("FAIL " + fault)
    print(f"counter_full {'FAILED' if faults else 'passed'}" + (" (mutant caught)" if options.mutant and not faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
