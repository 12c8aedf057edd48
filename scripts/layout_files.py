# ----------------------------------------------------------------------------
# layout_files.py  Readers for DEF, LEF and netlists of the checks
# ----------------------------------------------------------------------------
import re


class UnreadInput(Exception):
    pass


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
UNPLACED = re.compile(r"\+ UNPLACED\b")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        definitions = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = words[0] != "END"
                elif definitions:
                    continue
                elif len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    unsized = [name for name, macro in macros.items() if macro["size"] is None]
    if unsized:
        raise UnreadInput(f"LEF macro {unsized[0]} has no SIZE")
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"dbu": None, "die": None, "rows": [], "components": {}}
    section = None
    statement = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        raise UnreadInput(f"{path}:{number}: die area is not a rectangle")
                    design["die"] = tuple(corners)
                elif words[0] == "ROW":
                    design["rows"].append(read_row(path, number, words))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise UnreadInput(f"{path}:{number}: unfinished component statement")
                if len(design["components"]) != declared:
                    raise UnreadInput(f"{path}: {len(design['components'])} components read, {declared} declared")
                section = "done"
                continue
            if section != "COMPONENTS":
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                read_component(design, path, number, statement)
                statement = ""
    for key in ("dbu", "die"):
        if design[key] is None:
            raise UnreadInput(f"{path}: no {key} statement")
    if section != "done":
        raise UnreadInput(f"{path}: no complete COMPONENTS section")
    return design


def read_row(path, number, words):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
        raise UnreadInput(f"{path}:{number}: unread row: {' '.join(words)}")
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = int(words[11]), int(words[12])
    return {"site": words[2], "x": x, "y": y, "count_x": count_x, "count_y": count_y,
            "step_x": step_x, "step_y": step_y}


def read_component(design, path, number, statement):
    words = statement.split()
    if words[0] != "-" or len(words) < 3:
        raise UnreadInput(f"{path}:{number}: unread component: {statement.strip()}")
    place = PLACEMENT.search(statement)
    if place:
        location = (int(place.group(2)), int(place.group(3)), place.group(4))
    elif UNPLACED.search(statement) or "+" not in statement.split(";")[0]:
        location = None
    else:
        raise UnreadInput(f"{path}:{number}: unread placement: {statement.strip()}")
    design["components"][words[1].replace("\\", "")] = (words[2], location)


def row_box(design, row_height):
    # box of the rows as the floorplan made them, in um
    rows = design["rows"]
    if not rows:
        raise UnreadInput("the DEF has no rows")
    dbu = design["dbu"]
    low_x = min(row["x"] for row in rows)
    low_y = min(row["y"] for row in rows)
    high_x = max(row["x"] + row["count_x"] * row["step_x"] for row in rows)
    high_y = max(row["y"] + row["count_y"] * max(row["step_y"], round(row_height * dbu)) for row in rows)
    return (low_x / dbu, low_y / dbu, high_x / dbu, high_y / dbu)


def instance_box(location, size, dbu):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def read_netlist_instances(path):
    # instances of each module, as (master, name)
    modules = {}
    module = None
    statement = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            code = line.split("//")[0].strip()
            if not code:
                continue
            if module is None:
                match = re.match(r"module\s+(\S+?)\s*[(;]", code + ";")
                if match:
                    module = match.group(1)
                    modules[module] = []
                    statement = ""
                    if not code.rstrip().endswith(";"):
                        statement = "header"
                elif code.startswith("`"):
                    continue
                else:
                    raise UnreadInput(f"{path}:{number}: unread line outside a module: {code}")
                continue
            if statement == "header":
                if code.endswith(";"):
                    statement = ""
                continue
            if code == "endmodule" and not statement:
                module = None
                continue
            statement += " " + code
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] in KEYWORDS:
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\(", " ".join(words))
            if not match:
                raise UnreadInput(f"{path}:{number}: unread statement in module {module}: {' '.join(words)[:80]}")
            modules[module].append((match.group(1), match.group(2).replace("\\", "")))
    if module is not None:
        raise UnreadInput(f"{path}: module {module} has no endmodule")
    return modules
