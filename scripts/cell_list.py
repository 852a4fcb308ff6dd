#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_list.py   Yield-approved cell list, derived and checked
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

DEFAULT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class CellListError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(\s+)|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
CONTINUATION  = re.compile(r"\\[ \t]*\r?\n")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


# Tokens with the lines on which each starts and ends. A backslash continues
# a line, so that a continued value keeps the line of its attribute.
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") or " ", text, flags=re.S)
    text = CONTINUATION.sub(" ", text)
    tokens = []
    starts = []
    ends = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise CellListError(f"Liberty line {line}: unreadable text")
        if not match.group(1):
            tokens.append(match.group(0))
            starts.append(line)
        line += match.group(0).count("\n")
        if not match.group(1):
            ends.append(line)
        position = match.end()
    return tokens, starts, ends


def read_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            tokens, starts, ends = liberty_tokens(handle.read())
    except OSError as error:
        raise CellListError(f"cannot read Liberty {path}: {error}")

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CellListError(f"{path}: unbalanced '}}' on line {starts[index]}")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""

        # Simple attribute
        # The value ends at a semicolon, a brace or the end of the line. The
        # kit's SRAM views leave the semicolon out after some attributes.
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and starts[end] == ends[end - 1]:
                end += 1
            if end == index + 2:
                raise CellListError(f"{path}: attribute {token} on line {starts[index]} has no value")
            stack[-1].attributes[token] = unquote(" ".join(tokens[index + 2:end]))
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue

        # Group or complex attribute
        if following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            if end >= len(tokens):
                raise CellListError(f"{path}: unclosed argument list of {token}")
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = end + 2 if after == ";" else end + 1
            continue

        raise CellListError(f"{path}: unexpected Liberty token {token!r}")

    if len(stack) != 1:
        raise CellListError(f"{path}: unclosed group {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CellListError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise CellListError(f"unreadable function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def peek():
        return tokens[0] if tokens else None

    def take():
        return tokens.pop(0)

    def flatten(operator, operands):
        flat = []
        for operand in operands:
            flat.extend(operand[1] if operand[0] == operator else [operand])
        return (operator, flat) if len(flat) > 1 else flat[0]

    def unary():
        token = peek()
        if token is None:
            raise CellListError(f"function {text!r} ends early")
        if token == "!":
            take()
            node = ("not", unary())
        elif token == "(":
            take()
            node = disjunction()
            if peek() != ")":
                raise CellListError(f"function {text!r}: missing ')'")
            take()
        elif token in ("0", "1"):
            node = ("const", int(take()))
        elif token[0].isalpha() or token[0] == "_":
            node = ("var", take())
        else:
            raise CellListError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        operands = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            operands.append(unary())
        return flatten("and", operands)

    def exclusive():
        operands = [conjunction()]
        while peek() == "^":
            take()
            operands.append(conjunction())
        return flatten("xor", operands)

    def disjunction():
        operands = [exclusive()]
        while peek() in ("+", "|"):
            take()
            operands.append(exclusive())
        return flatten("or", operands)

    tree = disjunction()
    if tokens:
        raise CellListError(f"function {text!r}: trailing {tokens[0]!r}")
    return tree


def is_literal(node):
    return node[0] == "var" or (node[0] == "not" and node[1][0] == "var")


def is_and_or_tree(node):
    if node[0] == "var":
        return True
    if node[0] in ("and", "or"):
        return all(is_and_or_tree(operand) for operand in node[1])
    return False


def operators(node):
    if node[0] in ("and", "or", "xor"):
        found = {node[0]}
        for operand in node[1]:
            found |= operators(operand)
        return found
    if node[0] == "not":
        return operators(node[1])
    return set()


def series_depth(node, series_operator):
    # Series transistors for the network that conducts on series_operator.
    if node[0] == "var":
        return 1
    depths = [series_depth(operand, series_operator) for operand in node[1]]
    return sum(depths) if node[0] == series_operator else max(depths)


# ------------------------------------------------------------------------------
# Cell classes and rules
# ------------------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "name family kind detail removed reason")


def drive_of(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def classify(cell):
    name = cell.arguments[0]
    attributes = cell.attributes
    pins = cell.children("pin") + cell.children("bus")
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    inouts = [pin for pin in pins if pin.attributes.get("direction") == "inout"]

    if attributes.get("is_filler_cell") == "true":
        return "fill", "is_filler_cell", None
    if attributes.get("is_decap_cell") == "true":
        return "decap", "is_decap_cell", None
    if "clock_gating_integrated_cell" in attributes:
        return "clock gate", attributes["clock_gating_integrated_cell"], None
    if cell.children("ff") or cell.children("ff_bank"):
        return "flip-flop", "ff group", None
    if cell.children("latch") or cell.children("latch_bank"):
        return "latch", "latch group", None
    if not outputs and not inouts and inputs:
        return "antenna", "inputs only, no output", None
    if not outputs and any(pin.attributes.get("driver_type") == "bus_hold" for pin in inouts):
        return "bus holder", "driver_type bus_hold", None
    if len(outputs) != 1 or "function" not in outputs[0].attributes:
        raise CellListError(f"{name}: no rule classifies this cell")

    output = outputs[0]
    function = output.attributes["function"]
    tree = parse_function(function)
    if tree[0] == "const":
        return "tie", f'function "{function}"', None
    if "three_state" in output.attributes:
        return "tristate", f'function "{function}", three_state "{output.attributes["three_state"]}"', None
    if len(inputs) == 1 and tree[0] == "var":
        return "buffer", f'function "{function}"', None
    if len(inputs) == 1 and tree[0] == "not" and tree[1][0] == "var":
        return "inverter", f'function "{function}"', None
    if tree[0] == "not":
        core = tree[1]
        if core[0] in ("and", "or") and all(is_literal(operand) for operand in core[1]):
            kind = "nand" if core[0] == "and" else "nor"
            return kind, f'function "{function}", {len(core[1])} inputs', len(core[1])
        if is_and_or_tree(core) and operators(core) == {"and", "or"}:
            kind = "aoi" if core[0] == "or" else "oai"
            stack = max(series_depth(core, "and"), series_depth(core, "or"))
            return kind, f'function "{function}", stack {stack}', stack
    return "logic", f'function "{function}"', None


def removal_reason(name, kind, size):
    drive = drive_of(name)
    if kind in ("nand", "nor") and size == 4:
        return f"four-input {kind.upper()}"
    if kind in ("aoi", "oai") and size >= 3:
        return f"{kind.upper()} with a {size}-high stack"
    if kind in ("flip-flop", "latch") and drive == 1:
        return f"drive-1 {kind}"
    if kind == "inverter" and drive == 1:
        return "drive-1 inverter"
    if kind == "buffer" and drive == 1:
        return "drive-1 buffer or delay cell"
    return None


def derive(liberty_path):
    library = read_liberty(liberty_path)
    cells = []
    for group in library.children("cell"):
        if not group.arguments:
            raise CellListError(f"{liberty_path}: cell group without a name")
        name = group.arguments[0]
        kind, detail, size = classify(group)
        reason = removal_reason(name, kind, size)
        family = group.attributes.get("cell_footprint", re.sub(r"_\d+$", "", name))
        cells.append(Cell(name, family, kind, detail, reason is not None, reason))
    if not cells:
        raise CellListError(f"{liberty_path}: no cells")
    return sorted(cells, key=lambda cell: cell.name)


def liberty_path(arguments):
    if arguments.liberty:
        return arguments.liberty
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CellListError("PDK_ROOT is not set and no --liberty was given")
    return os.path.join(root, DEFAULT_LIBERTY)


# ------------------------------------------------------------------------------
# derive
# ------------------------------------------------------------------------------

def write_report(cells, source, handle):
    removed = [cell for cell in cells if cell.removed]
    kept = [cell for cell in cells if not cell.removed]
    handle.write(f"Yield-approved cell list derived from {source}\n\n")
    handle.write(f"{len(cells)} kit cells, {len(kept)} approved, {len(removed)} removed\n\n")

    handle.write("Removed cells\n\n")
    handle.write(f"  {'cell':<24} {'rule':<30} evidence\n")
    for cell in removed:
        handle.write(f"  {cell.name:<24} {cell.reason:<30} {cell.kind} ({cell.family}), {cell.detail}\n")

    handle.write("\nApproved cells by class\n\n")
    by_kind = collections.defaultdict(list)
    for cell in kept:
        by_kind[cell.kind].append(cell.name)
    for kind in sorted(by_kind):
        handle.write(f"  {kind:<12} {' '.join(by_kind[kind])}\n")

    stacks = [cell for cell in cells if cell.kind in ("aoi", "oai")]
    handle.write("\nComplex gate stacks\n\n")
    for cell in stacks:
        handle.write(f"  {cell.name:<24} {cell.detail}\n")


def command_derive(arguments):
    source = liberty_path(arguments)
    cells = derive(source)
    os.makedirs(arguments.out, exist_ok=True)

    approved = [cell.name for cell in cells if not cell.removed]
    removed = [cell.name for cell in cells if cell.removed]
    with open(os.path.join(arguments.out, "approved.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in approved))
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in removed))
    with open(os.path.join(arguments.out, "dont_use.tcl"), "w") as handle:
        handle.write("# " + "-" * 78 + "\n")
        handle.write("# dont_use.tcl   Cells off the yield-approved list\n")
        handle.write("# " + "-" * 78 + "\n\n")
        handle.write("set dont_use_cells {\n")
        handle.write("".join(f"    {name}\n" for name in removed))
        handle.write("}\n")
    with open(os.path.join(arguments.out, "classes.tsv"), "w") as handle:
        for cell in cells:
            status = "removed" if cell.removed else "approved"
            handle.write(f"{cell.name}\t{cell.kind}\t{status}\n")
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        write_report(cells, source, handle)
    write_report(cells, source, sys.stdout)
    return 0


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d[\d_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\"(?:[^\"\\]|\\.)*\"|.")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "parameter", "localparam", "defparam", "genvar", "integer", "real", "logic",
}


def verilog_statements(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CellListError(f"cannot read netlist {path}: {error}")

    # Blank comments and attributes, keeping the line count
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", blank, text, flags=re.S)

    statement = []
    line = 1
    start = 1
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace():
            line += token.count("\n")
            continue
        if not statement:
            start = line
        statement.append(token)
        if token == ";" or token in ("endmodule",):
            yield start, statement
            statement = []
    if statement:
        raise CellListError(f"{path}:{start}: statement without ';'")


def netlist_instances(path):
    modules = []
    counts = collections.Counter()
    inside = False
    for line, tokens in verilog_statements(path):
        head = tokens[0]
        if tokens[-1] == "endmodule":
            if len(tokens) > 1 or not inside:
                raise CellListError(f"{path}:{line}: misplaced endmodule")
            inside = False
            continue
        if head == "module":
            if inside:
                raise CellListError(f"{path}:{line}: module inside a module")
            inside = True
            modules.append(tokens[1].lstrip("\\"))
            continue
        if not inside:
            raise CellListError(f"{path}:{line}: text outside a module: {' '.join(tokens[:4])}")
        if head in DECLARATIONS or head == "assign":
            continue

        # Instance: TYPE [#(...)] NAME [RANGE] (...) [, NAME (...)] ;
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", head):
            raise CellListError(f"{path}:{line}: not a structural statement: {' '.join(tokens[:4])}")
        position = 1
        if position < len(tokens) and tokens[position] == "#":
            position = skip_parentheses(tokens, position + 1, path, line)
        instances = 0
        while position < len(tokens) and tokens[position] != ";":
            if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", tokens[position]):
                raise CellListError(f"{path}:{line}: not a structural statement: {' '.join(tokens[:4])}")
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                while position < len(tokens) and tokens[position] != "]":
                    position += 1
                position += 1
            if position >= len(tokens) or tokens[position] != "(":
                raise CellListError(f"{path}:{line}: not a structural statement: {' '.join(tokens[:4])}")
            position = skip_parentheses(tokens, position, path, line)
            instances += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        counts[head.lstrip("\\")] += instances
    if inside:
        raise CellListError(f"{path}: missing endmodule")
    if not modules:
        raise CellListError(f"{path}: no module")
    return modules, counts


def skip_parentheses(tokens, position, path, line):
    if position >= len(tokens) or tokens[position] != "(":
        raise CellListError(f"{path}:{line}: expected '('")
    depth = 0
    while position < len(tokens):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise CellListError(f"{path}:{line}: unbalanced parentheses")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro is a cell of a Liberty view given with --macro, such as the kit's
# SRAMs. Its layout is the kit's own and is built from cells outside the
# standard-cell library, so the GDS walk stops at it.
def read_macros(paths, kit):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CellListError(f"missing macro view {path}")
        for group in read_liberty(path).children("cell"):
            name = group.arguments[0]
            if name in kit:
                raise CellListError(f"{path}: macro {name} bears a standard cell's name")
            macros[name] = path
    return macros


# ------------------------------------------------------------------------------
# GDS reader
# ------------------------------------------------------------------------------

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
WIRING_LAYER     = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)\.")


# GDS layers of metal and vias, from the kit's layer properties
def wiring_layers():
    import xml.etree.ElementTree as ElementTree

    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CellListError("PDK_ROOT is not set, so the kit's layers are unknown")
    path = os.path.join(root, LAYER_PROPERTIES)
    if not os.path.isfile(path):
        raise CellListError(f"missing layer properties {path}")
    layers = set()
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if WIRING_LAYER.match(name) and re.fullmatch(r"\d+/\d+", source):
            layers.add(tuple(int(value) for value in source.split("/")))
    if not layers:
        raise CellListError(f"{path}: no metal or via layer")
    return layers


# References below the top cell, each counted as often as the hierarchy
# places it. The walk passes through the design's own blocks (a partition in
# the top) and stops at kit cells and macros. A leaf cell that is neither must
# hold only metal and vias, as the router's via cells do.
def gds_references(path, kit, macros):
    try:
        import klayout.db
    except ImportError:
        raise CellListError("no GDS reader: the klayout module does not import in " + sys.executable)
    if not os.path.isfile(path):
        raise CellListError(f"cannot read GDS {path}: no such file")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CellListError(f"cannot read GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CellListError(f"{path}: {len(tops)} top cells")
    wiring = wiring_layers()
    kinds = {}

    def kind_of(cell):
        name = cell.name
        if name not in kinds:
            if name in kit:
                kinds[name] = "kit"
            elif name in macros:
                kinds[name] = "macro"
            elif not cell.is_leaf():
                kinds[name] = "block"
            else:
                drawn = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                         for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
                kinds[name] = "via" if drawn and drawn <= wiring else "unknown"
        return kinds[name]

    flattened = {}

    def below(cell):
        if cell.cell_index() in flattened:
            return flattened[cell.cell_index()]
        counts = collections.Counter()
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            copies = instance.size()
            if kind_of(child) == "block":
                for name, count in below(child).items():
                    counts[name] += count * copies
            counts[child.name] += copies
        flattened[cell.cell_index()] = counts
        return counts

    top = tops[0]
    return top.name, below(top), kinds


# ------------------------------------------------------------------------------
# check
# ------------------------------------------------------------------------------

def print_counts(title, counts, kinds, approved):
    totals = collections.Counter()
    print(title)
    print(f"  {'cell':<40} {'count':>8}  status")
    for name in sorted(counts):
        kind = kinds[name]
        totals[kind] += counts[name]
        if kind == "kit":
            status = "approved" if name in approved else "OFF-LIST"
            if status == "OFF-LIST":
                totals["off-list"] += counts[name]
        elif kind == "via":
            continue
        else:
            status = {"macro": "macro", "block": "design block", "module": "design module"}.get(kind, "UNKNOWN")
        print(f"  {name:<40} {counts[name]:>8}  {status}")
    vias = sorted(name for name in counts if kinds[name] == "via")
    if vias:
        print(f"  {'via cells (' + str(len(vias)) + ' kinds)':<40} {totals['via']:>8}  metal and vias only")
    print(f"  kit cell instances {totals['kit']}, off-list {totals['off-list']}, "
          f"macros {totals['macro']}, unknown {totals['unknown']}")
    return totals


def command_check(arguments):
    if not arguments.netlist and not arguments.gds:
        raise CellListError("check needs --netlist or --gds")

    # The klayout module lives under the flow's Python
    if arguments.gds:
        try:
            import klayout.db
        except ImportError:
            python = os.environ.get("PYTHON_EXE")
            if python and os.path.realpath(python) != os.path.realpath(sys.executable) and os.access(python, os.X_OK):
                return subprocess.call([python, os.path.abspath(__file__)] + sys.argv[1:])

    cells = derive(liberty_path(arguments))
    kit = {cell.name for cell in cells}
    approved = {cell.name for cell in cells if not cell.removed}
    macros = read_macros(arguments.macro or [], kit)

    # Modules of every netlist given, so that the top's netlist may place
    # the partition that another one defines. A view that can't be read is
    # reported, and the others are still counted.
    problems = []
    netlists = []
    for path in arguments.netlist or []:
        try:
            netlists.append((path, *netlist_instances(path)))
        except CellListError as error:
            problems.append(str(error))
    defined = {module for _, modules, _ in netlists for module in modules}

    off_list = 0
    for path, modules, counts in netlists:
        kinds = {}
        for name in counts:
            if name in kit:
                kinds[name] = "kit"
            elif name in defined:
                kinds[name] = "module"
            elif name in macros:
                kinds[name] = "macro"
            else:
                kinds[name] = "unknown"
        totals = print_counts(f"Netlist {path} (modules {' '.join(modules)})", counts, kinds, approved)
        off_list += totals["off-list"]
        if totals["unknown"]:
            problems.append(f"{totals['unknown']} instances of unknown cells in {path}")
        if totals["kit"] == 0:
            problems.append(f"no kit cell in {path}")
    for path in arguments.gds or []:
        try:
            top, counts, kinds = gds_references(path, kit, macros)
        except CellListError as error:
            problems.append(str(error))
            continue
        totals = print_counts(f"GDS {path} (cell {top}, references through the hierarchy)", counts, kinds, approved)
        off_list += totals["off-list"]
        if totals["unknown"]:
            problems.append(f"{totals['unknown']} references to unknown cells in {path}")
        if totals["kit"] == 0:
            problems.append(f"no kit cell referenced in {path}")

    for problem in problems:
        print(f"  {problem}")
    if off_list or problems:
        print(f"FAIL: {off_list} off-list instances" + (f", {len(problems)} views not fully counted" if problems else ""))
        return 1
    print("PASS: no off-list instance")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Yield-approved cell list of the kit")
    parser.add_argument("--liberty", help="kit Liberty (default: the typical corner under $PDK_ROOT)")
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive", help="write approved.txt, dont_use.txt, dont_use.tcl, classes.tsv and report.txt")
    derive_parser.add_argument("--out", required=True, help="output folder")
    check_parser = commands.add_parser("check", help="count off-list cells in netlists and GDS files")
    check_parser.add_argument("--netlist", action="append", help="structural Verilog (repeatable)")
    check_parser.add_argument("--gds", action="append", help="GDS file (repeatable)")
    check_parser.add_argument("--macro", action="append", help="Liberty view of macros that the layouts place (repeatable)")
    arguments = parser.parse_args()

    try:
        if arguments.command == "derive":
            return command_derive(arguments)
        return command_check(arguments)
    except CellListError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
