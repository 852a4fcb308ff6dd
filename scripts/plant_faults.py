#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# plant_faults.py   Faulty copies of check inputs under build/
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

USAGE = ("scripts/plant_faults.py {reset,scan-swap,scan-enable,spef-drop,clock-slew,tm2,buffer-netlist,buffer-gds,ir,"
         "fifo-register,tree-name,spare-leaf,spare-sink,power-row,spare-row,power-own,view-pin,view-line,hold-buffer,clock-chain,"
         "sram-clock,view-figure,spare-cluster,antenna} INPUT OUTPUT")


class PlantError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise PlantError(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The result register's valid flag loses its reset value, so plane_valid
# stays unknown until a result is loaded.
def plant_reset(source, target):
    if not os.path.isdir(source):
        raise PlantError(f"missing RTL folder {source}")
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "rpd_result.v")
    text, count = re.subn(r"^\s*plane_valid <= 1'b0;\n", "", read(path), flags=re.M)
    if count != 1:
        raise PlantError(f"{path}: found {count} reset assignments of plane_valid")
    write(path, text)
    return f"{path}: reset of plane_valid removed"


SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def stitched_scan_inputs(text):
    return [match for match in SCAN_DATA.finditer(text) if "'" not in match.group(1) and match.group(1).strip()]


# The scan inputs of the 11th and 21st stitched flip-flops in file order
# change places, which splits their chain or joins two chains.
def plant_scan_swap(source, target):
    text = read(source)
    found = stitched_scan_inputs(text)
    if len(found) < 21 or found[10].group(1) == found[20].group(1):
        raise PlantError(f"{source}: no two stitched scan inputs to swap")
    first, second = found[10], found[20]
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    write(target, text)
    return f"{target}: scan inputs {first.group(1).strip()} and {second.group(1).strip()} swapped"


# The 11th stitched flip-flop's scan enable is tied low, so the chain keeps
# its structure but that flip-flop captures its functional input.
def plant_scan_enable(source, target):
    text = read(source)
    found = stitched_scan_inputs(text)
    if len(found) < 11:
        raise PlantError(f"{source}: fewer than 11 stitched scan inputs")
    start = text.rfind(";", 0, found[10].start()) + 1
    end = text.index(";", found[10].end())
    block = text[start:end]
    tied, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", block)
    if count != 1:
        raise PlantError(f"{source}: found {count} scan enables beside the 11th scan input")
    write(target, text[:start] + tied + text[end:])
    return f"{target}: scan enable of the 11th stitched flip-flop tied low"


# The first net with parasitics loses them.
def plant_spef_drop(source, target):
    text = read(source)
    match = re.search(r"^\*D_NET (\S+).*?^\*END\s*\n", text, re.S | re.M)
    if match is None:
        raise PlantError(f"{source}: no *D_NET section")
    write(target, text[:match.start()] + text[match.end():])
    return f"{target}: parasitics of {match.group(1)} removed"


# A copy of the SDC bounds the clk tree's slew to 1 ps, which no tree meets.
def plant_clock_slew(source, target):
    text = read(source)
    write(target, text + "\nset_max_transition 0.001 -clock_path [get_clocks clk]\n")
    return f"{target}: clock-path slew limit of 1 ps added"


# Two 6 um TopMetal2 lines 4 um apart run side by side for 60 um, and a
# third pair 4 um apart for only 40 um, which the rule allows.
def plant_tm2(layer, target):
    import klayout.db as db
    number, datatype = (int(value) for value in layer.split("/"))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_fault")
    shapes = top.shapes(layout.layer(number, datatype))
    for box in ((0, 0, 60, 6), (0, 10, 60, 16), (100, 0, 140, 6), (100, 10, 140, 16)):
        shapes.insert(db.DBox(*box))
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    layout.write(target)
    return f"{target}: TopMetal2 ({layer}) lines 4 um apart over 60 um and over 40 um"


