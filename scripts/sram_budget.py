import argparse
import os
import re
import sys


class LibertyError(Exception):
    pass


# LIBERTY READER

SPACE = re.compile(r"(?:\s+|\\\r?\n|/\*.*?\*/|//[^\n]*)*", re.S)
INLINE_SPACE = re.compile(r"[ \t]*")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"', re.S)
BARE_VALUE = re.compile(r"[^;\n}]*")
ARGUMENT_PIECE = re.compile(r'"(?:[^"\\]|\\.)*"|[^"()]+|[()]', re.S)


class Group:
    def __init__(self, kind, arguments, parser, position):
        self.kind = kind
        self.arguments = arguments
        self.parser = parser
        self.position = position
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def where(self):
        return f"{self.parser.path}:{self.parser.line(self.position)}"

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}")
        self.position = 0

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message):
        raise LibertyError(f"{self.path}:{self.line(self.position)}: {message}")

    def skip(self):
        self.position = SPACE.match(self.text, self.position).end()

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ""

    def parse(self):
        root = Group("file", [], self, 0)
        self.statements(root, closed=False)
        return root

    def statements(self, group, closed):
        while True:
            self.skip()
            char = self.peek()
            if char == "":
                if closed:
                    self.fail(f"end of file inside {group.kind}({group.name()}) opened at line {self.line(group.position)}")
                return
            if char == "}":
                if not closed:
                    self.fail("'}' without an open group")
                self.position += 1
                return
            if char == ";":
                self.position += 1
                continue
            self.statement(group)

    def statement(self, group):
        start = self.position
        match = NAME.match(self.text, self.position)
        if not match:
            self.fail(f"unreadable text '{self.text[self.position:self.position + 20]}'")
        name = match.group(0)
        self.position = match.end()
        self.skip()
        char = self.peek()
        if char == ":":
            self.position += 1
            group.attributes[name] = self.value(name)
        elif char == "(":
            arguments = self.arguments(name)
            self.skip()
            if self.peek() == "{":
                self.position += 1
                child = Group(name, arguments, self, start)
                group.groups.append(child)
                self.statements(child, closed=True)
            else:
                group.complex.setdefault(name, []).append(arguments)
        else:
            self.fail(f"expected ':' or '(' after '{name}'")
        self.position = INLINE_SPACE.match(self.text, self.position).end()
        if self.peek() == ";":
            self.position += 1

    def value(self, name):
        self.position = INLINE_SPACE.match(self.text, self.position).end()
        quoted = QUOTED.match(self.text, self.position)
        if quoted:
            self.position = quoted.end()
            return quoted.group(1)
        bare = BARE_VALUE.match(self.text, self.position)
        self.position = bare.end()
        value = bare.group(0).strip()
        if value == "":
            self.fail(f"attribute '{name}' has no value")
        return value

    def arguments(self, name):
        self.position += 1
        depth = 1
        pieces = []
        while depth:
            match = ARGUMENT_PIECE.match(self.text, self.position)
            if not match:
                self.fail(f"unterminated arguments of '{name}'")
            piece = match.group(0)
            self.position = match.end()
            if piece == "(":
                depth += 1
            elif piece == ")":
                depth -= 1
                if depth == 0:
                    break
            pieces.append(piece)
        arguments = []
        current = ""
        for piece in pieces:
            if piece.startswith('"'):
                current += piece[1:-1]
                continue
            piece = re.sub(r"\\\r?\n", " ", piece)
            parts = piece.split(",")
            current += parts[0]
            for part in parts[1:]:
                arguments.append(current.strip())
                current = part
        if current.strip() or arguments:
            arguments.append(current.strip())
        return arguments


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: '{text[:60]}'")


# TABLES

