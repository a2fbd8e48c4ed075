#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    PDK / "sg13g2_sram" / "verilog" / name
    for name in (
        "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    )
]

# Chains of each level, from the specification: four in every partition, and
# at the top the sixteen partition chains, four core chains and one APB chain.
CHAIN_COUNT = {"fld_part": 4, "quorn_fld": 21}
CLOCKS = ("clk", "apb_clk")
HELD = {"rst_n": 1, "apb_rst_n": 1, "scan_en": 1, "scan_mode": 1}
PERIOD_NS = 40
MARGIN_CYCLES = 320   # compared bits beyond the longest lag searched


class CheckError(Exception):
    pass


def run(command, log, env=None, timeout=900):
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-25:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))
    return time.time() - start


# CHAINS FILE
def read_chains(path):
    chains = {}
    coverage = None
    spares = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) flops (\d+) invert ([01]) parts \{([^}]*)\}", line)
        if match:
            parts = [tuple(item.split(":")) for item in match.group(4).split()]
            chains[int(match.group(1))] = {
                "flops": int(match.group(2)),
                "invert": int(match.group(3)),
                "parts": [(inst, int(index)) for inst, index in parts],
            }
            continue
        match = re.fullmatch(r"chain (\d+) fault \{(.*)\}", line)
        if match:
            chains[int(match.group(1))] = {"fault": match.group(2)}
            continue
        match = re.fullmatch(r"flops (\d+) off (\d+) \{(.*)\}", line)
        if match:
            coverage = (int(match.group(1)), int(match.group(2)), match.group(3))
            continue
        match = re.fullmatch(r"spares (\d+) untied (\d+) \{(.*)\}", line)
        if match:
            spares = (int(match.group(1)), int(match.group(2)), match.group(3))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if coverage is None or spares is None:
        raise CheckError(f"{path} has no coverage or spare line")
    return chains, coverage, spares


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2:
            order.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return order


# NETLIST PORTS
def module_ports(netlist, module):
    text = Path(netlist).read_text()
    start = text.find(f"module {module} (")
    if start < 0:
        raise CheckError(f"{netlist} has no module {module}")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;",
                             text[start:text.find("endmodule", start)], re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        if direction == "inout":
            raise CheckError(f"{module} has an inout port {name}")
        ports.append((direction, name, width))
    header = text[text.index("(", start) + 1:text.index(");", start)]
    listed = [name.strip() for name in header.split(",")]
    if sorted(listed) != sorted(name for _, name, _ in ports):
        raise CheckError(f"the ports of {module} in {netlist} do not match its port list")
    return ports


# FAULTS
# A cut ties a flop's scan input low, an invert turns it over, and a skip
# feeds it from the scan input of the flop before it, so the chain is one
# flop short.
def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise CheckError(f"instance {name} not found in the netlist")
    return match.start(), text.index(";", match.start())


def scan_input(text, name):
    begin, end = instance_span(text, name)
    match = re.search(r"\.SCD\(([^()]*)\)", text[begin:end])
    if not match:
        raise CheckError(f"{name} has no SCD connection")
    return begin + match.start(1), begin + match.end(1), match.group(1)


def inject(netlist, copy, fault, order, chain, position):
    flops = order.get(chain, [])
    if not 1 <= position < len(flops):
        raise CheckError(f"chain {chain} has {len(flops)} own flops, position {position} is outside it")
    text = Path(netlist).read_text()
    begin, end, net = scan_input(text, flops[position])
    if fault == "cut":
        replacement = "1'b0"
    elif fault == "invert":
        replacement = f"~{net}"
    else:
        replacement = scan_input(text, flops[position - 1])[2]
    Path(copy).write_text(text[:begin] + replacement + text[end:])
    return f"{fault} at {flops[position]} (position {position} of chain {chain}), SCD {net} -> {replacement}"


