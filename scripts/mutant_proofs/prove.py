#!/usr/bin/env python3
"""Equivalence proofs of mutants that no bench run can catch, each with a control mutant that must fail."""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def lost_reset(register, reset_line, next_line, plain_block_end):
    """Moves a register from its reset block into a block without reset, as a lost reset does."""
    return [(reset_line, ""), (next_line, ""), (plain_block_end, next_line.replace("      ", "    ", 1) + plain_block_end)]


# PROOFS
# module: the unit that carries the mutation; rtl: files besides it; edits: (text, replacement), each text
# found exactly once; control: a mutation of the same unit that changes its outputs. An entry without edits
# proves the harness's own assertions on the original unit, and its control runs the harness on the unit with
# the control's edits in place of the original.
PROOFS = {
    "drain_cleared": {
        "change": "rtl/fld_drain.v:62: u_drain.cleared is never reset",
        "harness": "drain.sv", "top": "proof_drain", "module": "fld_drain", "file": "rtl/fld_drain.v",
        "rtl": ["rtl/sg13g2/clk_gate.v"],
        "edits": lost_reset("cleared", "      cleared <= 1'b0;\n", "      cleared <= pending & pending_bin == 9'd511;\n",
                            "    pending_bin <= request_bin;\n"),
        "control": [("      idle_clean <= 1'b1;\n    end else if (flush)", "      idle_clean <= 1'b0;\n    end else if (flush)")],
    },
    "drain_clear_order": {
        "change": "rtl/fld_drain.v:92: u_drain.clear_bin[8] inverted at the register output",
        "harness": "drain.sv", "top": "proof_drain", "module": "fld_drain", "file": "rtl/fld_drain.v",
        "rtl": ["rtl/sg13g2/clk_gate.v"], "defines": ["CLEAR_ORDER"],
        "edits": [("  reg [8:0] clear_bin;\n", "  reg [8:0] clear_q;\n  wire [8:0] clear_bin = clear_q ^ 9'h100;\n"),
                  ("      clearing <= 1'b1;\n      clear_bin <= 9'd0;\n      clear_end <= 1'b0;\n      run <= 1'b0;\n    end else if (flush)",
                   "      clearing <= 1'b1;\n      clear_q <= 9'd0;\n      clear_end <= 1'b0;\n      run <= 1'b0;\n    end else if (flush)"),
                  ("      clearing <= 1'b1;\n      clear_bin <= 9'd0;\n      clear_end <= 1'b0;\n      run <= 1'b0;\n    end else begin",
                   "      clearing <= 1'b1;\n      clear_q <= 9'd0;\n      clear_end <= 1'b0;\n      run <= 1'b0;\n    end else begin"),
                  ("        clear_bin <= clear_bin + 9'd1;\n", "        clear_q <= clear_bin + 9'd1;\n")],
        "control": [("        clear_bin <= clear_bin + 9'd1;\n", "        clear_bin <= clear_bin + 9'd3;\n")],
        "check": "clear_order_complete",
    },
    "merger_avg_valid": {
        "change": "rtl/qf_merger.v:258: u_merger.avg_valid is never reset",
        "harness": "merger.sv", "top": "proof_merger", "module": "qf_merger", "file": "rtl/qf_merger.v",
        "rtl": ["rtl/rst_sync.v", "rtl/qf_avg_lane.v", "rtl/sg13g2/clk_gate.v"], "stubs": ["memory_stubs.v"],
        "edits": lost_reset("avg_valid", "      avg_valid  <= 1'b0;\n", "      avg_valid  <= read_done;\n",
                            "    mem_data <= clear_busy ? 128'd0 : collect;\n"),
        "control": [("      avg_valid  <= read_done;\n", "      avg_valid  <= mem_enable;\n")],
    },
    "port_cfg_valid": {
        "change": "rtl/qf_part_port.v:45: g_port[3].u_port.cfg_valid is never reset",
        "harness": "table.sv", "top": "proof_table", "module": "qf_part_port", "file": "rtl/qf_part_port.v",
        "rtl": ["rtl/rst_sync.v", "rtl/qf_regs.v", "rtl/qf_gated_reg.v", "rtl/qf_counter.v", "rtl/fld_chan_table.v",
                "rtl/sg13g2/clk_gate.v"], "defines": ["MUTANT_PORT"],
        "edits": lost_reset("cfg_valid", "      cfg_valid   <= 1'b0;\n", "      cfg_valid   <= cfg_valid_in;\n",
                            "    cfg_chan   <= cfg_chan_in;\n"),
        "control": [("    cfg_chan   <= cfg_chan_in;\n", "    cfg_chan   <= cfg_chan_in ^ 5'd1;\n")],
    },
    "table_entry_reset": {
        "change": "rtl/fld_chan_table.v:56: u_chan_table.g_entry[1].value is never reset",
        "harness": "table.sv", "top": "proof_table", "module": "fld_chan_table", "file": "rtl/fld_chan_table.v",
        "rtl": ["rtl/rst_sync.v", "rtl/qf_regs.v", "rtl/qf_gated_reg.v", "rtl/qf_counter.v", "rtl/qf_part_port.v",
                "rtl/sg13g2/clk_gate.v"], "defines": ["MUTANT_TABLE"],
        "edits": [("""      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 40'd0;
        end else begin
          value <= write_data;
        end
      end
""", """      if (index == 1) begin : g_lost
        always @(posedge entry_clk) begin
          value <= write_data;
        end
      end else begin : g_kept
        always @(posedge entry_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= 40'd0;
          end else begin
            value <= write_data;
          end
        end
      end
""")],
        "control": [("          value <= 40'd0;\n", "          value <= 40'd1;\n")],
    },
    "apb_port_scan": {
        "change": "rtl/rst_sync.v:24: scan_mode stuck at 0 as the condition of 'scan_mode ? rst_n : stage2' in u_apb_front.u_rst_port",
        "harness": "apb_front.sv", "top": "proof_apb_front", "module": "qf_apb_front", "file": "rtl/qf_apb_front.v",
        "rtl": ["rtl/rst_sync.v", "rtl/sync_2ff.v"],
        "edits": [("    .rst_n     (apb_rst_n),\n    .scan_mode (scan_mode),\n", "    .rst_n     (apb_rst_n),\n    .scan_mode (1'b0),\n")],
        "control": [("    .rst_n     (link_in_n),\n    .scan_mode (scan_mode),\n", "    .rst_n     (link_in_n),\n    .scan_mode (1'b0),\n")],
    },
    "bank_gate_reset": {
        "change": "rtl/fld_bank.v:38: rst_n inverted in '~rst_n', in the logic of u_bank0.u_gate.en",
        "harness": "bank.sv", "top": "proof_bank", "module": "fld_bank", "file": "rtl/fld_bank.v",
        "rtl": ["rtl/rst_sync.v", "rtl/fld_accum.v", "rtl/fld_drain.v", "rtl/fld_lane.v", "rtl/sg13g2/sram_2p_512x32.v",
                "rtl/sg13g2/clk_gate.v"], "stubs": ["profile_macro_stub.v"],
        # The wrapper's own check on read and write conflicts needs the whole partition, so it is left out here.
        "before_flatten": ["chformal -remove sram_2p_512x32"],
        "edits": [("    .en      (capture | load | zero | write | ~rst_n),\n", "    .en      (capture | load | zero | write | rst_n),\n")],
        "control": [("      write <= load | zero;\n", "      write <= load;\n")], "depth": 24, "timeout": 300,
    },

    "accum_swap_flush": {
        "change": "rtl/fld_accum.v:60: bit 0 of a constant inverted in 'end else if (flush) begin', in the logic of u_accum.swap1",
        "harness": "swap.sv", "top": "proof_swap", "module": "fld_accum", "file": "rtl/fld_accum.v",
        "rtl": ["rtl/rst_sync.v", "rtl/qf_control.v", "rtl/qf_part_port.v", "rtl/fld_drain.v", "rtl/qf_merger.v",
                "rtl/qf_avg_lane.v", "rtl/sg13g2/clk_gate.v"], "stubs": ["memory_stubs.v"],
        "edits": [("      swap1 <= 1'b0;\n      valid2 <= 1'b0;\n      swap2 <= 1'b0;\n      valid3 <= 1'b0;\n      sts_swap <= 1'b0;\n    end else begin",
                   "      swap1 <= 1'b1;\n      valid2 <= 1'b0;\n      swap2 <= 1'b0;\n      valid3 <= 1'b0;\n      sts_swap <= 1'b0;\n    end else begin")],
        # The swaps are read only after the 512-cycle clear that follows the reset, so the control needs a deep
        # bounded run.
        "control": [("      swap2 <= swap1;\n", "      swap2 <= swap1 | valid1;\n")], "control_depth": 1080,
    },

    "drain_rule": {
        "change": "no swap reaches u_part.u_drain in the two cycles after a request on u_part.drn_valid",
        "claim": "holds", "harness": "drain_rule.sv", "top": "proof_drain_rule", "module": "qf_merger",
        "file": "rtl/qf_merger.v",
        "rtl": ["rtl/rst_sync.v", "rtl/qf_control.v", "rtl/qf_framer.v", "rtl/qf_fifo.v", "rtl/qf_avg_lane.v",
                "rtl/qf_part_port.v", "rtl/fld_part.v", "rtl/fld_skid.v", "rtl/fld_seed_queue.v", "rtl/fld_front.v",
                "rtl/fld_chan_table.v", "rtl/fld_phase.v", "rtl/fld_rotator.v", "rtl/fld_detector.v",
                "rtl/fld_requant.v", "rtl/fld_delay.v", "rtl/fld_accum.v", "rtl/fld_bank.v", "rtl/fld_lane.v",
                "rtl/fld_drain.v", "rtl/sg13g2/sram_2p_512x32.v", "rtl/sg13g2/clk_gate.v"],
        "stubs": ["memory_stubs.v", "profile_macro_stub.v"],
        "before_flatten": ["chformal -remove sram_2p_512x32"],
        # A drain that starts once any partition has swapped requests the bins of a bank that partition 0 may
        # still be filling. The first drain comes after the 512-cycle clear, and abc finds it in a fraction of the
        # time that yices takes.
        "control": [("  assign rot_ready = &swapped;\n", "  assign rot_ready = |swapped;\n")], "control_depth": 1100,
        "control_engine": "abc bmc3", "timeout": 300,
    },

    "counter_full": {
        "change": "rtl/qf_counter.v:31: value[19] inverted at the hold input of 'value <= value ^ carry[31:0]' (DROP_COUNT[1]); agrees until an event finds the counter full",
        "claim": "agrees until full", "harness": "counter.sv", "top": "proof_counter", "module": "qf_counter", "file": "rtl/qf_counter.v", "rtl": [],
        "edits": [("      value <= value ^ carry[31:0];\n    end\n", "      value <= value ^ carry[31:0];\n    end else begin\n      value <= value ^ 32'h0008_0000;\n    end\n")],
        "control": [("      value <= value ^ carry[31:0];\n    end\n", "      value <= value ^ carry[31:0] ^ 32'h0008_0000;\n    end\n")],
    },

}