class Table:
    def __init__(self, group, library):
        self.where = group.where()
        template_name = group.name()
        self.variables = []
        indices = []
        if template_name != "scalar":
            template = library.templates.get(template_name)
            if template is None:
                raise LibertyError(f"{self.where}: no lu_table_template '{template_name}'")
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                self.variables.append(variable)
                source = group if f"index_{number}" in group.complex else template
                if f"index_{number}" not in source.complex:
                    raise LibertyError(f"{self.where}: no index_{number} for {variable}")
                index = numbers(source.complex[f"index_{number}"][0][0], self.where)
                if not index or any(later <= earlier for earlier, later in zip(index, index[1:])):
                    raise LibertyError(f"{self.where}: index_{number} does not rise")
                indices.append(index)
        if len(self.variables) > 2:
            raise LibertyError(f"{self.where}: tables of {len(self.variables)} variables are not read")
        if "values" not in group.complex:
            raise LibertyError(f"{self.where}: {group.kind} has no values")
        rows = [numbers(row, self.where) for row in group.complex["values"][0]]
        shape = [len(index) for index in indices]
        if len(shape) == 0 and (len(rows) != 1 or len(rows[0]) != 1):
            raise LibertyError(f"{self.where}: a scalar table holds {sum(len(row) for row in rows)} values")
        if len(shape) == 1:
            if len(rows) == shape[0] and all(len(row) == 1 for row in rows):
                rows = [[row[0] for row in rows]]
            if len(rows) != 1 or len(rows[0]) != shape[0]:
                raise LibertyError(f"{self.where}: {len(rows[0])} values against {shape[0]} index points")
        if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise LibertyError(f"{self.where}: values are not {shape[0]} x {shape[1]}")
        self.indices = indices
        self.rows = rows

    def lookup(self, **coordinates):
        points = []
        for variable in self.variables:
            if variable not in coordinates:
                raise LibertyError(f"{self.where}: table of {variable}, which the budget does not give")
            points.append(coordinates[variable])
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.rows]
        return interpolate(self.indices[0], column, points[0])

    def breakpoints(self, variable, low, high):
        if variable not in self.variables:
            return [low]
        inside = [point for point in self.indices[self.variables.index(variable)] if low < point < high]
        return [low] + inside + [high]


# Values beyond the table are extrapolated from the end segments, as the timer does.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


# LIBRARIES AND PINS

class Library:
    def __init__(self, path):
        self.path = path
        libraries = Parser(path).parse().children("library")
        if len(libraries) != 1:
            raise LibertyError(f"{path}: {len(libraries)} library groups, not 1")
        self.group = libraries[0]
        if self.group.attributes.get("time_unit") != "1ns":
            raise LibertyError(f"{path}: time_unit is {self.group.attributes.get('time_unit')}, not 1ns")
        load_unit = self.group.complex.get("capacitive_load_unit", [[]])[0]
        if [item.lower() for item in load_unit] not in (["1", "pf"], ["1.0", "pf"]):
            raise LibertyError(f"{path}: capacitive_load_unit is {load_unit}, not (1, pf)")
        self.templates = {template.name(): template for template in self.group.children("lu_table_template")}

    def number(self, name, default=None):
        value = self.group.attributes.get(name)
        if value is None:
            if default is None:
                raise LibertyError(f"{self.path}: no {name}")
            return default
        try:
            return float(value)
        except ValueError:
            raise LibertyError(f"{self.path}: {name} is '{value}'")

    # The timer rescales a slew between libraries by their trip points and slew derates.
    def slew_span(self, edge):
        lower = self.number(f"slew_lower_threshold_pct_{edge}")
        upper = self.number(f"slew_upper_threshold_pct_{edge}")
        return (upper - lower) / 100.0 / self.number("slew_derate_from_library", 1.0)

    def cell(self, name):
        cells = self.group.children("cell", name)
        if len(cells) != 1:
            raise LibertyError(f"{self.path}: {len(cells)} cells named {name}")
        return Cell(self, cells[0])


