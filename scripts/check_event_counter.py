#!/usr/bin/env python3
"""Proof by k-induction that the CSR's split event counter counts as one 32-bit counter."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--csr", default="rtl/evb_csr.sv")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

for tool in ("sby", "yices-smt2"):
    if shutil.which(tool) is None:
        print(f"FAIL  event counter: {tool} is missing")
        sys.exit(1)

csr = pathlib.Path(args.csr).resolve()
if not csr.is_file():
    print(f"FAIL  event counter: {args.csr} is missing")
    sys.exit(1)

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

config = out / "event_counter.sby"
config.write_text(f"""[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top event_counter_proof event_counter_proof.sv evb_csr.sv
prep -top event_counter_proof

[files]
event_counter_proof.sv {ROOT / 'tests/checks/event_counter_proof.sv'}
evb_csr.sv {csr}
""")

try:
    run = subprocess.run(["sby", "-f", config.name], cwd=out, capture_output=True, text=True,
                         timeout=args.timeout)
except subprocess.TimeoutExpired:
    print(f"FAIL  event counter: no verdict within {args.timeout} s")
    sys.exit(1)
(out / "sby.log").write_text(run.stdout + run.stderr)

lines = run.stdout.splitlines()
if run.returncode == 0 and lines and "DONE (PASS, rc=0)" in lines[-1]:
    print(f"PASS  event counter of {args.csr}: equal to a 32-bit counter, proved by k-induction")
    sys.exit(0)

for line in lines:
    if "failed assertion" in line or "returned FAIL" in line or "ERROR" in line:
        print("      " + line.split("] ", 1)[-1])
print(f"FAIL  event counter of {args.csr}: no proof (sby exit code {run.returncode}, log {out / 'sby.log'})")
sys.exit(1)
