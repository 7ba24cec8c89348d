#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
POINT_WITH_EXTENSION = re.compile(r"\(\s+\S+\s+\S+\s+-?\d+\s+\)")


def fail(message):
    sys.exit(f"def_wire_ends.py: {message}")


def read_lefs(paths):
    routing = set()
    widths = {}
    vias = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"#[^\n]*", "", text)
        text = re.sub(r'"[^"]*"', '""', text)

        # layers, and the widths of nondefault rules, whose layer blocks look alike
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                routing.add(name)
            for value in re.findall(r"^\s*(?:MIN)?WIDTH\s+([\d.]+)\s*;", body, re.M):
                widths[name] = max(widths.get(name, 0.0), float(value))

        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
            for bottom, top in re.findall(r"^\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)\s*;", body, re.M):
                layers += [bottom, top]
            vias[name] = layers
    if not routing:
        fail("no routing layer in the LEF files")
    return routing, widths, vias


def read_def_vias(text, vias):
    for name, body in re.findall(r"-\s+(\S+)(.*?);", text, re.S):
        layers = re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        layers = [layer for pair in layers for layer in pair]
        layers += re.findall(r"\+\s*(?:RECT|POLYGON)\s+(?:\+\s*MASK\s+\d+\s+)?(\S+)", body)
        vias[name] = layers


