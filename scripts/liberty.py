# ----------------------------------------------------------------------------
# liberty.py  Reader for the block's Liberty timing models
# ----------------------------------------------------------------------------

import pathlib
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        name = token
        if i + 1 < len(tokens) and tokens[i + 1] == ":":
            value = tokens[i + 2]
            stack[-1].attrs[name] = value.strip('"')
            i += 3
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(tokens[j].strip('"'))
                j += 1
            if j + 1 < len(tokens) and tokens[j + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = j + 2
            else:
                stack[-1].attrs.setdefault(name, args)
                i = j + 1
            continue
        raise ValueError(f"unparsed token {token!r} near token {i}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def read_cell(path):
    """Library group and the single cell of a block model."""
    root = parse(pathlib.Path(path).read_text())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups, expected one")
    cells = libraries[0].find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    return libraries[0], cells[0]


def cell_pins(cell):
    """Pin groups of a cell, the bits of its buses included."""
    pins = []
    for container in [cell] + cell.find("bus"):
        pins += container.find("pin")
    return pins