class Cell:
    def __init__(self, library, group):
        self.library = library
        self.group = group
        self.name = group.name()

    def pin_groups(self, pin):
        found = self.group.children("pin", pin)
        for bus in self.group.children("bus", pin):
            found.append(bus)
            found.extend(bus.children("pin"))
        if not found:
            raise LibertyError(f"{self.library.path}: cell {self.name} has no pin {pin}")
        return found

    def arcs(self, pin, related, timing_type, allowed_when=None):
        arcs = []
        for group in self.pin_groups(pin):
            for timing in group.children("timing"):
                if timing.attributes.get("related_pin", "").strip() != related:
                    continue
                if timing.attributes.get("timing_type", "combinational").strip() != timing_type:
                    continue
                if allowed_when is not None and timing.attributes.get("when", "").replace(" ", "") not in allowed_when:
                    continue
                arcs.append(timing)
        if not arcs:
            raise LibertyError(f"{self.library.path}: cell {self.name} has no {timing_type} arc from {related} to {pin}")
        return arcs

    def tables(self, pin, related, timing_type, kind, allowed_when=None):
        tables = []
        for arc in self.arcs(pin, related, timing_type, allowed_when):
            groups = arc.children(kind)
            if len(groups) != 1:
                raise LibertyError(f"{arc.where()}: {len(groups)} {kind} tables in the {timing_type} arc of {pin}")
            tables.append(Table(groups[0], self.library))
        return tables


# Worst value of a table over ranges of its inputs. The table is piecewise linear, so the
# extremes lie at the ends of each range or at index points inside it.
def extreme(tables, ranges, pick):
    found = []
    for table in tables:
        grids = [[(name, point) for point in table.breakpoints(name, low, high)] for name, (low, high) in ranges.items()]
        combinations = [{}]
        for grid in grids:
            combinations = [dict(combination, **{name: point}) for combination in combinations for name, point in grid]
        found.extend(table.lookup(**combination) for combination in combinations)
    return pick(found)


# DESIGN AND CONSTRAINTS

GROUPS = [
    ("512x64", "RM_IHPSG13_1P_512x64_c2_bm_bist", "S0-S7"),
    ("256x32", "RM_IHPSG13_1P_256x32_c2_bm_bist", "FB0, FB1, RE0, RE1"),
]
GRADES = [("125MHz", 8.0, 0.24), ("150MHz", 6.666, 0.20)]
HOLD_UNCERTAINTY = 0.05
EARLY = 0.95
LATE = 1.05
INPUT_PINS = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
CAPTURE_FLOPS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
LAUNCH_FLOP = "sg13g2_sdfrbpq_1"
# Functional mode holds scan_en at 0, so only clock-to-output arcs without a condition or under !SCE apply.
FUNCTIONAL_WHEN = ("", "!SCE")
SLOW = ("slow_1p08V_125C", "slow_1p08V_125C")
FAST = ("fast_1p32V_m55C", "fast_1p32V_m40C")

# LAYOUT FIGURES
# Read with the timer on release 1.1.1's routed layout and its slow and fast SPEF. Slews at SRAM
# pins are in the SRAM models' own measure, which the timer converts to, and slews at flop pins in
# the cells' measure. Loads are in pF.
LAYOUT = {
    "512x64": {
        "clock_slew": {"slow": (0.0467, 0.0946), "fast": (0.0199, 0.0393)},
        "dout_load": {"slow": (0.00680, 0.01394), "fast": (0.00627, 0.01190)},
        "flop_clock_slew": {"slow": (0.0330, 0.0893), "fast": (0.0146, 0.0380)},
        "input_slew": {
            "A_ADDR": (0.3236, 0.0403), "A_DIN": (0.5459, 0.0267), "A_BM": None,
            "A_MEN": (0.2124, 0.0430), "A_WEN": (0.2737, 0.0389), "A_REN": (0.3140, 0.0348),
        },
        "lead_now": (0.590, 0.664),
    },
    "256x32": {
        "clock_slew": {"slow": (0.0860, 0.1215), "fast": (0.0360, 0.0591)},
        "dout_load": {"slow": (0.00736, 0.01741), "fast": (0.00671, 0.01463)},
        "flop_clock_slew": {"slow": (0.0444, 0.0794), "fast": (0.0194, 0.0335)},
        "input_slew": {
            "A_ADDR": (0.2796, 0.0343), "A_DIN": (0.2858, 0.0231), "A_BM": (0.2889, 0.0354),
            "A_MEN": (0.2517, 0.0703), "A_WEN": (0.2942, 0.0590), "A_REN": (0.3167, 0.0587),
        },
        "lead_now": (0.474, 0.745),
    },
}
TYPICAL_INPUT_SLEW = {"slow": 0.18, "fast": 0.065}
# The read data flops sit at the macro's pin edge. Their wires took at most 1.2 ps, and ten times
# that covers a flop placed a row further off.
DOUT_WIRE = 0.012
# Launch flops hang elsewhere on the tree than the read data flops. On the worst path of each pin
# class their clock came up to 0.19 ns later (slow corner) and 0.08 ns earlier (fast corner),
# which the allowances round up.
LAUNCH_LATE = 0.20
LAUNCH_EARLY = 0.10
LAUNCH_LOAD = {"slow": 0.010, "fast": 0.001}
# The fast corner's tree delays were 0.41 to 0.43 of the slow corner's on every SRAM's branch.
FAST_BRANCH = (0.41, 0.43)