class Net:
    def __init__(self, text, first_line, design):
        self.text = text
        self.first_line = first_line
        self.design = design
        self.tokens = [(match.group(), match.start()) for match in re.finditer(r"\S+", text)]
        self.inserts = {}
        self.splits = []

    def token(self, index):
        return self.tokens[index][0] if index < len(self.tokens) else ";"

    def line_of(self, index):
        return self.first_line + self.text.count("\n", 0, self.tokens[index][1])

    def rewrite(self):
        index = 0
        while index < len(self.tokens):
            if self.token(index) == "+" and self.token(index + 1) in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 3 if self.token(index + 1) == "SHIELD" else 2
                index = self.statement(index)
                while self.token(index) == "NEW":
                    index = self.statement(index + 1)
            else:
                index += 1
        if not self.inserts:
            return self.text
        pieces = []
        start = 0
        for offset in sorted(self.inserts):
            pieces.append(self.text[start:offset])
            pieces.append(self.inserts[offset])
            start = offset
        pieces.append(self.text[start:])
        return "".join(pieces)

    def statement(self, index):
        first = index
        layer = self.token(index)
        index += 1
        while self.token(index) in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if self.token(index) == "TAPER" else 2
        header = " ".join(self.token(i) for i in range(first + 1, index))
        if "MASK" in (self.token(i) for i in range(index, self.end_of(index))):
            fail(f"line {self.line_of(first)}: wires with MASK are not handled")

        x = y = None
        run = []
        first_extension = None
        after_via = False
        while True:
            word = self.token(index)
            if word == "(":
                close = index + 1
                while self.token(close) != ")":
                    close += 1
                values = [self.token(i) for i in range(index + 1, close)]
                if len(values) not in (2, 3):
                    fail(f"line {self.line_of(index)}: unexpected point {' '.join(values)}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if not run and not after_via:
                    first_extension = extension
                run.append((x, y, extension, index, close))
                index = close + 1
                continue

            self.check_run(run, layer, header, first_extension, after_via)
            run = run[-1:]
            if word == "RECT":
                index += 2
                while self.token(index) != ")":
                    index += 1
                index += 1
            elif word == "VIRTUAL":
                run = []
                index += 1
            elif word in ("NEW", "+", ";"):
                return index
            else:
                layers = [name for name in self.design.vias.get(word, []) if name in self.design.routing]
                if not layers:
                    fail(f"line {self.line_of(index)}: via {word} is defined in neither the DEF nor the LEF files")
                if layer in layers and len(layers) == 2:
                    layer = layers[1 - layers.index(layer)]
                after_via = True
                run = [(x, y, None, None, None)]
                index += 2 if self.token(index + 1) in ORIENTATIONS else 1

    def end_of(self, index):
        while self.token(index) not in ("NEW", "+", ";"):
            index += 1
        return index

    # KLayout draws a run of three or more points as one path when its first or last segment is
    # shorter than half the width and that end's extension is too, and the point before that
    # segment then loses the half-width extension that OpenROAD draws. The short segment is moved
    # into a statement of its own, which KLayout draws as a separate path, as OpenROAD does.
    def check_run(self, run, layer, header, first_extension, after_via):
        if len(run) < 3:
            return
        width = self.design.width(layer)

        def short(a, b):
            return 2 * (abs(a[0] - b[0]) + abs(a[1] - b[1])) < width

        begin = not after_via and first_extension is not None and 2 * first_extension < width and short(run[0], run[1])
        end = run[-1][2] is not None and 2 * run[-1][2] < width and short(run[-2], run[-1])
        if begin:
            close = self.tokens[run[1][4]]
            self.split(close[1] + len(close[0]), " {}", layer, header, run[1], run[1][3])
        if end and not (begin and len(run) == 3):
            self.split(self.tokens[run[-1][3]][1], "{} ", layer, header, run[-2], run[-1][3])

    def split(self, offset, spacing, layer, header, point, token_index):
        words = ["NEW", layer] + ([header] if header else []) + ["(", str(point[0]), str(point[1]), ")"]
        self.inserts[offset] = spacing.format(" ".join(words))
        self.splits.append(self.line_of(token_index))


class Design:
    def __init__(self, lefs):
        self.routing, lef_widths, self.vias = read_lefs(lefs)
        self.lef_widths = lef_widths
        self.widths = {}
        self.units = None

    def set_units(self, units):
        self.units = units
        for name, value in self.lef_widths.items():
            self.widths[name] = max(self.widths.get(name, 0), round(value * units))

    def width(self, layer):
        if layer not in self.widths:
            fail(f"layer {layer} has no width in the LEF files")
        return self.widths[layer]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    design = Design(arguments.lef_files)
    output = sys.stdout
    section = None
    section_text = []
    net_lines = []
    net_start = 0
    split_lines = []
    ended = False

    try:
        handle = open(arguments.def_file)
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()

            # nets, one at a time
            if section == "NETS" and words[:2] != ["END", "NETS"]:
                if not net_lines:
                    net_start = number
                net_lines.append(line)
                if ";" in words:
                    if words[-1] != ";":
                        fail(f"line {number}: text after the end of a net")
                    text = "".join(net_lines)
                    net_lines = []
                    if POINT_WITH_EXTENSION.search(text):
                        net = Net(text, net_start, design)
                        text = net.rewrite()
                        split_lines += net.splits
                    output.write(text)
                continue

            # units, vias and rules ahead of the nets
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.set_units(int(words[3]))
            elif words[:1] in (["VIAS"], ["NONDEFAULTRULES"]):
                section = words[0]
                section_text = []
            elif words[:1] == ["NETS"]:
                if design.units is None:
                    fail("no UNITS before NETS")
                section = "NETS"
            elif words[:1] == ["END"] and section is not None and words[1:2] == [section]:
                if section == "VIAS":
                    read_def_vias("".join(section_text), design.vias)
                elif section == "NONDEFAULTRULES":
                    for name, value in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", "".join(section_text)):
                        design.widths[name] = max(design.widths.get(name, 0), int(value))
                section = None
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            elif section is not None:
                section_text.append(line)
            output.write(line)

    if net_lines or not ended:
        fail(f"{arguments.def_file} ends before END DESIGN")
    where = ", ".join(str(number) for number in split_lines)
    print(f"def_wire_ends.py: {len(split_lines)} wire ends split" + (f" (lines {where})" if where else ""), file=sys.stderr)


main()
