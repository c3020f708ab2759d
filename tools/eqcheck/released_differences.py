#!/usr/bin/env python3
# ============================================================================
# released_differences.py
# Release 5.0's netlist against the REVISION RTL
# ============================================================================

"""Proves where release 5.0's final netlist differs from the REVISION RTL.

eqcheck stops at the first difference it finds, so the RTL is taken in four
more variants that OR the select into one of hrdata[0], hrdata[8] and
hrdata[10], or into none. The netlist must differ from each one-bit variant
at that bit, equal the variant with none, and differ from the patched RTL.
A run in strict mode must find the select as the only RTL register without
a partner in the netlist (the chain-5 lockup latch has none in the RTL).

Usage: released_differences.py --root DIR --netlist FINAL.v --stages DIR
         --cell-lib LIB --sram-lib LIB --sram-model V --job-yaml YAML RTL...
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

OR_LINE = re.compile(r"^  assign hrdata = register_rdata \| \{21'd0, revision_sel, 1'b0, revision_sel, 7'd0, revision_sel\};$",
                     re.M)
BITS = (0, 8, 10)


def run(command, cwd=None, log=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--job-yaml", required=True, type=Path)
    parser.add_argument("--taps", default="8")
    parser.add_argument("rtl", nargs="+", type=Path)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.stages, arguments.job_yaml, *arguments.rtl]:
        if not path.exists():
            print(f"released_differences: cannot read {path}")
            return 1
    slave = [path for path in arguments.rtl if path.name == "rsmp_ahb.sv"]
    if len(slave) != 1:
        print("released_differences: rsmp_ahb.sv is not among the sources")
        return 1
    text = slave[0].read_text()
    if len(OR_LINE.findall(text)) != 1:
        print(f"released_differences: no REVISION read OR in {slave[0]}")
        return 1

    variants = {"patched": OR_LINE.pattern}
    for bit in BITS:
        variants[f"bit{bit}"] = f"  assign hrdata = register_rdata | (32'(revision_sel) << {bit});"
    variants["none"] = "  assign hrdata = register_rdata;"

    root = arguments.root.resolve()
    if root.exists():
        shutil.rmtree(root)
    root.mkdir(parents=True)
    results = {}
    for name, line in list(variants.items()) + [("strict", OR_LINE.pattern)]:
        job = root / name
        job.mkdir()
        sources = []
        for path in arguments.rtl:
            if path == slave[0] and line != OR_LINE.pattern:
                copy = job / path.name
                copy.write_text(OR_LINE.sub(line, text))
                sources.append(str(copy))
            else:
                sources.append(str(path.resolve()))
        shutil.copytree(arguments.stages, job / "stages")
        status = run(["gatesyn", "ref", "--top", "antigua_rsmp", "--lib", arguments.cell_lib, "--lib", arguments.sram_lib,
                      "-G", f"TAPS={arguments.taps}", "-v", arguments.sram_model, "--remove-port", "scan_out",
                      "--findings", str(job / "ref.findings"), "-o", str(job / "ref.v"), *sources],
                     log=job / "ref.log")
        if status != 0:
            print(f"released_differences: the reference of {name} was not written, see {job / 'ref.log'}")
            return 1
        status = run([sys.executable, str(Path(__file__).resolve().parents[2] / "scripts" / "drop_output.py"),
                      str(arguments.netlist.resolve()), str(job / "antigua_rsmp.v"), "scan_out"], log=job / "drop.log")
        if status != 0:
            print(f"released_differences: scan_out not dropped, see {job / 'drop.log'}")
            return 1
        yaml = arguments.job_yaml.read_text().replace("@JOB@", name).replace("@PDK_ROOT@", os.environ.get("PDK_ROOT", "/opt/pdk")) \
            .replace("@SRAM_LIB@", arguments.sram_lib)
        if name == "strict":
            yaml = re.sub(r"^mode: replace$", "mode: strict", yaml, flags=re.M)
        (job / "eqcheck.yaml").write_text(yaml)
        status = run(["eqcheck", "--config", f"{name}/eqcheck.yaml"], cwd=root, log=job / "eqcheck.out")
        report = job / "eqcheck.json"
        if not report.is_file():
            print(f"released_differences: no report of {name}, see {job / 'eqcheck.out'}")
            return 1
        results[name] = (status, json.loads(report.read_text()))

    # Expected verdicts
    failed = 0

    def verdict(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name:<8} {detail}")
        failed += not ok

    for name, (status, report) in results.items():
        why = report.get("why", "")
        if name == "none":
            verdict(name, status == 0, f"exit {status}, {report.get('verdict')}")
        elif name.startswith("bit"):
            bit = name[3:]
            verdict(name, status == 1 and re.search(rf"differ at hrdata\[{bit}\]", why) is not None,
                    f"exit {status}, {why}")
        elif name == "patched":
            verdict(name, status == 1 and re.search(r"differ at hrdata\[(0|8|10)\]", why) is not None,
                    f"exit {status}, {why}")
        else:
            reference = (root / name / "ref.v").read_text()
            unmatched = report.get("diagnosis", {}).get("unmatched", [])
            golden = []
            for entry in unmatched:
                if entry["design"] != "golden" or entry["cause"] != "no partner":
                    continue
                cell = entry["register"].split("[")[0]
                match = re.search(rf"\) {re.escape(cell)} \(.*?\.Q\(\\?(\S+?) ?\)", reference, re.S)
                golden.append(match.group(1) if match else entry["register"])
            candidate = [entry["register"] for entry in unmatched
                         if entry["design"] == "candidate" and entry["cause"] == "no partner"]
            ok = status == 2 and golden == ["u_ahb.revision_sel"] and \
                all(name.startswith("scan_lockup_") for name in candidate)
            verdict(name, ok, f"exit {status}, RTL registers without partner: {' '.join(golden) or 'none'}; "
                              f"netlist: {' '.join(candidate) or 'none'}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
