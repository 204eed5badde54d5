#!/usr/bin/env python3
# Four-state simulation of one level: no control output is unknown after reset
import argparse
import json
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

CHECK = "check_xprop"
BENCHES = {
    "evb_group": ("tests/checks/xprop_group_tb.sv", "xprop_group_tb"),
    "shilka_evb": ("tests/checks/xprop_top_tb.sv", "xprop_top_tb"),
}


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of one level from an unknown start")
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--design", nargs="+",
                        help="design sources: RTL files or netlists; the level's RTL list without it")
    parser.add_argument("--out", required=True, help="folder for the bench build and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()
    started = time.time()

    sim_models.need_tools(CHECK, ["iverilog", "vvp"])
    bench, top = BENCHES[arguments.level]
    design = arguments.design
    if not design:
        description = f"designs/{arguments.level}.json"
        sim_models.need_files(CHECK, [description])
        with open(description) as handle:
            design = json.load(handle)["files"]
    sim_models.need_files(CHECK, design + [bench])
    os.makedirs(arguments.out, exist_ok=True)
    cells = sim_models.cell_models(CHECK, os.path.join(arguments.out, "cells"))
    srams = sim_models.sram_models(CHECK)

    # Bench build and run
    binary = os.path.join(arguments.out, "xprop.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", binary, bench, *design, *cells, *srams]
    sim_models.run(CHECK, command, os.path.join(arguments.out, "iverilog.log"), arguments.timeout)
    output = sim_models.run(CHECK, ["vvp", "-n", binary], os.path.join(arguments.out, "vvp.log"),
                            arguments.timeout)
    results = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "INFO", "XPROP"))]
    print("\n".join(results))

    verdicts = [line for line in results if line.startswith("XPROP")]
    elapsed = time.time() - started
    sources = " ".join(design) if len(design) <= 2 else f"the RTL of {arguments.level}"
    if not verdicts:
        sim_models.fail(CHECK, f"the simulation ended without a verdict, see {arguments.out}/vvp.log")
    if verdicts[-1] != "XPROP PASS":
        sim_models.fail(CHECK, f"{arguments.level} on {sources} ({elapsed:.0f} s)")
    print(f"{CHECK}: PASS, {arguments.level} on {sources} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
