#!/usr/bin/env python3
# Writes the good and bad sign-off trees for the flat timing test
import argparse
import copy
import os

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY
"""

# Partition
GROUP_PORTS = """
core_clk I
core_rst_n I
scan_en I
scan_in I
scan_out O
walk_line_valid O
walk_req_valid I
"""

GROUP_WIRES = "clk_0 request memory_enable"

GROUP_CELLS = r"""
sg13g2_buf_4 clkbuf_0 A=core_clk X=clk_0
sg13g2_sdfrbpq_1 request_q CLK=clk_0 D=walk_req_valid RESET_B=core_rst_n SCD=scan_in SCE=scan_en Q=request
sg13g2_sdfrbpq_1 line_q CLK=clk_0 D=request RESET_B=core_rst_n SCD=request SCE=scan_en Q=walk_line_valid
sg13g2_buf_1 scan_buf A=walk_line_valid X=scan_out
sg13g2_dlygate4sd1_1 enable_hold A=request X=memory_enable
RM_IHPSG13_1P_512x32_c2_bm_bist \u_index.u_macro A_CLK=core_clk A_MEN=memory_enable
"""

# Slow corner, fF and ohm
GROUP_NETS = r"""
core_clk: core_clk 2, clkbuf_0:A 2 30, u_index\.u_macro:A_CLK 10 80
clk_0: clkbuf_0:X 4, clk_0:1 10 50, request_q:CLK 4 40, line_q:CLK 4 40
core_rst_n: core_rst_n 2, request_q:RESET_B 2 50, line_q:RESET_B 2 50
walk_req_valid: walk_req_valid 1.5, request_q:D 1.5 40
request: request_q:Q 1, line_q:D 1.5 20, line_q:SCD 1.5 20, enable_hold:A 3 50
memory_enable: enable_hold:X 1, u_index\.u_macro:A_MEN 2 30
walk_line_valid: line_q:Q 1, walk_line_valid 2 40, scan_buf:A 1 10
scan_out: scan_buf:X 1, scan_out 1 20
scan_en: scan_en 2, request_q:SCE 1.5 40, line_q:SCE 1.5 40
scan_in: scan_in 1.5, request_q:SCD 1.5 30
"""

# Top
TOP_PORTS = """
core_clk I
core_rst_n I
evt_ready I
evt_valid O
out_clk I
reg_ack O
reg_clk I
reg_req I
scan_en I
scan_in I
scan_out O
spill_gate I
src_ready O
"""

TOP_WIRES = """
core_clk_root clk_top spill_open spill_gate_held merged line_valid_0 line_valid_1 line_valid_2 line_valid_3
scan_in_held chain_1 chain_2 chain_3 evt_ready_held reg_req_held
"""

TOP_CELLS = """
sg13g2_buf_8 clkbuf_core A=core_clk X=core_clk_root
sg13g2_buf_4 clkbuf_top A=core_clk_root X=clk_top
sg13g2_dlygate4sd1_1 spill_hold A=spill_gate X=spill_gate_held
sg13g2_dfrbpq_1 spill_q CLK=clk_top D=spill_gate_held RESET_B=core_rst_n Q=spill_open
sg13g2_and4_1 merge_and A=line_valid_0 B=line_valid_1 C=line_valid_2 D=line_valid_3 X=merged
sg13g2_dfrbpq_1 merge_q CLK=clk_top D=merged RESET_B=core_rst_n Q=src_ready
sg13g2_dlygate4sd1_1 evt_hold A=evt_ready X=evt_ready_held
sg13g2_dfrbpq_1 evt_q CLK=out_clk D=evt_ready_held RESET_B=core_rst_n Q=evt_valid
sg13g2_dlygate4sd1_1 reg_hold A=reg_req X=reg_req_held
sg13g2_dfrbpq_1 ack_q CLK=reg_clk D=reg_req_held RESET_B=core_rst_n Q=reg_ack
sg13g2_dlygate4sd1_1 scan_hold A=scan_in X=scan_in_held
"""

GROUP_CHAIN = ["scan_in_held", "chain_1", "chain_2", "chain_3", "scan_out"]
for index in range(4):
    TOP_CELLS += (f"evb_group u_group{index} core_clk=core_clk_root core_rst_n=core_rst_n scan_en=scan_en"
                  f" scan_in={GROUP_CHAIN[index]} scan_out={GROUP_CHAIN[index + 1]}"
                  f" walk_line_valid=line_valid_{index} walk_req_valid=spill_open\n")

TOP_NETS = """
core_clk: core_clk 3, clkbuf_core:A 3 60
core_clk_root: clkbuf_core:X 5, core_clk_root:1 25 100, clkbuf_top:A 5 50, u_group0:core_clk 7.5 120, u_group1:core_clk 7.5 120, u_group2:core_clk 7.5 120, u_group3:core_clk 7.5 120
clk_top: clkbuf_top:X 2, spill_q:CLK 4 40, merge_q:CLK 4 40
out_clk: out_clk 4, evt_q:CLK 4 80
reg_clk: reg_clk 4, ack_q:CLK 4 80
core_rst_n: core_rst_n 6, spill_q:RESET_B 3 100, merge_q:RESET_B 3 100, evt_q:RESET_B 3 100, ack_q:RESET_B 3 100, u_group0:core_rst_n 3 150, u_group1:core_rst_n 3 150, u_group2:core_rst_n 3 150, u_group3:core_rst_n 3 150
spill_gate: spill_gate 2.5, spill_hold:A 2.5 50
spill_gate_held: spill_hold:X 1, spill_q:D 1 20
spill_open: spill_q:Q 4, u_group0:walk_req_valid 4 80, u_group1:walk_req_valid 4 80, u_group2:walk_req_valid 4 80, u_group3:walk_req_valid 4 80
line_valid_0: u_group0:walk_line_valid 2, merge_and:A 2 60
line_valid_1: u_group1:walk_line_valid 2, merge_and:B 2 60
line_valid_2: u_group2:walk_line_valid 2, merge_and:C 2 60
line_valid_3: u_group3:walk_line_valid 2, merge_and:D 2 60
merged: merge_and:X 1, merge_q:D 1 20
src_ready: merge_q:Q 2, src_ready 2 50
evt_ready: evt_ready 2, evt_hold:A 2 50
evt_ready_held: evt_hold:X 1, evt_q:D 1 20
evt_valid: evt_q:Q 2, evt_valid 2 50
reg_req: reg_req 2, reg_hold:A 2 50
reg_req_held: reg_hold:X 1, ack_q:D 1 20
reg_ack: ack_q:Q 2, reg_ack 2 50
scan_en: scan_en 4, u_group0:scan_en 3 80, u_group1:scan_en 3 80, u_group2:scan_en 3 80, u_group3:scan_en 3 80
scan_in: scan_in 2, scan_hold:A 2 50
scan_in_held: scan_hold:X 2, u_group0:scan_in 2 50
chain_1: u_group0:scan_out 2, u_group1:scan_in 2 80
chain_2: u_group1:scan_out 2, u_group2:scan_in 2 80
chain_3: u_group2:scan_out 2, u_group3:scan_in 2 80
scan_out: u_group3:scan_out 2, scan_out 2 50
"""

# Fast corner parasitics are the slow ones scaled down
CORNERS = {"slow_1p08V_125C": 1.0, "fast_1p32V_m40C": 0.8}


def read_ports(text):
    return dict(line.split() for line in text.strip().splitlines())


def read_nets(text):
    nets = {}
    for line in text.strip().splitlines():
        name, nodes = line.split(":", 1)
        nets[name] = {}
        for node in nodes.split(","):
            fields = node.split()
            nets[name][fields[0]] = [float(value) for value in fields[1:]]
    return nets


def verilog(module, ports, wires, cells):
    names = list(ports)
    lines = [f"module {module} ({names[0]},"]
    lines += [f"    {name}," for name in names[1:-1]]
    lines.append(f"    {names[-1]});")
    lines += [f" {'input' if direction == 'I' else 'output'} {name};" for name, direction in ports.items()]
    lines.append("")
    lines += [f" wire {name};" for name in wires.split()]
    lines.append("")
    for line in cells.strip().splitlines():
        cell, instance, *pins = line.split()

        # An escaped name ends at a space
        if instance.startswith("\\"):
            instance += " "
        connections = [f".{pin}({net})" for pin, net in (pin.split("=") for pin in pins)]
        lines.append(f" {cell} {instance} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design, ports, nets, scale):
    lines = [HEADER.format(design=design), "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports.items()]
    for name, nodes in nets.items():
        caps = {node: values[0] * scale / 1000 for node, values in nodes.items()}
        lines += ["", f"*D_NET {name} {sum(caps.values()):.4f}", "*CONN"]
        driver = next(iter(nodes))
        for node in nodes:
            if node.startswith(f"{name}:"):
                continue
            if node in ports:
                lines.append(f"*P {node} {ports[node]}")
            else:
                lines.append(f"*I {node} {'O' if node == driver else 'I'}")
        lines.append("*CAP")
        lines += [f"{index} {node} {cap:.4f}" for index, (node, cap) in enumerate(caps.items(), 1)]
        lines.append("*RES")

        # Every node hangs off the driver, or off the last internal node before it
        hub = driver
        for index, (node, values) in enumerate(list(nodes.items())[1:], 1):
            lines.append(f"{index} {hub} {node} {values[1] * scale / 1000:.4f}")
            if node.startswith(f"{name}:"):
                hub = node
        lines.append("*END")
    return "\n".join(lines) + "\n"


def write_level(folder, module, ports, wires, cells, nets, corners):
    os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
    os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
    with open(os.path.join(folder, "layout", "final.v"), "w") as file:
        file.write(verilog(module, ports, wires, cells))
    for corner in corners:
        with open(os.path.join(folder, "parasitics", f"{corner}.spef"), "w") as file:
            file.write(spef(module, ports, nets[corner], CORNERS[corner]))


def main():
    parser = argparse.ArgumentParser(description="Write the good and bad trees of the flat timing test")
    parser.add_argument("out", help="folder that receives good/ and bad/")
    arguments = parser.parse_args()

    group_ports = read_ports(GROUP_PORTS)
    top_ports = read_ports(TOP_PORTS)
    group_nets = {corner: read_nets(GROUP_NETS) for corner in CORNERS}
    top_nets = {corner: read_nets(TOP_NETS) for corner in CORNERS}

    good = os.path.join(arguments.out, "good")
    write_level(os.path.join(good, "evb_group"), "evb_group", group_ports, GROUP_WIRES, GROUP_CELLS,
                group_nets, CORNERS)
    write_level(os.path.join(good, "shilka_evb"), "shilka_evb", top_ports, TOP_WIRES, TOP_CELLS,
                top_nets, CORNERS)

    # Partition clock wire far too long at the slow corner
    bad_group_nets = copy.deepcopy(group_nets)
    bad_group_nets["slow_1p08V_125C"]["clk_0"]["clk_0:1"] = [800, 10000]

    # Top slow SPEF without the reg_ack net
    bad_top_nets = copy.deepcopy(top_nets)
    del bad_top_nets["slow_1p08V_125C"]["reg_ack"]

    # Partition fast SPEF left out
    bad = os.path.join(arguments.out, "bad")
    write_level(os.path.join(bad, "evb_group"), "evb_group", group_ports, GROUP_WIRES, GROUP_CELLS,
                bad_group_nets, ["slow_1p08V_125C"])
    write_level(os.path.join(bad, "shilka_evb"), "shilka_evb", top_ports, TOP_WIRES, TOP_CELLS,
                bad_top_nets, CORNERS)


if __name__ == "__main__":
    main()