# A small antenna case: one gate on a 250 um Metal2 strip (ratio 386
# against 200), with an n diffusion beside it as its diode. With join
# metal1 the diode's Metal1 joins the gate's, and the stricter antenna deck
# must pass it. With join metal3 (the fault) the diode joins only through a
# Metal3 bridge, which the kit's own deck passes and the stricter deck must
# not, since at Metal2 the gate is still alone on the strip.
def plant_antenna(join, target):
    import klayout.db as db
    if join not in ("metal1", "metal3"):
        raise PlantError(f"antenna: join {join} is neither metal1 nor metal3")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
              "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
    shapes = [("Activ", 0, 0, 2, 1), ("GatPoly", 0.9, -0.5, 1.03, 2.0), ("GatPoly", 0.8, 1.5, 1.2, 2.0),
              ("Cont", 0.92, 1.67, 1.08, 1.83), ("Metal1", 0.8, 1.5, 1.2, 2.0), ("Via1", 0.9, 1.65, 1.09, 1.84),
              ("Metal2", 0.8, 1.5, 250.8, 1.7), ("Activ", 3, 3, 4, 4), ("Cont", 3.42, 3.42, 3.58, 3.58)]
    if join == "metal1":
        shapes.append(("Metal1", 0.8, 1.5, 4, 4))
    else:
        shapes += [("Metal1", 3, 3, 4, 4), ("Via1", 3.4, 3.4, 3.59, 3.59), ("Metal2", 3, 3, 4, 4),
                   ("Via2", 3.4, 3.4, 3.59, 3.59), ("Via2", 3.4, 1.505, 3.59, 1.695), ("Metal3", 3, 1.5, 4, 4)]
    for name, *box in shapes:
        top.shapes(layout.layer(*layers[name])).insert(db.DBox(*box))
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    layout.write(target)
    return f"{target}: gate on a 250 um Metal2 strip, its diode joined on {join}"


# The first sg13g2_buf_N instance with N above 1 becomes a drive-1 buffer,
# which the cell list removes.
APPROVED_BUFFER = re.compile(r"^(\s*)sg13g2_buf_(?!1\b)\d+(\s)", re.M)


def plant_buffer_netlist(source, target):
    text = read(source)
    text, count = APPROVED_BUFFER.subn(r"\1sg13g2_buf_1\2", text, count=1)
    if count != 1:
        raise PlantError(f"{source}: no buffer of drive 2 or more")
    write(target, text)
    return f"{target}: one buffer changed to sg13g2_buf_1"


# The netlist's first hold buffer gets a twin on the same net, one hold
# buffer more than the layout has, and a spare buffer of the same master,
# which the count must leave out.
HOLD_BUFFER = re.compile(r"^(\s*)(sg13g2_buf_\d+)\s+(hold\d+)\s*\((.*?)\);", re.M | re.S)


def plant_hold_buffer(source, target):
    text = read(source)
    match = HOLD_BUFFER.search(text)
    if not match:
        raise PlantError(f"{source}: no hold buffer")
    pins = re.sub(r"\.X\s*\(\s*[^)]*\)", ".X()", match.group(4))
    twin = f"{match.group(1)}{match.group(2)} {match.group(3)}99999 ({pins});"
    spare = f"{match.group(1)}{match.group(2)} spare_99_buf_0 ({pins});"
    write(target, text[:match.end()] + "\n" + twin + "\n" + spare + text[match.end():])
    return f"{target}: {match.group(3)} has a twin hold buffer and a spare buffer spare_99_buf_0"


