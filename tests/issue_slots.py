#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# issue_slots.py  Testbench runs with the issue-slot check
# -----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

parser = argparse.ArgumentParser()
parser.add_argument("--out", help="build folder, by default build/issue_slots with the size appended if not 3")
parser.add_argument("--rows", type=int, default=3, choices=(2, 3, 4), help="TILE_ROWS of the testbench's vre_top")
parser.add_argument("--rtl", help="folder that stands in for rtl/, such as a changed copy")
parser.add_argument("--run", action="append", help="run only this one, such as workload")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--list-only", action="store_true", help="write the file list and stop")
args = parser.parse_args()

if not args.out:
    folder = "issue_slots" if args.rows == 3 else f"issue_slots_rows_{args.rows}"
    args.out = os.path.join(ROOT, "build", folder)
os.makedirs(args.out, exist_ok=True)

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

design = json.load(open(os.path.join(ROOT, "designs", "vre_top.json")))
rtl = os.path.abspath(args.rtl) if args.rtl else os.path.join(ROOT, "rtl")


def source(path):
    if path.startswith("rtl/"):
        return os.path.join(rtl, path[len("rtl/"):])
    return os.path.join(ROOT, path)


# The clock gate's kit cell, as a latch that opens while the clock is low
icg_model = os.path.join(args.out, "icg_model.sv")
with open(icg_model, "w") as model:
    model.write("module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);\n"
                "  logic open;\n"
                "  always_latch if (!CLK) open = ENA | SE;\n"
                "  assign GCLK = CLK & open;\n"
                "endmodule\n")

# Verilator takes no defparam below the next level, so the issue-slot top
# leaves it out there, and a run-time copy of the testbench sets the size on
# its vre_top instance.
bench_files = [source(path) for path in design["bench"]["files"]]
testbench = os.path.join(ROOT, "tb", "vre_tb.sv")
if args.rows != 3:
    text = open(testbench).read()
    if text.count("  vre_top dut (") != 1:
        sys.exit("issue_slots.py: no single vre_top instance in tb/vre_tb.sv")
    sized = os.path.join(args.out, "vre_tb.sv")
    with open(sized, "w") as copy:
        copy.write(text.replace("  vre_top dut (", "  vre_top #(.TILE_ROWS(TILE_ROWS)) dut ("))
    bench_files = [sized if path == testbench else path for path in bench_files]

files = [os.path.join(rtl, "models", "fakeram_256x128.v")]
files += [source(path) for path in design["files"]]
files += bench_files
files += [os.path.join(ROOT, "tb", name) for name in ("vre_tb_issue_check.sv", "vre_tb_descriptor_check.sv", "vre_tb_issue_slots.sv")]

with open(os.path.join(args.out, "files.f"), "w") as listing:
    listing.write("\n".join(files) + "\n")
if args.list_only:
    sys.exit(0)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

obj = os.path.join(args.out, "obj")
generate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
            "--top-module", "vre_tb_issue_slots", f"-GROWS={args.rows}", "--Mdir", obj, "--prefix", "Vbench",
            "-o", "bench", icg_model] + files

start = time.time()
with open(os.path.join(args.out, "build.log"), "w") as log:
    if subprocess.run(generate, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        print(f"build failed, see {log.name}")
        sys.exit(1)

    # The testbench's initial blocks become one C++ function of about 190 MB,
    # which the compiler had not optimised after half an hour, so its file is
    # compiled without optimisation and everything else at -O1.
    large = [name[:-4] + ".o" for name in os.listdir(obj)
             if name.endswith(".cpp") and os.path.getsize(os.path.join(obj, name)) > 20_000_000]
    make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(args.jobs), "VK_PCH_I_FAST=", "VK_PCH_I_SLOW="]
    steps = [make + ["OPT_FAST=-O0", "OPT_SLOW=-O0"] + large] if large else []
    steps.append(make + ["OPT_FAST=-O1", "OPT_GLOBAL=-O1"])
    for step in steps:
        if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"build failed, see {log.name}")
            sys.exit(1)
print(f"built in {time.time() - start:.0f} s")

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

runs = [plusarg.split() for plusarg in design["bench"]["plusargs"]]
if args.run:
    runs = [run for run in runs if any(word == f"+test={name}" for word in run for name in args.run)]


def simulate(plusargs):
    name = ",".join(word.lstrip("+") for word in plusargs)
    path = os.path.join(args.out, f"run.{name}.log")
    command = [os.path.join(args.out, "obj", "bench"), "+verilator+seed+1"] + plusargs + ["+period_ns=0.7407"]
    began = time.time()
    with open(path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - began
    text = open(path).read()
    printed = [line for line in text.splitlines() if line and not line.startswith("-")]
    passed = (status == 0 and "BENCH PASS" in printed and "BENCH FAIL" not in text
              and "%Error" not in text and "CHECK FAIL" not in text)

    # The workload run also carries the descriptor-wait verdict and the tile count of its size
    if "+test=workload" in plusargs:
        passed = (passed and "descriptor wait verdict PASS" in printed
                  and any(line.startswith(f"tiles {3 * args.rows}, ") for line in printed))
    return name, passed, seconds, path


start = time.time()
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(simulate, runs))
wall = time.time() - start

failed = 0
for name, passed, seconds, path in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {seconds:6.1f} s  {path}")
    failed += not passed
print(f"{len(results)} runs, {failed} failed, {sum(result[2] for result in results):.1f} s of runs, "
      f"{wall:.1f} s wall with {args.jobs} jobs")
sys.exit(1 if failed else 0)
