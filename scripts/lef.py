# LEF reader for the block's abstract, shared by pin_table.py and check_views.py
import re

TOLERANCE = 0.0005

# Statements that a pin or an obstruction may hold besides the ones read here
PIN_OTHERS = {
    "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "ANTENNAMODEL", "PROPERTY",
}
MACRO_OTHERS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
OBS_OTHERS = {"WIDTH", "SPACING", "DESIGNRULEWIDTH", "EXCEPTPGNET", "MASK", "VIA"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []
        self.antenna = {"ANTENNAGATEAREA": [], "ANTENNADIFFAREA": []}

    def layers(self):
        return sorted({layer for layer, box in self.shapes})

    def box(self):
        boxes = [box for layer, box in self.shapes]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def edges(self, width, height):
        found = set()
        for layer, (x0, y0, x1, y1) in self.shapes:
            if y0 <= TOLERANCE:
                found.add("south")
            if y1 >= height - TOLERANCE:
                found.add("north")
            if x0 <= TOLERANCE:
                found.add("west")
            if x1 >= width - TOLERANCE:
                found.add("east")
        return sorted(found)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = {}


def statements(text):
    """Yield (line number, words) for every statement, ending at ';' or at an END line."""
    text = re.sub(r"#[^\n]*", "", text)
    words = []
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(word)
        if words and words[0] in ("END", "MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"):
            yield start, words
            words, start = [], None
    if words:
        raise LefError(f"line {start}: statement without ';': {' '.join(words)}")


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"line {line}: '{word}' is not a number") from None


def coordinates(words, line):
    words = list(words[1:])
    if words and words[0] == "MASK":
        words = words[2:]
    return [number(w, line) for w in words]


def rectangle(words, line, origin):
    values = coordinates(words, line)
    if len(values) != 4:
        raise LefError(f"line {line}: RECT needs four coordinates")
    x0, y0, x1, y1 = values
    ox, oy = origin
    return (min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)


def polygon_box(words, line, origin):
    values = coordinates(words, line)
    if len(values) < 6 or len(values) % 2:
        raise LefError(f"line {line}: POLYGON needs three or more points")
    xs, ys = values[0::2], values[1::2]
    return rectangle(["RECT", min(xs), min(ys), max(xs), max(ys)], line, origin)


def read_lef(path):
    """Return the macros of a LEF file by name. Raises LefError on anything it cannot read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None

    macros = {}
    macro = pin = None
    origin = (0.0, 0.0)
    block = None
    layer = None
    skipping = None
    for line, words in statements(text):
        keyword = words[0]

        # Library-level groups that carry nothing for the pins
        if skipping:
            if keyword == "END" and words[1:] == [skipping]:
                skipping = None
            continue
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            skipping = keyword
            continue

        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                origin = (0.0, 0.0)
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                pass
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                break
            else:
                raise LefError(f"line {line}: unexpected '{' '.join(words)}' outside a macro")
            continue

        # Pin geometry
        if block in ("PORT", "OBS"):
            if keyword == "END":
                if block == "PORT":
                    block = "PIN"
                else:
                    block = None
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"line {line}: {keyword} before LAYER")
                shape = rectangle(words, line, origin) if keyword == "RECT" else polygon_box(words, line, origin)
                if block == "PORT":
                    pin.shapes.append((layer, shape))
                else:
                    macro.obstructions.setdefault(layer, []).append(shape)
            elif keyword not in OBS_OTHERS and keyword != "CLASS":
                raise LefError(f"line {line}: unexpected '{keyword}' in {block}")
            continue

        # Pin statements
        if block == "PIN":
            if keyword == "END":
                if words[1:] != [pin.name]:
                    raise LefError(f"line {line}: END {' '.join(words[1:])} closes pin {pin.name}")
                macro.pins[pin.name] = pin
                pin, block = None, None
            elif keyword == "PORT":
                block = "PORT"
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword in pin.antenna:
                on_layer = words[3] if len(words) >= 4 and words[2] == "LAYER" else None
                pin.antenna[keyword].append((number(words[1], line), on_layer))
            elif keyword not in PIN_OTHERS:
                raise LefError(f"line {line}: unexpected '{keyword}' in pin {pin.name}")
            continue

        # Macro statements
        if keyword == "PIN":
            if len(words) != 2:
                raise LefError(f"line {line}: PIN needs a name")
            pin = Pin(words[1])
            block = "PIN"
        elif keyword == "OBS":
            block = "OBS"
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {line}: SIZE needs 'width BY height'")
            macro.size = (number(words[1], line), number(words[3], line))
        elif keyword == "ORIGIN":
            origin = (number(words[1], line), number(words[2], line))
        elif keyword == "END":
            if words[1:] != [macro.name]:
                raise LefError(f"line {line}: END {' '.join(words[1:])} closes macro {macro.name}")
            if macro.size is None:
                raise LefError(f"macro {macro.name} has no SIZE")
            macros[macro.name] = macro
            macro = None
        elif keyword not in MACRO_OTHERS:
            raise LefError(f"line {line}: unexpected '{keyword}' in macro {macro.name}")

    if macro is not None or block is not None:
        raise LefError(f"{path} ends inside a macro")
    if not macros:
        raise LefError(f"{path} holds no macro")
    return macros
