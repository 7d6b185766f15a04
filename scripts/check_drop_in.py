#!/usr/bin/env python3
import argparse
import collections
import decimal
import os
import re
import sys
import tempfile

SHOWN = 50


class Failure(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise Failure(str(error))
        self.path = path
        self.words = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise Failure(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return " ".join(words[:-1])

    def skip_block(self, name=None):
        while self.next() != "END":
            pass
        if name and self.next() != name:
            raise Failure(f"{self.path}: {name} not closed by END {name}")


def read_port(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return tuple(sorted(shapes))
        line = tokens.statement(word)
        if word == "LAYER":
            layer = line
        elif word == "CLASS":
            shapes.append(line)
        elif layer is None:
            raise Failure(f"{tokens.path}: shape before any LAYER in a PORT: {line}")
        else:
            shapes.append(f"{layer} {line}")


def read_pin(tokens, name):
    attributes = {}
    ports = []
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise Failure(f"{tokens.path}: PIN {name} not closed by END {name}")
            return attributes, sorted(ports)
        if word == "PORT":
            ports.append(read_port(tokens))
            continue
        line = tokens.statement(word)
        if not word.startswith("ANTENNA") and word != "PROPERTY":
            attributes[word] = line


def read_abstract(path):
    tokens = Tokens(path)
    macros = []
    while tokens.position < len(tokens.words):
        word = tokens.next()
        if word == "PROPERTYDEFINITIONS":
            tokens.skip_block("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
    if len(macros) != 1:
        raise Failure(f"{path}: {len(macros)} MACROs, one expected")
    if "SIZE" not in macros[0]["attributes"]:
        raise Failure(f"{path}: MACRO {macros[0]['name']} has no SIZE")
    return macros[0]


def read_macro(tokens, name):
    macro = {"name": name, "attributes": {}, "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise Failure(f"{tokens.path}: MACRO {name} not closed by END {name}")
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise Failure(f"{tokens.path}: PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            tokens.skip_block()
        elif word == "PROPERTY":
            tokens.statement(word)
        else:
            macro["attributes"][word] = tokens.statement(word)


def compare(reference, new):
    differences = []
    if reference["name"] != new["name"]:
        differences.append(f"MACRO: reference {reference['name']}, new {new['name']}")

    # macro statements
    for keyword in sorted(set(reference["attributes"]) | set(new["attributes"])):
        old_line = reference["attributes"].get(keyword, "(none)")
        new_line = new["attributes"].get(keyword, "(none)")
        if old_line != new_line:
            differences.append(f"{keyword}: reference '{old_line}', new '{new_line}'")

    # pins
    for pin in sorted(set(reference["pins"]) - set(new["pins"])):
        differences.append(f"pin {pin}: missing in new abstract")
    for pin in sorted(set(new["pins"]) - set(reference["pins"])):
        differences.append(f"pin {pin}: added in new abstract")
    for pin in sorted(set(reference["pins"]) & set(new["pins"])):
        (old_attributes, old_ports), (new_attributes, new_ports) = reference["pins"][pin], new["pins"][pin]
        for keyword in sorted(set(old_attributes) | set(new_attributes)):
            old_line = old_attributes.get(keyword, "(none)")
            new_line = new_attributes.get(keyword, "(none)")
            if old_line != new_line:
                differences.append(f"pin {pin}: reference '{old_line}', new '{new_line}'")
        if old_ports == new_ports:
            continue
        old_shapes = collections.Counter(shape for port in old_ports for shape in port)
        new_shapes = collections.Counter(shape for port in new_ports for shape in port)
        for shape in sorted((old_shapes - new_shapes).elements()):
            differences.append(f"pin {pin}: only in reference: {shape}")
        for shape in sorted((new_shapes - old_shapes).elements()):
            differences.append(f"pin {pin}: only in new: {shape}")
        if old_shapes == new_shapes:
            differences.append(f"pin {pin}: same shapes grouped into {len(new_ports)} ports,"
                               f" reference {len(old_ports)}")
    return differences


def check(reference_path, new_path):
    try:
        reference = read_abstract(reference_path)
        new = read_abstract(new_path)
    except Failure as error:
        print(f"drop-in check: fail, {error}")
        return False
    differences = compare(reference, new)
    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print(f"... {len(differences) - SHOWN} more")
    if differences:
        print(f"drop-in check: fail, {len(differences)} differences between {new_path} and {reference_path}")
        return False
    size = new["attributes"]["SIZE"].split()
    print(f"drop-in check: pass, {len(new['pins'])} pins, outline {size[1]} x {size[3]}")
    return True


def selftest(reference_path):
    with open(reference_path) as source:
        lines = source.read().splitlines()
    width = decimal.Decimal(next(line.split()[1] for line in lines if line.split()[:1] == ["SIZE"]))

    # first signal pin, shapes moved one track along the edge it sits on
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words == ["USE", "SIGNAL", ";"]:
            pin = name
            break
    if pin is None:
        print(f"drop-in self-test: fail, no signal pin in {reference_path}")
        return False
    start = next(row for row, line in enumerate(lines) if line.split() == ["PIN", pin])
    end = next(row for row, line in enumerate(lines) if line.split() == ["END", pin])
    moved = list(lines)
    step = decimal.Decimal("0.48")
    for row in range(start, end):
        shape = lines[row].split()
        if shape[:1] != ["RECT"]:
            continue
        left, bottom, right, top = (decimal.Decimal(value) for value in shape[1:5])
        if left == 0 or right == width:
            bottom, top = bottom + step, top + step
        else:
            left, right = left + step, right + step
        indent = lines[row][:len(lines[row]) - len(lines[row].lstrip())]
        moved[row] = f"{indent}RECT  {left} {bottom} {right} {top} ;"

    resized = [re.sub(r"SIZE \S+ BY", f"SIZE {width + step} BY", line)
               if line.split()[:1] == ["SIZE"] else line for line in lines]

    failed = []
    with tempfile.TemporaryDirectory() as folder:
        for title, copy, expected in [("reference against itself", lines, None),
                                      (f"pin {pin} moved by 0.48 um", moved, f"pin {pin}:"),
                                      ("outline 0.48 um wider", resized, "SIZE:")]:
            print(f"-- {title}")
            path = os.path.join(folder, "copy.lef")
            with open(path, "w") as target:
                target.write("\n".join(copy) + "\n")
            differences = compare(read_abstract(reference_path), read_abstract(path))
            for line in differences[:SHOWN]:
                print(line)
            if expected is None and differences:
                failed.append(title)
            if expected is not None and not any(line.startswith(expected) for line in differences):
                failed.append(title)
    if failed:
        print(f"drop-in self-test: fail, wrong outcome for {', '.join(failed)}")
        return False
    print("drop-in self-test: pass, 3 cases")
    return True


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract of the released macro")
parser.add_argument("new", nargs="?", help="abstract to drop in its place")
parser.add_argument("--selftest", action="store_true")
arguments = parser.parse_args()

try:
    if arguments.selftest:
        passed = selftest(arguments.reference)
    elif arguments.new:
        passed = check(arguments.reference, arguments.new)
    else:
        parser.error("a new abstract is needed, or --selftest")
except (OSError, Failure, StopIteration, IndexError, decimal.InvalidOperation) as error:
    print(f"drop-in check: fail, {error!r}")
    passed = False
sys.exit(0 if passed else 1)
