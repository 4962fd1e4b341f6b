# ==========================================================================
# liberty.py : Liberty reader for the block's timing models
# ==========================================================================

import re

from kit import CheckError

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    """One Liberty group: its kind, its arguments, attributes and subgroups."""

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError("%s:%d: unparsed text %r" % (path, line, text[position:position + 40]))
        value = match.group(0)
        position = match.end()
        if value[0].isspace() or value.startswith("/*") or value.startswith("\\"):
            continue
        found.append(value)
    return found


def unquote(value):
    return value[1:-1] if len(value) >= 2 and value[0] == value[-1] == '"' else value


def read(path):
    """The library group of a Liberty file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    items = tokens(text, path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            raise CheckError("%s ends inside a group" % path)
        value = items[index]
        if expected is not None and value != expected:
            raise CheckError("%s: expected %r, found %r at token %d" % (path, expected, value, index))
        index += 1
        return value

    def arguments():
        values = []
        take("(")
        while items[index] != ")":
            value = take()
            if value != ",":
                values.append(unquote(value))
        take(")")
        return values

    def body(group):
        while items[index] != "}":
            name = take()
            if items[index] == ":":
                take(":")
                values = []
                while items[index] != ";":
                    values.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(values)
            elif items[index] == "(":
                values = arguments()
                if index < len(items) and items[index] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if index < len(items) and items[index] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise CheckError("%s: unexpected %r after %r" % (path, items[index], name))

    kind = take()
    library = Group(kind, arguments())
    take("{")
    body(library)
    take("}")
    if kind != "library" or index != len(items):
        raise CheckError("%s is not one library group" % path)
    return library


def cell_pins(library, cell_name):
    """Pins of one cell, bus members included: {name: group}."""
    cells = [cell for cell in library.sub("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError("library %s has %d cells named %s" % (" ".join(library.args), len(cells), cell_name))
    pins = {}
    for pin in cells[0].sub("pin") + [member for bus in cells[0].sub("bus") for member in bus.sub("pin")]:
        pins[pin.args[0]] = pin
    return pins


def arcs(pin):
    """(related pin, timing type, early) of each timing group of a pin."""
    found = []
    for timing in pin.sub("timing"):
        found.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                      "sdf_cond" in timing.attributes))
    return found