# TESTBENCH
def testbench(module, ports, count, search, cycles):
    lines = ["// Generated by scripts/scan_shift/scan_shift.py.", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    free = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in HELD:
            lines.append(f"  reg {name} = 1'b{HELD[name]};")
        else:
            lines.append(f"  reg {vector}{name} = '0;")
            if name != "scan_in":
                free.append((name, width))
    connections = ",\n".join(f"    .{name} ({name})" for _, name, _ in ports)
    lines += ["", f"  {module} dut (", connections, "  );", ""]
    lines += [
        f"  localparam CYCLES = {cycles};",
        f"  localparam SEARCH = {search};",
        f"  localparam CHAINS = {count};",
        "",
        "  reg [CHAINS-1:0] pushed [0:CYCLES-1];",
        "  reg [CHAINS-1:0] seen [0:CYCLES-1];",
        "  reg [63:0] state = 64'h9e37_79b9_7f4a_7c15;",
        "  integer cycle;",
        "  integer chain;",
        "  integer lag;",
        "  integer bit_index;",
        "  integer found;",
        "  integer polarity;",
        "  integer ones;",
        "  reg match_true;",
        "  reg match_inverted;",
        "",
        "  function automatic [63:0] next_state(input [63:0] value);",
        "    reg [63:0] x;",
        "    begin",
        "      x = value;",
        "      x = x ^ (x << 13);",
        "      x = x ^ (x >> 7);",
        "      x = x ^ (x << 17);",
        "      next_state = x;",
        "    end",
        "  endfunction",
        "",
        "  // SHIFT",
        "  // Inputs change mid-way through the low phase, and scan_out is strobed",
        "  // just before the rising edge, so a bit pushed at edge t is seen at edge",
        "  // t + L of a chain of L flops.",
        "  initial begin",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        f"      #{PERIOD_NS // 4};",
        "      state = next_state(state);",
        "      scan_in = state[CHAINS-1:0];",
    ]
    for name, width in free:
        words = (width + 31) // 32
        lines.append(f"      {name} = {{{', '.join(['$urandom'] * words)}}};" if words > 1 else f"      {name} = $urandom;")
    lines += [
        "      pushed[cycle] = scan_in;",
        f"      #{PERIOD_NS // 4 - 1};",
        "      seen[cycle] = scan_out;",
        "      #1;",
    ]
    lines += [f"      {name} = 1'b1;" for _, name, _ in ports if name in CLOCKS]
    lines.append(f"      #{PERIOD_NS // 2};")
    lines += [f"      {name} = 1'b0;" for _, name, _ in ports if name in CLOCKS]
    lines += [
        "    end",
        "",
        "    // LAGS",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      found = -1;",
        "      polarity = 0;",
        "      ones = 0;",
        "      for (bit_index = SEARCH; bit_index < CYCLES; bit_index = bit_index + 1) ones = ones + seen[bit_index][chain];",
        "      for (lag = 0; lag <= SEARCH && found < 0; lag = lag + 1) begin",
        "        match_true = 1'b1;",
        "        match_inverted = 1'b1;",
        "        for (bit_index = SEARCH; bit_index < CYCLES; bit_index = bit_index + 1) begin",
        "          if (seen[bit_index][chain] !== pushed[bit_index - lag][chain]) match_true = 1'b0;",
        "          if (seen[bit_index][chain] !== ~pushed[bit_index - lag][chain]) match_inverted = 1'b0;",
        "        end",
        "        if (match_true) found = lag;",
        "        else if (match_inverted) begin",
        "          found = lag;",
        "          polarity = 1;",
        "        end",
        "      end",
        "      if (found < 0) $display(\"lag %0d none ones %0d of %0d\", chain, ones, CYCLES - SEARCH);",
        "      else $display(\"lag %0d %0d invert %0d ones %0d of %0d\", chain, found, polarity, ones, CYCLES - SEARCH);",
        "    end",
        "    $display(\"shift done %0d cycles\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# RESULTS
def read_lags(log, count):
    lags = {}
    done = False
    for line in Path(log).read_text().splitlines():
        match = re.fullmatch(r"lag (\d+) (?:(\d+) invert ([01])|none) ones (\d+) of (\d+)", line.strip())
        if match:
            chain = int(match.group(1))
            lag = None if match.group(2) is None else (int(match.group(2)), int(match.group(3)))
            lags[chain] = (lag, int(match.group(4)), int(match.group(5)))
        elif re.fullmatch(r"shift done \d+ cycles", line.strip()):
            done = True
    if not done:
        raise CheckError(f"{log} has no end of shift line")
    missing = [chain for chain in range(count) if chain not in lags]
    if missing:
        raise CheckError(f"{log} gives no lag for chains {missing}")
    return lags


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAIN_COUNT))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", help="the partition's output folder, for the top")
    parser.add_argument("--fault", choices=("cut", "invert", "skip"))
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TMPDIR="/tmp")
    started = time.time()
    summary = []
    faults = []

    def say(line):
        print(line, flush=True)
        summary.append(line)

    try:
        # NETLIST AND CHAINS
        odb = Path(options.odb)
        if not odb.is_file():
            raise CheckError(f"{odb} does not exist")
        netlist = out / "netlist.v"
        chains_file = out / "chains.txt"
        order_file = out / "chain_order.txt"
        for stale in (netlist, chains_file, order_file):
            stale.unlink(missing_ok=True)
        run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "chains.tcl")], out / "chains.log",
            env=dict(env, CHECK_ODB=str(odb), NETLIST=str(netlist), CHAINS=str(chains_file), ORDER=str(order_file)))
        netlist.write_text(f"// Generated by OpenROAD write_verilog in scripts/scan_shift/chains.tcl from {odb}\n"
                           + netlist.read_text())
        chains, (flops, off, off_names), (spares, untied, untied_names) = read_chains(chains_file)
        order = read_order(order_file)
        say(f"{options.level}: {len(chains)} chains traced in {odb}, {flops} scan flops, {off} on no chain, "
            f"{spares} spare flops, {untied} not tied off")

        # EXPECTED LAGS
        part_chains = {}
        sources = [netlist]
        if any(chain.get("parts") for chain in chains.values()):
            if not options.part:
                raise CheckError("the top's chains run through partitions, and no partition folder was given")
            part_chains, _, _ = read_chains(Path(options.part) / "chains.txt")
            sources.insert(0, Path(options.part) / "netlist.v")
        expected = {}
        for index in range(CHAIN_COUNT[options.level]):
            chain = chains.get(index)
            if chain is None:
                faults.append(f"chain {index}: no scan_in[{index}] port")
                continue
            if "fault" in chain:
                faults.append(f"chain {index}: {chain['fault']}")
                continue
            length = chain["flops"]
            invert = chain["invert"]
            for inst, part_index in chain["parts"]:
                part = part_chains.get(part_index)
                if part is None or "fault" in part:
                    faults.append(f"chain {index}: partition chain {part_index} of {inst} is not traced")
                    continue
                length += part["flops"]
                invert ^= part["invert"]
            expected[index] = (length, invert)
        extra = sorted(set(chains) - set(range(CHAIN_COUNT[options.level])))
        if extra:
            faults.append(f"scan ports beyond the specification's {CHAIN_COUNT[options.level]} chains: {extra}")
        if off:
            faults.append(f"{off} scan flops on no chain ({off_names})")
        if untied:
            faults.append(f"{untied} spare flops on a chain or not tied off ({untied_names})")

        if options.fault:
            faulty = out / "netlist_fault.v"
            say("fault: " + inject(netlist, faulty, options.fault, order, options.chain, options.position))
            sources[-1] = faulty

        # CELL MODELS
        cells = out / "cells.v"
        run(["yosys", "-q", "-l", str(out / "cells.log"), "-p",
             f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"], out / "cells.out", env=env)

        # TESTBENCH
        ports = module_ports(netlist, options.level)
        names = {name for _, name, _ in ports}
        for required in ("clk", "scan_in", "scan_out", *HELD):
            if required not in names and not (required.startswith("apb") and options.level == "fld_part"):
                raise CheckError(f"{options.level} has no port {required}")
        if not expected:
            raise CheckError("no chain could be traced")
        longest = max(length for length, _ in expected.values())
        search = 2 * longest + 16
        cycles = search + MARGIN_CYCLES
        bench = out / "scan_shift_tb.sv"
        bench.write_text(testbench(options.level, ports, CHAIN_COUNT[options.level], search, cycles))

        # VERILATOR
        model = out / "model"
        build_seconds = run(
            ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Mdir", str(model),
             "-o", "scan_shift", "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
             "-CFLAGS", "-O1", str(cells), str(HERE / "clock_gates.v"), *map(str, SRAM_MODELS),
             *map(str, sources), str(bench)],
            out / "verilator.log", env=dict(env, MAKEFLAGS="-j4"), timeout=1200)
        sim_log = out / "shift.log"
        sim_seconds = run([str(model / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"], sim_log)
        lags = read_lags(sim_log, CHAIN_COUNT[options.level])

        # COMPARISON
        say(f"{options.level}: built in {build_seconds:.0f} s, {cycles} shift cycles at {PERIOD_NS} ns in {sim_seconds:.1f} s")
        say(f"{'chain':>5}  {'traced':>6}  {'observed':>8}  result")
        for index in range(CHAIN_COUNT[options.level]):
            lag, ones, window = lags[index]
            want = expected.get(index)
            if want is None:
                say(f"{index:>5}  {'-':>6}  {'-':>8}  FAIL (not traced)")
                continue
            if lag is None:
                seen = "none"
                ok = False
            else:
                seen = f"{lag[0]}{' inv' if lag[1] else ''}"
                ok = lag == want
            if ok and not 0 < ones < window:
                ok = False
                seen += " const"
            if not ok:
                faults.append(f"chain {index}: traced {want[0]} flops, observed lag {seen} ({ones} ones in {window})")
            say(f"{index:>5}  {want[0]:>6}  {seen:>8}  {'ok' if ok else 'FAIL'}")
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        faults.append(str(error))

    for fault in faults:
        say("FAIL " + fault)
    say(f"{options.level}: scan shift {'FAILED' if faults else 'passed'} in {time.time() - started:.0f} s")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
