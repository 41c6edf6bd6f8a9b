#!/usr/bin/env python3
"""Equivalence of a synthesized level against its RTL."""

import json
import os
import subprocess
import sys
import time

# Clocks whose ticks count. rx_clk of the top comes from the ADC box through
# the root mux, so its inputs there are the port clocks.
CLOCKS = {
    "veq_top": ["tx_clk", "hclk", "scan_clk"],
    "veq_slice": ["rx_clk"],
    "veq_adapt": ["rx_clk"],
}

# Hardened blocks and the ADC stay boxes at the top, compared at their pins
BOXES = {
    "veq_top": ["veq_slice", "veq_adapt", "rx_adc"],
}

# Findings of the reference for which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

WALL_SECONDS = 3600
THREADS = 4


def liberty_files():
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT"):
        files += [
            f"{nldm}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"{nldm}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"{nldm}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"{nldm}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"{nldm}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    files += [
        f"{nldm}/fakeram7_64x256.lib",
        f"{nldm}/fakeregfile_32x46.lib",
        os.path.abspath("macros/rx_adc/rx_adc_ss.lib"),
    ]
    return files


def rtl_files(level):
    # A level built from patched sources names its own description
    design = os.environ.get("EQUIV_DESIGN") or f"designs/{level}.json"
    if os.environ.get("EQUIV_DESIGN") and not os.path.exists(design):
        sys.exit(f"prove: no design description {design}")
    if os.path.exists(design):
        with open(design) as handle:
            files = json.load(handle)["files"]
        return [os.path.abspath(name) for name in files], []
    print(f"prove: no {design}, reading the package and rtl/{level}.sv, searching rtl/")
    files = [os.path.abspath("rtl/veq_pkg.sv"), os.path.abspath(f"rtl/{level}.sv")]
    return files, ["-y", os.path.abspath("rtl")]


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in CLOCKS:
        sys.exit(f"usage: prove.py {'|'.join(CLOCKS)}")
    level = sys.argv[1]

    # Work in the real folder, with every input one folder below
    work = os.path.realpath(os.path.join("build", level))
    netlist = os.path.join(work, "synth", f"{level}.v")
    stages = os.path.join(work, "synth", "stages")
    for needed in (netlist, stages):
        if not os.path.exists(needed):
            sys.exit(f"prove: {needed} is missing; synthesize {level} first")
    os.makedirs(os.path.join(work, "equiv"), exist_ok=True)

    # Write the reference from the RTL
    libraries = liberty_files()
    files, search = rtl_files(level)
    command = ["gatesyn", "ref", "--top", level]
    for library in libraries:
        command += ["--lib", library]
    for box in BOXES.get(level, []):
        command += ["--blackbox", box]
    command += search
    command += ["--findings", os.path.join(work, "equiv", "findings.txt")]
    command += ["-o", os.path.join(work, "equiv", "reference.v")]
    command += files
    print(f"prove: writing the reference of {level}")
    result = subprocess.run(command, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"prove: the reference of {level} could not be written")

    with open(os.path.join(work, "equiv", "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    # Write the job
    clocks = CLOCKS[level]
    job = [
        "input_paths:",
        "  - ['equiv/reference.v', 'equiv/reference.v.boxes']",
        f"  - ['synth/{level}.v', 'equiv/reference.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['synth/stages']",
        f"threads: {THREADS}",
        f"budget_wall_s: {WALL_SECONDS}",
        "report_json: 'equiv/report.json'",
        "log_file: 'equiv/equiv.log'",
    ]
    # Glitches and crossings between several clocks are left to the timing
    # constraints and the crossing check of sign-off
    if len(clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "equiv", "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Prove
    print(f"prove: checking {level} in {work}")
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "equiv/job.yaml"], cwd=work,
                            env=dict(os.environ, TMPDIR="/tmp"))
    seconds = time.monotonic() - start
    verdict = "EQUIVALENT" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"prove: {level} {verdict} in {seconds:.0f} s")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
