#!/usr/bin/env python3
# ============================================================================
# test_enable_fault.py
# Scan run with one port gate's test enable cut
# ============================================================================
"""Build the release 5.0 bench with one SRAM port gate's test enable tied
low and check that the scan run fails on that port alone.

Usage: test_enable_fault.py SCRATCH [--bank u_hist_bank5] [--port 1]

SCRATCH is emptied first. The sources are copied from build/altmem/src
(make altmem-src). Exit 0 only if the run failed with the port gate message
naming the cut port and no other.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "build" / "altmem" / "src"
DESIGN = ROOT / "designs" / "antigua_rsmp_altmem.json"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = [
    PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
INSTANCE_FILES = {"u_hist_bank": "rtl/rsmp_history.sv", "u_coef_ram": "rtl/rsmp_interp.sv"}
MESSAGE = "port gate passed no edge with scan_en high: "
RUN_SECONDS = 300


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"test_enable_fault: '{old.strip()}' found {text.count(old)} times in {path}, expected once")
    path.write_text(text.replace(old, new))


def cut_gate(source, bank, port):
    # Only the chosen instance takes the parameter, so one gate is cut
    wrapper = source / "rtl/rsmp_sram.sv"
    replace_once(wrapper, "module rsmp_sram (", "module rsmp_sram #(\n  parameter int CutPort = -1\n) (")
    for gate in (0, 1):
        replace_once(wrapper,
                     f"  rsmp_clkgate u_gate_clk{gate} (\n    .clk     (clk),\n"
                     f"    .en      (p{gate}_en),\n    .test_en (test_en),",
                     f"  rsmp_clkgate u_gate_clk{gate} (\n    .clk     (clk),\n"
                     f"    .en      (p{gate}_en),\n    .test_en (CutPort == {gate} ? 1'b0 : test_en),")

    parent = next((file for prefix, file in INSTANCE_FILES.items() if bank.startswith(prefix)), None)
    if parent is None:
        sys.exit(f"test_enable_fault: no wrapper instance named {bank}")
    replace_once(source / parent, f"rsmp_sram {bank} (", f"rsmp_sram #(.CutPort({port})) {bank} (")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("scratch", type=Path)
    parser.add_argument("--bank", default="u_hist_bank5")
    parser.add_argument("--port", type=int, choices=(0, 1), default=1)
    args = parser.parse_args()

    for needed in [SOURCE / "applied", DESIGN] + CELL_MODELS:
        if not needed.exists():
            sys.exit(f"test_enable_fault: {needed} not found")

    # Sources with the cut
    scratch = args.scratch.resolve()
    if scratch.exists():
        shutil.rmtree(scratch)
    source = scratch / "src"
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(SOURCE / folder, source / folder)
    cut_gate(source, args.bank, args.port)
    print(f"cut: test enable of {args.bank} port {args.port} tied low in {scratch / 'src'}")

    # Bench build
    design = json.loads(DESIGN.read_text())

    def local(name):
        return str(source / Path(name).relative_to("build/altmem/src"))

    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", design["bench"]["top"], f"-I{source / 'tb'}",
               "-Mdir", str(scratch / "obj"), "-o", "../Vtb"]
    command += [str(model) for model in CELL_MODELS] + [str(source / "tb/rsmp_tb_sram.sv")]
    command += [local(name) for name in design["files"] + design["bench"]["files"]]
    with open(scratch / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not (scratch / "Vtb").exists():
        print((scratch / "build.log").read_text()[-3000:])
        sys.exit("test_enable_fault: bench build failed")

    # Scan run
    try:
        run = subprocess.run([str(scratch / "Vtb"), "+test=scan", "+period_ns=10", "+verilator+quiet"],
                             cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        sys.exit(f"test_enable_fault: scan run timed out after {RUN_SECONDS} s")
    output = run.stdout + run.stderr
    (scratch / "scan.log").write_text(output)

    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    named = [line.split(MESSAGE, 1)[1].strip() for line in lines if MESSAGE in line]
    last = lines[-1] if lines else ""
    for line in lines:
        if line.startswith("BENCH") or MESSAGE in line or "port gates opened" in line:
            print(f"seen: {line}")

    expected = re.compile(rf"\.{re.escape(args.bank)}\.u_macro port {args.port}$")
    caught = last == "BENCH FAIL" and len(named) == 1 and expected.search(named[0]) is not None
    if caught:
        print(f"test_enable_fault: PASS, the scan run failed on {named[0]}")
        return 0
    print(f"test_enable_fault: FAIL, expected BENCH FAIL naming {args.bank}.u_macro port {args.port} alone, "
          f"saw {len(named)} port gate failures and last line '{last}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