# The netlist's first scan flip-flop gets four sg13g2_buf_2 in series
# before its clock pin, so that it launches later than the registers that
# it feeds.
SCAN_FLOP = re.compile(r"^([ \t]*)sg13g2_sdfrbpq?_\d+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CLOCK_PIN = re.compile(r"\.CLK\(\s*([^()\s]+)\s*\)")


def plant_clock_chain(source, target):
    text = read(source)
    match = SCAN_FLOP.search(text)
    if not match or not CLOCK_PIN.search(match.group(3)):
        raise PlantError(f"{source}: no scan flip-flop with a clock pin")
    clock = CLOCK_PIN.search(match.group(3)).group(1)
    indent = match.group(1)
    nets = [clock] + [f"skew_chain_{index}" for index in range(1, 5)]
    chain = "".join(f"{indent}wire {net};\n" for net in nets[1:])
    chain += "".join(f"{indent}sg13g2_buf_2 skew_chain_buffer_{index} (.A({nets[index - 1]}), .X({nets[index]}));\n"
                     for index in range(1, 5))
    pins = CLOCK_PIN.sub(f".CLK({nets[-1]})", match.group(3), count=1)
    flop = text[match.start():match.end()].replace(match.group(3), pins, 1)
    write(target, text[:match.start()] + chain + flop + text[match.end():])
    return f"{target}: four sg13g2_buf_2 before the clock pin of {match.group(2).strip()}"


# Bank 2's SRAM clock pins move to the net one buffer ahead of bank 0's
# leaf, so that bank 2 lags its partition's registers by less than its
# figure (0.064 ns against 0.076 ns on run release-1.4's netlists).
SRAM_CLOCK = re.compile(r"(\\u_bank(\d)\.u_sram\.u_macro\s*\()(.*?)\);", re.S)


def plant_sram_clock(source, target):
    text = read(source)
    instances = {match.group(2): match for match in SRAM_CLOCK.finditer(text)}
    if "0" not in instances or "2" not in instances:
        raise PlantError(f"{source}: no SRAM instances of banks 0 and 2")
    leaf = re.search(r"\.A_CLK\(([^()]*)\)", instances["0"].group(3))
    if leaf is None:
        raise PlantError(f"{source}: bank 0's SRAM has no A_CLK net")
    # The net one buffer ahead of bank 0's own leaf, since the route repair
    # now delays that leaf past bank 2's figure.
    leaf_net = leaf.group(1).strip()
    driver = None
    for cell in re.finditer(r"sg13g2_buf_\d+\s+\S+\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.X\(([^()]*)\)", cell.group(1))
        if output is not None and output.group(1).strip() == leaf_net:
            driver = re.search(r"\.A\(([^()]*)\)", cell.group(1))
            break
    if driver is None:
        raise PlantError(f"{source}: no buffer drives bank 0's clock net {leaf_net}")
    earlier = driver.group(1).strip()
    pins, count = re.subn(r"\.([AB])_CLK\([^()]*\)", lambda pin: f".{pin.group(1)}_CLK({earlier})",
                          instances["2"].group(3))
    if count != 2:
        raise PlantError(f"{source}: bank 2's SRAM has {count} clock pins")
    match = instances["2"]
    write(target, text[:match.start(3)] + pins + text[match.end(3):])
    return f"{target}: bank 2's SRAM clock pins moved to {earlier}, ahead of bank 0's leaf"


# In the GDS, the top cell's first such buffer is placed as sg13g2_buf_1,
# a cell that the copy adds when the layout has none.
def plant_buffer_gds(source, target):
    import klayout.db as db
    if not os.path.isfile(source):
        raise PlantError(f"missing input {source}")
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PlantError(f"{source}: {len(tops)} top cells")
    replacement = layout.cell("sg13g2_buf_1") or layout.create_cell("sg13g2_buf_1")
    for instance in tops[0].each_inst():
        name = layout.cell(instance.cell_index).name
        if re.fullmatch(r"sg13g2_buf_(?!1$)\d+", name) and instance.size() == 1:
            instance.cell_index = replacement.cell_index()
            break
    else:
        raise PlantError(f"{source}: no buffer of drive 2 or more in the top cell")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    layout.write(target)
    return f"{target}: one {name} placed as sg13g2_buf_1"


# In a copy of a sign-off report and its voltage files, the first rail's
# static drop goes to 2.5%, over the partition's share.
def plant_ir(source, target):
    import json
    report = json.loads(read(source))
    items = [item for item in report.get("checks", {}).get("ir", {}).get("items", []) if item.get("name", "").startswith("drop/")]
    if not items:
        raise PlantError(f"{source}: no drop item in the ir check")
    items[0]["text"] = re.sub(r"^\S+ %", "2.5 %", items[0]["text"])
    write(target, json.dumps(report, indent=1))
    folder = os.path.join(os.path.dirname(os.path.abspath(target)), "ir")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(os.path.join(os.path.dirname(os.path.abspath(source)), "ir")):
        if name.endswith(".voltage.csv"):
            shutil.copy(os.path.join(os.path.dirname(os.path.abspath(source)), "ir", name), folder)
    return f"{target}: {items[0]['name']} set to 2.5%"


# In a copy of a placed top database, the FIFO's read-data register on
# A_DOUT[0] moves ten rows, away from a north pin edge or along an east one,
# and stays fixed. OpenROAD's Python edits the database.
FIFO_REGISTER_EDIT = """
import odb, os
database = odb.read_db(odb.dbDatabase.create(), os.environ["PLANT_SOURCE"])
block = database.getChip().getBlock()
moved = None
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("RM_IHPSG13_2P_256x32"):
        continue
    net = inst.findITerm("A_DOUT[0]").getNet()
    for load in net.getITerms():
        if load.getMTerm().getName() == "D":
            register = load.getInst()
            box = inst.getBBox()
            x, y = register.getLocation()
            step = 10 * register.getMaster().getHeight()
            y = y + step if y >= box.yMax() else y - step
            register.setPlacementStatus("PLACED")
            register.setLocation(x, y)
            register.setPlacementStatus("FIRM")
            moved = register.getName()
if moved is None:
    raise SystemExit("no read-data register on a FIFO's A_DOUT[0]")
odb.write_db(database, os.environ["PLANT_TARGET"])
print("moved " + moved)
"""


def plant_fifo_register(source, target):
    if not os.path.isfile(source):
        raise PlantError(f"missing input {source}")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    script = os.path.splitext(os.path.abspath(target))[0] + ".edit.py"
    write(script, FIFO_REGISTER_EDIT)
    environment = dict(os.environ, PLANT_SOURCE=os.path.abspath(source), PLANT_TARGET=os.path.abspath(target))
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-python", "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True)
    moved = re.search(r"^moved (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or moved is None or not os.path.isfile(target):
        raise PlantError(f"{source}: database edit failed: {(result.stdout + result.stderr).strip()[-300:]}")
    return f"{target}: FIFO read-data register {moved.group(1)} moved ten rows from its pin"


# In a copy of a placed database, the spare cluster nearest the middle of
# the logic is removed with its tie nets.
SPARE_CLUSTER_EDIT = """
import odb, os, re
database = odb.read_db(odb.dbDatabase.create(), os.environ["PLANT_SOURCE"])
block = database.getChip().getBlock()
clusters = {}
logic = []
for inst in block.getInsts():
    x, y = inst.getLocation()
    found = re.match(r"spare_(\\d+)_", inst.getName())
    if found:
        clusters.setdefault(found.group(1), []).append(inst)
    elif not inst.getMaster().isBlock():
        logic.append((x, y))
if not clusters:
    raise SystemExit("no spare cluster")
middle_x = sum(x for x, _ in logic) / len(logic)
middle_y = sum(y for _, y in logic) / len(logic)
def reach(members):
    x, y = members[0].getLocation()
    return abs(x - middle_x) + abs(y - middle_y)
name = min(clusters, key=lambda cluster: reach(clusters[cluster]))
for inst in clusters[name]:
    inst.setDoNotTouch(False)
for inst in clusters[name]:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getName().startswith("spare_"):
            iterm.disconnect()
            if net.getITermCount() == 0:
                odb.dbNet_destroy(net)
    odb.dbInst_destroy(inst)
odb.write_db(database, os.environ["PLANT_TARGET"])
print("removed spare_" + name)
"""


def plant_spare_cluster(source, target):
    if not os.path.isfile(source):
        raise PlantError(f"missing input {source}")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    script = os.path.splitext(os.path.abspath(target))[0] + ".edit.py"
    write(script, SPARE_CLUSTER_EDIT)
    environment = dict(os.environ, PLANT_SOURCE=os.path.abspath(source), PLANT_TARGET=os.path.abspath(target))
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-python", "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True)
    removed = re.search(r"^removed (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or removed is None or not os.path.isfile(target):
        raise PlantError(f"{source}: database edit failed: {(result.stdout + result.stderr).strip()[-300:]}")
    return f"{target}: spare cluster {removed.group(1)} removed"


# In a copy of a routed database, the first leaf of the clk tree or a
# flip-flop that it drives takes a new name: one that no origin rule of the
# clock inventory knows, a spare buffer's, or a spare ring_clk flip-flop's.
TREE_LEAF = r"^(clkbuf_leaf_\d+_clk|clktree_clk_leaf)"

TREE_NAME_EDIT = """
import odb, os, re
database = odb.read_db(odb.dbDatabase.create(), os.environ["PLANT_SOURCE"])
block = database.getChip().getBlock()
renamed = None
for inst in block.getInsts():
    if not re.match(os.environ["PLANT_LEAF"], inst.getName()):
        continue
    if os.environ["PLANT_WHAT"] == "leaf":
        renamed = inst
        break
    for load in inst.findITerm("X").getNet().getITerms():
        if load.getMTerm().getName() == "CLK" and "df" in load.getInst().getMaster().getName():
            renamed = load.getInst()
            break
    if renamed is not None:
        break
if renamed is None:
    raise SystemExit("no clk tree leaf, or none that drives a flip-flop")
old = renamed.getName()
renamed.rename(os.environ["PLANT_NAME"])
odb.write_db(database, os.environ["PLANT_TARGET"])
print("renamed " + old)
"""


def rename_in_tree(source, target, what, name):
    if not os.path.isfile(source):
        raise PlantError(f"missing input {source}")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    script = os.path.splitext(os.path.abspath(target))[0] + ".edit.py"
    write(script, TREE_NAME_EDIT)
    environment = dict(os.environ, PLANT_SOURCE=os.path.abspath(source), PLANT_TARGET=os.path.abspath(target),
                       PLANT_LEAF=TREE_LEAF, PLANT_WHAT=what, PLANT_NAME=name)
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-python", "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True)
    renamed = re.search(r"^renamed (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or renamed is None or not os.path.isfile(target):
        raise PlantError(f"{source}: database edit failed: {(result.stdout + result.stderr).strip()[-300:]}")
    return f"{target}: {'tree leaf' if what == 'leaf' else 'flip-flop'} {renamed.group(1)} renamed {name}"


def plant_tree_name(source, target):
    return rename_in_tree(source, target, "leaf", "stray_clock_buffer")


def plant_spare_leaf(source, target):
    return rename_in_tree(source, target, "leaf", "spare_99_buf_0")


def plant_spare_sink(source, target):
    return rename_in_tree(source, target, "sink", "spare_99_ring_dff_0")


# The first clock-tree leaf's row leaves a copy of the power table.
def plant_power_row(source, target):
    lines = read(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.match(TREE_LEAF, line):
            write(target, "".join(lines[:index] + lines[index + 1:]))
            return f"{target}: row of {line.split(chr(9))[0]} removed"
    raise PlantError(f"{source}: no clk tree leaf row")


# In a copy of the power table, the first scan flip-flop that is not a
# spare takes a spare's name, a spare flip-flop that no clock tree reaches.
def plant_spare_row(source, target):
    lines = read(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) > 1 and re.match(r"sg13g2_sdfrbpq?_\d+$", fields[1]) and not fields[0].startswith("spare_"):
            lines[index] = "\t".join(["spare_99_dff_0"] + fields[1:])
            write(target, "".join(lines))
            return f"{target}: flip-flop {fields[0]} renamed spare_99_dff_0"
    raise PlantError(f"{source}: no scan flip-flop row")


# In a copy of the power table, the FIFO SRAM draws 1 uW more, which puts
# the level's own share above a limit set to its measured figure.
def plant_power_own(source, target):
    lines = read(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1].startswith("RM_IHPSG13_2P_256x32"):
            fields[2] = repr(float(fields[2]) + 1e-6)
            fields[5] = repr(float(fields[5]) + 1e-6)
            lines[index] = "\t".join(fields) + "\n"
            write(target, "".join(lines))
            return f"{target}: {fields[0]} draws 1 uW more"
    raise PlantError(f"{source}: no FIFO SRAM row")


# A copy of a hand-off folder's LEF and Liberty files, in which the
# partition's clk pin moves 0.48 um east and its gate area halves.
def plant_view_pin(source, target):
    if not os.path.isdir(source):
        raise PlantError(f"missing folder {source}")
    os.makedirs(target, exist_ok=True)
    copied = [name for name in sorted(os.listdir(source)) if name.endswith((".lef", ".lib"))]
    for name in copied:
        shutil.copy(os.path.join(source, name), target)
    path = os.path.join(target, "rpd_part.lef")
    text = read(path)
    match = re.search(r"^  PIN clk\n.*?^  END clk\n", text, re.S | re.M)
    if match is None:
        raise PlantError(f"{path}: no pin clk")
    block = match.group(0)

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x1 + 0.48:.2f} {y1:g} {x2 + 0.48:.2f} {y2:g} ;"

    block, moved = re.subn(r"RECT\s+([-0-9.\s]+?)\s*;", shift, block)
    block, halved = re.subn(r"ANTENNAGATEAREA ([0-9.]+)", lambda area: f"ANTENNAGATEAREA {float(area.group(1)) / 2:.4f}",
                            block)
    if moved == 0 or halved == 0:
        raise PlantError(f"{path}: pin clk has {moved} rectangles and {halved} gate areas")
    write(path, text[:match.start()] + block + text[match.end():])
    return f"{target}: {len(copied)} views copied, rpd_part.lef pin clk moved 0.48 um east, gate area halved"


# A copy of a hand-off folder's LEF and Liberty files, in which the top's
# typical Liberty gets an attribute line without its colon.
def plant_view_line(source, target):
    message = plant_view_pin(source, target)
    path = os.path.join(target, "parana_rpd_typ.lib")
    text, count = re.subn(r"^(\s*)capacitance : ", r"\1capacitance ", read(path), count=1, flags=re.M)
    if count != 1:
        raise PlantError(f"{path}: no capacitance line")
    write(path, text)
    return message + "; parana_rpd_typ.lib: first capacitance line without its colon"


# In a copy of a table of the views' clock-tree figures, the partition's
# ring_clk maximum for the rising edge at the fast corner grows by 11 ps,
# just over the check's tolerance.
def plant_view_figure(source, target):
    lines = read(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[:4] == ["rpd_part", "ring_clk", "rise", "fast"] and len(fields) == 6:
            fields[5] = f"{float(fields[5]) + 0.011:.5f}"
            lines[index] = "\t".join(fields) + "\n"
            write(target, "".join(lines))
            return f"{target}: rpd_part ring_clk rise fast maximum {fields[5]} ns, 11 ps over the source"
    raise PlantError(f"{source}: no row rpd_part ring_clk rise fast")


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Faulty copies of check inputs")
    parser.add_argument("fault", choices=["reset", "scan-swap", "scan-enable", "spef-drop", "clock-slew", "tm2",
                                          "buffer-netlist", "buffer-gds", "ir", "fifo-register", "tree-name",
                                          "spare-leaf", "spare-sink", "power-row", "spare-row", "power-own",
                                          "view-pin", "view-line", "hold-buffer",
                                          "clock-chain", "sram-clock", "view-figure", "spare-cluster",
                                          "antenna"])
    parser.add_argument("input", help="source file or folder; for tm2 the layer as NUMBER/DATATYPE, for antenna the diode's join (metal1 or metal3)")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if not os.path.abspath(arguments.output).startswith(os.path.abspath("build") + os.sep):
        print(f"plant_faults: {arguments.output} is not under build/")
        return 1
    planters = {"reset": plant_reset, "scan-swap": plant_scan_swap, "scan-enable": plant_scan_enable,
                "spef-drop": plant_spef_drop, "clock-slew": plant_clock_slew, "tm2": plant_tm2,
                "buffer-netlist": plant_buffer_netlist, "buffer-gds": plant_buffer_gds, "ir": plant_ir,
                "fifo-register": plant_fifo_register, "tree-name": plant_tree_name, "spare-leaf": plant_spare_leaf,
                "spare-sink": plant_spare_sink, "power-row": plant_power_row, "spare-row": plant_spare_row,
                "power-own": plant_power_own,
                "view-pin": plant_view_pin, "view-line": plant_view_line, "hold-buffer": plant_hold_buffer,
                "clock-chain": plant_clock_chain, "sram-clock": plant_sram_clock, "view-figure": plant_view_figure,
                "spare-cluster": plant_spare_cluster, "antenna": plant_antenna}
    try:
        print(planters[arguments.fault](arguments.input, arguments.output))
    except PlantError as error:
        print(f"plant_faults: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