# PLANNED LEADS
# Read-check view at the slow corner: the capture flop's early clock, credited with the common
# path, less the SRAM's late clock. Each band is what the tree must deliver on every macro.
PLANNED_LEAD = {"512x64": (0.80, 0.90), "256x32": (0.45, 0.75)}


# A lead in the read check's view is 0.95 of the branch delay below the SRAM's clock net, since
# the SRAM sits on that net. The other checks see the same branch with their own derates.
def lead_views(read_lead):
    branch = read_lead / EARLY
    return {
        "read": read_lead,
        "input_setup": LATE * branch,
        "dout_hold": LATE * FAST_BRANCH[1] * branch,
        "input_hold": EARLY * FAST_BRANCH[0] * branch,
    }


# LIBERTY FILES

def liberty_paths(sram_dir, cell_dir):
    paths = {}
    for corner, (sram_corner, cell_corner) in (("slow", SLOW), ("fast", FAST)):
        for key, master, _ in GROUPS:
            paths[(key, corner)] = os.path.join(sram_dir, f"{master}_{sram_corner}.lib")
        paths[("cells", corner)] = os.path.join(cell_dir, f"sg13g2_stdcell_{cell_corner}.lib")
    return paths


# BUDGET

# Clock to output and the slew it leaves at the flop's D pin, for each edge of A_DOUT.
def read_figures(sram, cells_library, key, corner):
    clock = LAYOUT[key]["clock_slew"][corner]
    load = LAYOUT[key]["dout_load"][corner]
    figures = {}
    for edge in ("rise", "fall"):
        delays = sram.tables("A_DOUT", "A_CLK", "rising_edge", f"cell_{edge}")
        ranges = {"input_net_transition": clock, "total_output_net_capacitance": load}
        transitions = sram.tables("A_DOUT", "A_CLK", "rising_edge", f"{edge}_transition")
        scale = cells_library.slew_span(edge) / sram.library.slew_span(edge)
        slews = [scale * extreme(transitions, {"total_output_net_capacitance": load}, pick) for pick in (min, max)]
        figures[edge] = {"tco_min": extreme(delays, ranges, min), "tco_max": extreme(delays, ranges, max), "d_slew": tuple(slews)}
    return figures


def flop_check(cells_library, kind, edge, data_slew, clock_slew):
    values = []
    for master in CAPTURE_FLOPS:
        tables = cells_library.cell(master).tables("D", "CLK", f"{kind}_rising", f"{edge}_constraint")
        values.append(extreme(tables, {"constrained_pin_transition": data_slew, "related_pin_transition": clock_slew}, max))
    return max(values)


def launch_clock_to_output(cells_library, corner, clock_slew, pick):
    flop = cells_library.cell(LAUNCH_FLOP)
    load = LAUNCH_LOAD[corner]
    values = []
    for edge in ("rise", "fall"):
        tables = flop.tables("Q", "CLK", "rising_edge", f"cell_{edge}", FUNCTIONAL_WHEN)
        values.append(extreme(tables, {"input_net_transition": clock_slew, "total_output_net_capacitance": (load, load)}, pick))
    return pick(values)


def pin_check(sram, pin, kind, edge, clock_slew, data_slew):
    tables = sram.tables(pin, "A_CLK", f"{kind}_rising", f"{edge}_constraint")
    return extreme(tables, {"related_pin_transition": clock_slew, "constrained_pin_transition": (data_slew, data_slew)}, max)


