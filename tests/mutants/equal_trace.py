#!/usr/bin/env python3
# ============================================================================
# equal_trace.py
# Equal port traces of the design and a changed copy
# ============================================================================
"""Simulate the design beside a copy with one change and compare every port.

Usage: equal_trace.py [--build DIR] [--seeds N] [--threads N] [NAME ...]

With no NAME, every entry of CHANGES is run. An entry expected "equal" passes
when no port differed in any seed, the changed register differed inside at
least once, and the stimulus reached pairs, coefficient reads and resets. An
entry expected "wait_states" passes when ports differed, but only in
hreadyout and in hrdata during a wait state. An entry expected "differ"
passes when some port differed otherwise, which shows that the comparison
sees a real change.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "mutants" / "equal_trace_tb.sv"

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Each edit replaces text that must occur exactly once in its file. Extra
# plusargs select parts of the stimulus.
CHANGES = {
    "beat1_sample_no_reset": {
        "file": "rtl/rsmp_capture.sv",
        "edits": [
            ("      beat1_sample <= '0;\n", ""),
            ("      beat1_sample <= beat1_pin;\n", ""),
            ("\nendmodule", "\n  always_ff @(posedge clk)\n    beat1_sample <= beat1_pin;\n\nendmodule"),
        ],
        "probe": "u_capture.beat1_sample",
        "expect": "equal",
    },
    "port0_load_on_ram0_read": {
        "file": "rtl/rsmp_interp.sv",
        "edits": [
            ("(host_addr[8] == 1'(r))", "(r == 1 || host_addr[8] == 1'(r))"),
        ],
        "probe": "u_interp.g_coef[1].port0_q",
        "expect": "equal",
    },
    "port0_load_on_ram0_read_test_pin": {
        "file": "rtl/rsmp_interp.sv",
        "edits": [
            ("(host_addr[8] == 1'(r))", "(r == 1 || host_addr[8] == 1'(r))"),
        ],
        "probe": "u_interp.g_coef[1].port0_q",
        "plusargs": ["+test_pin=1"],
        "expect": "differ",
    },
    "core_free_early": {
        "file": "rtl/rsmp_ahb_core.sv",
        "edits": [
            ("      end else if (coef_ack && !coef_req_seen) begin\n        core_free <= 1'b1;",
             "      end else begin\n        core_free <= 1'b1;"),
        ],
        "probe": "u_ahb.u_core.core_free",
        "expect": "wait_states",
    },
    "beat1_sample_offset": {
        "file": "rtl/rsmp_capture.sv",
        "edits": [
            ("      beat1_sample <= beat1_pin;\n", "      beat1_sample <= beat1_pin ^ 14'd1;\n"),
        ],
        "probe": "u_capture.beat1_sample",
        "expect": "differ",
    },
    "port0_load_no_ram1_read": {
        "file": "rtl/rsmp_interp.sv",
        "edits": [
            ("(host_addr[8] == 1'(r))", "(r == 0 && host_addr[8] == 1'(r))"),
        ],
        "probe": "u_interp.g_coef[1].port0_q",
        "expect": "differ",
    },
}

# Seeds 1 to 6 run the functional clocks, 7 and 8 run capture mode
# (scan_mode = 1, scan_en = 0) with core resets too short for a clock edge.
CAPTURE_FROM = 7

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
MODELS = [
    PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
    PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]

# ----------------------------------------------------------------------------
# Changed copy
# ----------------------------------------------------------------------------


def write_copy(files, change, folder):
    """Copy of the RTL with the change applied and every module renamed mut_*."""
    texts = {name: (ROOT / name).read_text() for name in files}
    target = texts[change["file"]]
    for old, new in change["edits"]:
        count = target.count(old)
        if count != 1:
            raise SystemExit(f"equal_trace: {count} places in {change['file']} match {old!r}, expected one")
        target = target.replace(old, new)
    texts[change["file"]] = target

    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")

    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name, text in texts.items():
        path = folder / ("mut_" + Path(name).name)
        path.write_text(pattern.sub(r"mut_\1", text))
        copies.append(path)
    return copies


def build(name, change, files, folder, threads):
    if folder.exists():
        shutil.rmtree(folder)
    copies = write_copy(files, change, folder / "rtl")
    # Both sides start from zeros, so that memory words never written read
    # the same in both
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "0", "--x-initial", "0",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DPROBE=" + change["probe"],
               "--top-module", "equal_trace_tb", "--Mdir", str(folder / "obj"), "-o", "../sim"]
    command += [str(path) for path in MODELS]
    command += [str(ROOT / path) for path in files] + [str(path) for path in copies] + [str(BENCH)]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        raise SystemExit(f"equal_trace: build of {name} failed, see {log}")
    return folder / "sim"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

FIELDS = {
    "mismatches":   r"^equal_trace: (\d+) mismatches$",
    "data":         r"^equal_trace: (\d+) mismatches outside wait states$",
    "probe":        r"^equal_trace: probe differed (\d+) times$",
    "pairs":        r"^equal_trace: \d+ port changes, (\d+) pairs",
    "coef_reads":   r"^equal_trace: (\d+) coefficient reads",
    "core_resets":  r"^equal_trace: \d+ power-ons, (\d+) core resets",
    "short_resets": r", (\d+) short core resets",
}


def run_seed(simulator, folder, seed, plusargs):
    capture = int(seed >= CAPTURE_FROM)
    command = [str(simulator), f"+verilator+seed+{seed}", f"+seed={seed}", f"+capture={capture}"] + plusargs
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = folder / f"seed{seed}.log"
    log.write_text(result.stdout + result.stderr)
    found = {}
    for key, pattern in FIELDS.items():
        match = re.search(pattern, result.stdout, re.M)
        if match is None:
            raise SystemExit(f"equal_trace: no '{key}' line in {log}")
        found[key] = int(match.group(1))
    if "watchdog expired" in result.stdout or "bus blocked" in result.stdout:
        raise SystemExit(f"equal_trace: stimulus stalled, see {log}")
    found["capture"] = capture
    return found


def judge(change, results):
    mismatches = sum(r["mismatches"] for r in results)
    data = sum(r["data"] for r in results)
    if change["expect"] == "differ":
        return data > 0, f"{mismatches} port mismatches, {data} outside wait states"
    if change["expect"] == "wait_states":
        return mismatches > 0 and data == 0, f"{mismatches} port mismatches, {data} outside wait states"
    problems = []
    if mismatches:
        problems.append(f"{mismatches} port mismatches")
    if sum(r["probe"] for r in results) == 0:
        problems.append("the changed register never differed")
    if any(r["pairs"] == 0 or r["coef_reads"] == 0 or r["core_resets"] == 0 for r in results):
        problems.append("a seed sent no pair, read no coefficient or saw no core reset")
    if not any(r["short_resets"] for r in results):
        problems.append("no short core reset in capture mode")
    return not problems, "; ".join(problems) or "equal"


def main():
    parser = argparse.ArgumentParser(description="Compare port traces of the design and a changed copy.")
    parser.add_argument("names", nargs="*", help="entries of CHANGES, all by default")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "equal_trace")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    names = args.names or list(CHANGES)
    failed = 0
    for name in names:
        if name not in CHANGES:
            raise SystemExit(f"equal_trace: unknown change {name}")
        change = CHANGES[name]
        folder = args.build / name
        simulator = build(name, change, design["files"], folder, args.threads)
        plusargs = change.get("plusargs", [])
        results = [run_seed(simulator, folder, seed, plusargs) for seed in range(1, args.seeds + 1)]
        for seed, r in enumerate(results, 1):
            print(f"{name:26s} seed {seed}  capture {r['capture']}  pairs {r['pairs']:5d}  "
                  f"coefficient reads {r['coef_reads']:4d}  short resets {r['short_resets']:2d}  "
                  f"probe {r['probe']:5d}  mismatches {r['mismatches']} ({r['data']} outside wait states)")
        passed, text = judge(change, results)
        expected = change["expect"]
        print(f"{'pass' if passed else 'FAIL'}  {name}: expected {expected}, {text}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