def clear_order_complete():
    """The original clears bins 0 to 511 in order; the mutant clears f(b) in its place, so f must be a permutation."""
    order = [b if b & 1 else b ^ 0x100 for b in range(512)]
    return sorted(order) == list(range(512))


def patched(text, edits, what):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"{what}: expected one match of {old!r}, found {count}")
        text = text.replace(old, new)
    return text


def run_proof(name, proof, edits, folder, depth, timeout, control=False):
    mode, engine = "prove", "smtbmc yices"
    if control and "control_depth" in proof:
        mode, depth = "bmc", proof["control_depth"]
        engine = proof.get("control_engine", engine)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    module = proof["module"]
    unit = ROOT / proof["file"]
    files = [ROOT / path for path in proof["rtl"]] + [HERE / "clock_gate_model.v"]
    files += [HERE / stub for stub in proof.get("stubs", [])]
    if "edits" in proof:
        mutant = patched(unit.read_text(), edits, name).replace(f"module {module} ", f"module {module}_mutant ", 1)
        (folder / "mutant.v").write_text(mutant)
        files = [unit] + files + [folder / "mutant.v"]
    else:
        if edits:
            (folder / unit.name).write_text(patched(unit.read_text(), edits, name))
            unit = folder / unit.name
        files = [unit] + files
    defines = " ".join(f"-D{d}" for d in proof.get("defines", []) + (["CONTROL"] if control else []))
    script = [f"read_verilog -sv -formal {defines} -I{HERE} {path}" for path in files + [HERE / proof["harness"]]]
    # The harness declares each internal signal that it compares under its flattened name (an escaped
    # identifier such as \\mutant.slot), flatten then renames the signal itself with the suffix _1, and the
    # two are joined here.
    harness = (HERE / proof["harness"]).read_text()
    if control:
        harness = re.sub(r"`ifndef CONTROL.*?`endif", "", harness, flags=re.S)
    names = sorted(set(re.findall(r"\\([A-Za-z_][\w\[\]]*\.\S+) ", harness)))
    script += [f"hierarchy -top {proof['top']}", "proc"] + proof.get("before_flatten", [])
    script += ["flatten", f"cd {proof['top']}"]
    # FRESH is driven by the harness into the macro stubs, every other name is read from the design. The joined
    # wires have no driver of their own, and -nounset must stay: without it connect also cuts the alias that proc
    # made from a condition such as if (\\mutant.write), and that condition becomes a free input.
    script += [f"connect -nounset -set \\{name}_1 \\{name}" if name.endswith(".FRESH")
               else f"connect -nounset -set \\{name} \\{name}_1" for name in names]
    script += ["cd ..", f"prep -top {proof['top']}"]
    config = "\n".join(["[options]", f"mode {mode}", f"depth {depth}", "multiclock on", "",
                        "[engines]", engine, "", "[script]"] + script + [""])
    (folder / "proof.sby").write_text(config)
    started = time.time()
    # The solver runs in a session of its own, so that a time-out stops it too.
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        output = "TIMEOUT"
    (folder / "sby.out").write_text(output)
    status = (folder / "proof" / "status")
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if output == "TIMEOUT":
        verdict = "TIMEOUT"
    elif re.search(r"Wire \S+ is used but has no driver", output):
        verdict = "UNDRIVEN"
    return verdict, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--depth", type=int, default=24)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--no-control", action="store_true", help="skip the control mutants")
    args = parser.parse_args()
    names = args.names or list(PROOFS)
    # sby runs inside each proof's folder, so a relative --out (as make passes it) must be made absolute.
    out = Path(args.out).resolve()
    failures = 0
    for name in names:
        proof = PROOFS[name]
        depth = proof.get("depth", args.depth)
        timeout = proof.get("timeout", args.timeout)
        verdict, seconds = run_proof(name, proof, proof.get("edits", []), out / name, depth, timeout)
        good = verdict == "PASS"
        if good and "check" in proof:
            good = globals()[proof["check"]]()
            verdict += ", every bin cleared" if good else ", bins left uncleared"
        print(f"{name:20s} {proof.get('claim', 'equivalent') if good else 'NOT PROVED'}  ({verdict}, {seconds:.0f} s)  {proof['change']}")
        failures += not good
        if args.no_control:
            continue
        verdict, seconds = run_proof(name, proof, proof["control"], out / f"{name}.control", depth,
                                     timeout, control=True)
        good = verdict == "FAIL"
        shown = ("fails", "NOT SHOWN TO FAIL") if "edits" not in proof else ("differs", "NOT SHOWN TO DIFFER")
        print(f"{name + ' control':20s} {shown[0] if good else shown[1]}  ({verdict}, {seconds:.0f} s)")
        failures += not good
    print("PROOFS PASS" if failures == 0 else f"PROOFS FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