def table_slews(sram, pin):
    table = sram.tables(pin, "A_CLK", "setup_rising", "rise_constraint")[0]
    if "constrained_pin_transition" not in table.variables:
        raise LibertyError(f"{table.where}: setup table of {pin} has no data slew axis")
    index = table.indices[table.variables.index("constrained_pin_transition")]
    return index[0], index[-1]


def read_rows(key, members, sram, cells):
    layout = LAYOUT[key]
    slow = read_figures(sram["slow"], cells["slow"], key, "slow")
    fast = read_figures(sram["fast"], cells["fast"], key, "fast")
    planned = lead_views(PLANNED_LEAD[key][1])["dout_hold"]
    edges = {}
    for edge in ("rise", "fall"):
        setup = flop_check(cells["slow"], "setup", edge, slow[edge]["d_slew"], layout["flop_clock_slew"]["slow"])
        hold = flop_check(cells["fast"], "hold", edge, fast[edge]["d_slew"], layout["flop_clock_slew"]["fast"])
        edges[edge] = {
            "setup": setup, "hold": hold, "read": LATE * slow[edge]["tco_max"] + DOUT_WIRE + setup,
            "hold_slack": EARLY * fast[edge]["tco_min"] - planned - hold - HOLD_UNCERTAINTY,
        }
    worst = max(edges, key=lambda edge: edges[edge]["read"])
    rows = []
    for grade, period, uncertainty in GRADES:
        need = edges[worst]["read"] - (period - uncertainty)
        rows.append({
            "group": key, "members": members, "grade": grade, "edge": worst,
            "tco_slow": (min(slow[edge]["tco_min"] for edge in slow), max(slow[edge]["tco_max"] for edge in slow)),
            "tco_fast": (min(fast[edge]["tco_min"] for edge in fast), max(fast[edge]["tco_max"] for edge in fast)),
            "tco_late": LATE * slow[worst]["tco_max"], "flop_setup": edges[worst]["setup"], "need": need,
            "lead_now": layout["lead_now"], "slack_now": layout["lead_now"][0] - need,
            "lead_plan": PLANNED_LEAD[key], "slack_plan": PLANNED_LEAD[key][0] - need,
            "flop_hold": max(edges[edge]["hold"] for edge in edges), "hold_lead": planned,
            "hold_slack": min(edges[edge]["hold_slack"] for edge in edges),
        })
    return rows


def pin_rows(key, sram, cells):
    layout = LAYOUT[key]
    clock = layout["clock_slew"]
    setup_lead = lead_views(PLANNED_LEAD[key][1])["input_setup"] + LAUNCH_LATE
    hold_lead = lead_views(PLANNED_LEAD[key][0])["input_hold"] - LAUNCH_EARLY
    tcq_late = LATE * launch_clock_to_output(cells["slow"], "slow", layout["flop_clock_slew"]["slow"], max)
    rows = []
    for grade, period, uncertainty in GRADES:
        for pin in INPUT_PINS:
            low, high = table_slews(sram["slow"], pin)
            fast_low, fast_high = table_slews(sram["fast"], pin)
            measured = layout["input_slew"][pin]
            for edge in ("rise", "fall"):
                row = {"group": key, "grade": grade, "pin": pin, "edge": edge, "keep": None}
                row["setup"] = [pin_check(sram["slow"], pin, "setup", edge, clock["slow"], slew)
                                for slew in (low, TYPICAL_INPUT_SLEW["slow"], high)]
                row["hold"] = [pin_check(sram["fast"], pin, "hold", edge, clock["fast"], slew)
                               for slew in (fast_low, TYPICAL_INPUT_SLEW["fast"], fast_high)]
                if measured is not None:
                    setup = pin_check(sram["slow"], pin, "setup", edge, clock["slow"], measured[0])
                    hold = pin_check(sram["fast"], pin, "hold", edge, clock["fast"], measured[1])
                    path = period - uncertainty - setup_lead - setup
                    row["keep"] = {
                        "setup": setup, "hold": hold, "path": path, "logic": path - tcq_late,
                        "hold_path": hold + HOLD_UNCERTAINTY - hold_lead,
                    }
                rows.append(row)
    return rows


def budget(libraries):
    report = {"read": [], "pins": [], "flops": {}}
    cells = {corner: libraries[("cells", corner)] for corner in ("slow", "fast")}
    for key, master, members in GROUPS:
        layout = LAYOUT[key]
        sram = {corner: libraries[(key, corner)].cell(master) for corner in ("slow", "fast")}
        report["flops"][key] = {
            "tcq_late": LATE * launch_clock_to_output(cells["slow"], "slow", layout["flop_clock_slew"]["slow"], max),
            "tcq_early": EARLY * launch_clock_to_output(cells["fast"], "fast", layout["flop_clock_slew"]["fast"], min),
            "setup_lead": lead_views(PLANNED_LEAD[key][1])["input_setup"] + LAUNCH_LATE,
            "hold_lead": lead_views(PLANNED_LEAD[key][0])["input_hold"] - LAUNCH_EARLY,
        }
        report["read"].extend(read_rows(key, members, sram, cells))
        report["pins"].extend(pin_rows(key, sram, cells))
    return report


# REPORT

def span(pair, digits=3):
    return f"{pair[0]:.{digits}f}-{pair[1]:.{digits}f}"


def write_report(path, libraries, report):
    lines = [
        "SRAM clock lead budget of rmdec from the kit's SRAM models and the sign-off's cell models, written by scripts/sram_budget.py",
        "",
    ]
    for (key, corner), library in sorted(libraries.items()):
        shown = library.path
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            root = os.environ.get(variable)
            if root and shown.startswith(root.rstrip("/") + "/"):
                shown = f"${variable}" + shown[len(root.rstrip("/")):]
        lines.append(f"liberty {key:7s} {corner:5s} {shown}")
    lines += [
        "",
        "Times in ns and loads in pF. Setup is read at the slow corner and hold at the fast corner. Cell and net",
        f"delays carry the SDC's derates ({EARLY} early, {LATE} late), and the models' constraints are not derated.",
        "A lead is given as the read check sees it at the slow corner: the capture flop's early clock, credited with",
        "the common path, less the SRAM's late clock. The input setup check sees the same branch "
        f"{LATE / EARLY:.3f} times as long,",
        f"and the fast corner's checks see {FAST_BRANCH[0]} to {FAST_BRANCH[1]} of the branch, early for input hold and late for read data hold.",
        f"Launch flops sit up to {LAUNCH_LATE:.2f} ns later (slow) and {LAUNCH_EARLY:.2f} ns earlier (fast) on the tree than the read data flops.",
        f"The read data wire is allowed {DOUT_WIRE:.3f} ns. The launch flop is {LAUNCH_FLOP}, loaded with {LAUNCH_LOAD['slow']} pF (slow)",
        f"and {LAUNCH_LOAD['fast']} pF (fast). The capture flops are {' and '.join(CAPTURE_FLOPS)}, the worse of them taken.",
        "",
        "LAYOUT FIGURES (release 1.1.1, routed)",
        f"{'group':7s} {'corner':6s} {'sram_clock_slew':>16s} {'dout_load':>16s} {'flop_clock_slew':>16s}",
    ]
    for key, _, _ in GROUPS:
        layout = LAYOUT[key]
        for corner in ("slow", "fast"):
            lines.append(f"{key:7s} {corner:6s} {span(layout['clock_slew'][corner], 4):>16s} "
                         f"{span(layout['dout_load'][corner], 5):>16s} {span(layout['flop_clock_slew'][corner], 4):>16s}")
    lines.append(f"typical input slew at the SRAM pins {TYPICAL_INPUT_SLEW['slow']:.3f} (slow) and {TYPICAL_INPUT_SLEW['fast']:.3f} (fast)")
    lines.append(f"{'group':7s} {'pin':7s} {'slew_slow_max':>13s} {'slew_fast_min':>13s}")
    for key, _, _ in GROUPS:
        for pin in INPUT_PINS:
            measured = LAYOUT[key]["input_slew"][pin]
            figures = "         tied          tied" if measured is None else f"{measured[0]:13.4f} {measured[1]:13.4f}"
            lines.append(f"{key:7s} {pin:7s} {figures}")
    lines += [
        "",
        "READ PATH",
        "need = 1.05 x tco_max + wire + flop setup - (period - uncertainty), on the worse edge; slack = least lead - need.",
        "hold_slack = 0.95 x tco_min - hold_lead - flop hold - 0.05, with hold_lead the planned lead's fast view, late.",
        f"{'group':7s} {'grade':7s} {'edge':4s} {'tco_slow':>11s} {'tco_late':>8s} {'f_setup':>7s} {'need':>7s} "
        f"{'lead_now':>11s} {'slack_now':>9s} {'lead_plan':>11s} {'slack_plan':>10s} "
        f"{'tco_fast':>11s} {'f_hold':>7s} {'hold_lead':>9s} {'hold_slack':>10s}",
    ]
    for row in report["read"]:
        lines.append(f"{row['group']:7s} {row['grade']:7s} {row['edge']:4s} {span(row['tco_slow']):>11s} {row['tco_late']:8.3f} "
                     f"{row['flop_setup']:7.3f} {row['need']:7.3f} {span(row['lead_now']):>11s} {row['slack_now']:9.3f} "
                     f"{span(row['lead_plan']):>11s} {row['slack_plan']:10.3f} {span(row['tco_fast']):>11s} "
                     f"{row['flop_hold']:7.3f} {row['hold_lead']:9.3f} {row['hold_slack']:10.3f}")
    lines += [
        "",
        "INPUT PINS",
        "setup_* from the slow model and hold_* from the fast model, at the worst clock slew of the group's SRAM pins and",
        "at the data slews of the table's first point, the typical slew and the table's last point. setup and hold are",
        "at the layout's worst slew of the pin. keep = period - uncertainty - input_lead - setup is the latest arrival",
        "after the launch clock, logic = keep - the launch flop's late clock to output, and hold_path = hold + 0.05 -",
        "hold_lead is the least early arrival after the launch clock, the launch flop's own clock to output included.",
    ]
    for key, flops in report["flops"].items():
        lines.append(f"{key}: input_lead {flops['setup_lead']:.3f}, hold_lead {flops['hold_lead']:.3f}, "
                     f"launch flop clock to output {flops['tcq_late']:.3f} late (slow), {flops['tcq_early']:.3f} early (fast)")
    lines.append(f"{'group':7s} {'grade':7s} {'pin':7s} {'edge':4s} {'setup_lo':>8s} {'setup_typ':>9s} {'setup_hi':>8s} "
                 f"{'hold_lo':>8s} {'hold_typ':>8s} {'hold_hi':>8s} {'setup':>7s} {'hold':>7s} {'keep':>7s} {'logic':>7s} {'hold_path':>9s}")
    for row in report["pins"]:
        keep = row["keep"]
        if keep is None:
            tail = f"{'tied':>7s} {'tied':>7s} {'tied':>7s} {'tied':>7s} {'tied':>9s}"
        else:
            tail = f"{keep['setup']:7.3f} {keep['hold']:7.3f} {keep['path']:7.3f} {keep['logic']:7.3f} {keep['hold_path']:9.3f}"
        lines.append(f"{row['group']:7s} {row['grade']:7s} {row['pin']:7s} {row['edge']:4s} "
                     f"{row['setup'][0]:8.3f} {row['setup'][1]:9.3f} {row['setup'][2]:8.3f} "
                     f"{row['hold'][0]:8.3f} {row['hold'][1]:8.3f} {row['hold'][2]:8.3f} {tail}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--sram-lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--cell-lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"))
    arguments = parser.parse_args()
    try:
        libraries = {key: Library(path) for key, path in liberty_paths(arguments.sram_lib_dir, arguments.cell_lib_dir).items()}
        report = budget(libraries)
    except LibertyError as error:
        print(f"sram_budget: {error}", file=sys.stderr)
        return 1
    write_report(arguments.out, libraries, report)
    print(f"sram_budget: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
