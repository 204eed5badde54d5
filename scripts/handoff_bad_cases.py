# Bad cases for the hand-off read-back checks, each from a good view with one fault, run by klayout -zz -r
import os
import re

import pya

levels = levels.split()
os.makedirs(out, exist_ok=True)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)
    print("wrote %s" % os.path.join(out, name))


# The Liberty group that opens at start, up to its closing brace
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unclosed group")


if "evb_group" in levels:
    views = os.path.join(folder, "evb_group")

    # Abstract without the pin walk_req_valid
    lef = read(os.path.join(views, "evb_group.lef"))
    pin = re.compile(r"^  PIN walk_req_valid\n.*?^  END walk_req_valid\n", re.M | re.S)
    assert pin.search(lef)
    write("evb_group_no_pin.lef", pin.sub("", lef, count=1))

    # Abstracts of the wrong class and without VSS, with Metal3 left open,
    # and with a wider outline than the layout's
    supply = re.compile(r"^  PIN VSS\n.*?^  END VSS\n", re.M | re.S)
    assert supply.search(lef) and "CLASS BLOCK ;" in lef
    write("evb_group_class.lef", supply.sub("", lef.replace("CLASS BLOCK ;", "CLASS CORE ;"), count=1))
    metal3 = re.compile(r"^    LAYER Metal3 ;\n(     RECT .*\n)+", re.M)
    obstruction = lef.index("  OBS")
    assert metal3.search(lef, obstruction)
    write("evb_group_open_metal3.lef", lef[:obstruction] + metal3.sub("", lef[obstruction:], count=1))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
    wider = "SIZE %.2f BY %s ;" % (float(size.group(1)) + 10.0, size.group(2))
    write("evb_group_wide.lef", lef.replace(size.group(0), wider, 1))

    # Netlist whose header lacks walk_req_valid
    netlist = read(os.path.join(views, "evb_group.v"))
    header = re.compile(r"^(module evb_group \(.*?)^    walk_req_valid,\n", re.M | re.S)
    assert header.search(netlist)
    netlist = header.sub(r"\1", netlist, count=1)
    write("evb_group_no_port.v", re.sub(r"^ input walk_req_valid;\n", " wire walk_req_valid;\n", netlist, count=1, flags=re.M))

    # GDS with a second top cell
    layout = pya.Layout()
    layout.read(os.path.join(views, "evb_group.gds"))
    stray = layout.create_cell("stray")
    stray.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 1000, 1000))
    layout.write(os.path.join(out, "evb_group_two_tops.gds"))
    print("wrote %s" % os.path.join(out, "evb_group_two_tops.gds"))

    # Liberty without the pin walk_line_ready, and one whose walk_req_valid
    # keeps the pin but loses its arcs
    liberty = read(os.path.join(views, "evb_group_typ.lib"))
    start = liberty.index('pin("walk_line_ready")')
    write("evb_group_no_pin_typ.lib", liberty[:start] + liberty[group_end(liberty, start):])
    write("evb_group_renamed_typ.lib", liberty.replace('cell ("evb_group")', 'cell ("evb_group_old")', 1))
    start = liberty.index('pin("walk_req_valid")')
    end = group_end(liberty, start)
    body = liberty[start:end]
    while "timing()" in body:
        arc = body.index("timing()")
        body = body[:arc] + body[group_end(body, arc):]
    write("evb_group_no_arcs_typ.lib", liberty[:start] + body + liberty[end:])

    # SPEF without its first three nets
    spef = read(os.path.join(views, "evb_group_typ.spef"))
    for count in range(3):
        start = spef.index("*D_NET")
        end = spef.index("*END", start) + len("*END\n")
        spef = spef[:start] + spef[end:]
    write("evb_group_cut_typ.spef", spef)

if "shilka_evb" in levels:
    views = os.path.join(folder, "shilka_evb")

    # Top GDS with the partition's cell emptied, a black box
    layout = pya.Layout()
    layout.read(os.path.join(views, "shilka_evb.gds"))
    cell = layout.cell("evb_group")
    cell.prune_subcells()
    cell.clear()
    layout.write(os.path.join(out, "shilka_evb_black_box.gds"))
    print("wrote %s" % os.path.join(out, "shilka_evb_black_box.gds"))

    # Top abstract with TopMetal2 obstructed whole
    lef = read(os.path.join(views, "shilka_evb.lef"))
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef)
    obstruction = "    LAYER TopMetal2 ;\n     RECT  0 0 %s %s ;\n  END\nEND shilka_evb" % size.groups()
    write("shilka_evb_topmetal2.lef", re.sub(r"  END\nEND shilka_evb", obstruction, lef, count=1))

    # Top abstract without its first VDD strap on TopMetal2
    strap = re.compile(r"(^  PIN VDD\n.*?LAYER TopMetal2 ;\n)\s+RECT [^;]*;\n", re.M | re.S)
    assert strap.search(lef)
    write("shilka_evb_no_strap.lef", strap.sub(r"\1", lef, count=1))
