#!/usr/bin/env python3
"""Copy of a flat netlist or reference for the equivalence check, with scan ports taken off."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def skip_identifier(text, index):
    # Escaped identifiers run to the next white space and may hold ( ) { }.
    while index < len(text) and not text[index].isspace():
        index += 1
    return index


def closing_paren(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index = skip_identifier(text, index)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    fail("unbalanced parentheses")


def remove_port(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if not header:
        fail(f"no module {module}")
    end = closing_paren(text, header.end() - 1)
    ports = [name.strip() for name in text[header.end():end].split(",")]
    if port not in ports:
        fail(f"{module} has no port {port}")
    ports.remove(port)
    text = text[:header.end()] + ", ".join(ports) + text[end:]

    # The port's net stays, so that the cells on it keep their connection.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
    matches = list(duplicate.finditer(text))
    if len(matches) > 1:
        text = text[:matches[1].start()] + text[matches[1].end():]
    return text


def box_widths(boxes):
    widths = {}
    module = None
    for line in boxes.splitlines():
        start = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if start:
            module = start.group(1)
            continue
        pin = re.match(r"\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if module and pin:
            width = 1 if pin.group(1) is None else abs(int(pin.group(1)) - int(pin.group(2))) + 1
            widths[(module, pin.group(3))] = width
    return widths


def tie_box_pin(text, module, pin, width):
    instances = list(re.finditer(r"^\s*" + re.escape(module) + r"\s+(\\\S+\s|\w+)\s*\(", text, re.M))
    if not instances:
        fail(f"no instance of {module}")
    for instance in reversed(instances):
        end = closing_paren(text, instance.end() - 1)
        body = text[instance.end():end]
        connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
        if not connection:
            fail(f"{instance.group(1).strip()} has no pin {pin}")
        open_index = instance.end() + connection.end() - 1
        close_index = closing_paren(text, open_index)
        text = text[:open_index + 1] + f"{width}'b0" + text[close_index:]
    return text, len(instances)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--boxes", help="black-box declarations that give pin widths")
    parser.add_argument("--tie-box-pin", action="append", default=[], metavar="MODULE.PIN")
    args = parser.parse_args()

    with open(args.input) as source:
        text = source.read()

    for port in args.remove_port:
        text = remove_port(text, args.top, port)

    if args.tie_box_pin:
        if not args.boxes:
            fail("--tie-box-pin needs --boxes")
        with open(args.boxes) as source:
            widths = box_widths(source.read())
        for item in args.tie_box_pin:
            module, pin = item.split(".", 1)
            if (module, pin) not in widths:
                fail(f"{args.boxes} has no pin {pin} on {module}")
            text, count = tie_box_pin(text, module, pin, widths[(module, pin)])
            print(f"equiv_netlist: {module}.{pin} tied low on {count} instances")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
