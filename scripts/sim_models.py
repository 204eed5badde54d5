# Simulation copies of the kit's cell and SRAM models, and the shared run helpers of the Icarus checks
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "PDK_ROOT-is-not-set"), "ihp-sg13g2", "libs.ref")
CELL_MODEL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_FOLDER = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Flop output delay in ns. The models have zero delay, so a flop behind a clock
# gate or clock buffer would otherwise take its neighbor's new value.
CLOCK_TO_Q = 0.1


def fail(check, message):
    print(f"{check}: FAIL, {message}", flush=True)
    sys.exit(1)


def need_tools(check, tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(check, f"{tool} not found")


def need_files(check, paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(check, f"{path} is missing")


def cell_models(check, folder):
    """Writes the kit's cell model without its specify blocks, which Icarus
    cannot parse, and with a clock-to-Q delay on every flip-flop."""
    need_files(check, [CELL_MODEL, CELL_PRIMITIVES])
    os.makedirs(folder, exist_ok=True)
    with open(CELL_MODEL) as handle:
        text = handle.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    out = []
    for module in modules:
        module = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", module, flags=re.M | re.S)

        # Timing-check copies of the inputs become plain aliases
        def aliases(match):
            names = [name.strip() for name in match.group(1).split(",")]
            return "\n".join(f"\twire {name} = {name[len('delayed_'):]};" for name in names)
        module = re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", aliases, module, flags=re.M)

        if re.search(r"\bihp_dff", module):
            module = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({CLOCK_TO_Q}) (\1,", module)
        out.append(module)
    path = os.path.join(folder, "sg13g2_stdcell_sim.v")
    with open(path, "w") as handle:
        handle.write("".join(out))
    return [path, CELL_PRIMITIVES]


def sram_models(check):
    paths = [os.path.join(SRAM_FOLDER, name) for name in SRAM_MODELS]
    need_files(check, paths)
    return paths


def run(check, command, log, timeout):
    """Runs one tool, keeps its output in log, and fails the check on a bad
    exit or a time-out."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(check, f"{command[0]} did not finish in {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(check, f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout
