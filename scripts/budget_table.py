#!/usr/bin/env python3
# ============================================================================
# budget_table.py : partition port budgets from the constraints
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

PARTITIONS = ("deagg_slice", "deagg_resequencer")
MODES = ("func", "shift")
BUDGET_SECTIONS = ("Partition budgets", "Port budgets", "Scan ports")
DELAY_COMMANDS = {"set_input_delay": "in", "set_output_delay": "out"}
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
RULED = re.compile(r"^#\s*-{20,}\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tcl words
# ----------------------------------------------------------------------------

def closing(text, start, opening, close):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == opening:
            depth += 1
        elif char == close:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise BudgetError(f"unbalanced {opening}{close}")


def split_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        if index < len(text) and text[index] == "{":
            index = closing(text, index, "{", "}") + 1
        elif index < len(text) and text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise BudgetError("unbalanced quote")
            index = end + 1
        while index < len(text) and not text[index].isspace():
            if text[index] == "[":
                index = closing(text, index, "[", "]")
            elif text[index] == "\\":
                index += 1
            index += 1
        words.append(text[start:index])
    return words


def braced(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].strip()
    return None


def bracketed(word):
    if word.startswith("[") and word.endswith("]"):
        return split_words(word[1:-1])
    return None


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------

# Tcl expr on numbers, variables, + - * /, parentheses and round(). Integer
# division truncates as in Tcl, so period / 10 of 851 is 85.
TOKEN = re.compile(r"\s*(?:(\d+\.\d*|\d+)|\$(?:::)?(\w+)|(round)\s*\(|([-+*/()]))")


def parse_expression(text):
    tokens = []
    index = 0
    text = text.strip()
    while index < len(text):
        found = TOKEN.match(text, index)
        if not found:
            raise BudgetError(f"expression not understood at '{text[index:]}'")
        number, name, function, operator = found.groups()
        if number is not None:
            tokens.append(("number", float(number) if "." in number else int(number)))
        elif name is not None:
            tokens.append(("name", name))
        elif function is not None:
            tokens.append(("round", None))
        else:
            tokens.append(("op", operator))
        index = found.end()
        while index < len(text) and text[index].isspace():
            index += 1
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def expect(value):
        kind, token = take()
        if kind != "op" or token != value:
            raise BudgetError(f"'{value}' expected in '{text}'")

    def primary():
        kind, value = take()
        if kind == "number":
            return ("number", value)
        if kind == "name":
            return ("name", value)
        if kind == "round":
            inner = additive()
            expect(")")
            return ("round", inner)
        if kind == "op" and value == "(":
            inner = additive()
            expect(")")
            return ("paren", inner)
        if kind == "op" and value == "-":
            return ("negate", primary())
        raise BudgetError(f"operand expected in '{text}'")

    def multiplicative():
        node = primary()
        while peek() in (("op", "*"), ("op", "/")):
            node = (take()[1], node, primary())
        return node

    def additive():
        node = multiplicative()
        while peek() in (("op", "+"), ("op", "-")):
            node = (take()[1], node, multiplicative())
        return node

    tree = additive()
    if position[0] != len(tokens):
        raise BudgetError(f"trailing text in '{text}'")
    return tree


def tcl_round(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def evaluate(tree, scope):
    kind = tree[0]
    if kind == "number":
        return tree[1]
    if kind == "name":
        if tree[1] not in scope:
            raise BudgetError(f"variable {tree[1]} is not set")
        return scope[tree[1]].value
    if kind == "paren":
        return evaluate(tree[1], scope)
    if kind == "round":
        return tcl_round(evaluate(tree[1], scope))
    if kind == "negate":
        return -evaluate(tree[1], scope)
    if kind == "call":
        procedure, arguments = tree[1], tree[2]
        local = dict(scope)
        for name, argument in zip(procedure.arguments, arguments):
            local[name] = Value(evaluate(argument, scope), ("number", 0))
        return evaluate(procedure.body, local)
    left, right = evaluate(tree[1], scope), evaluate(tree[2], scope)
    if kind == "+":
        return left + right
    if kind == "-":
        return left - right
    if kind == "*":
        return left * right
    if isinstance(left, int) and isinstance(right, int):
        return int(left / right)
    return left / right


def number_text(value):
    if isinstance(value, float) and not value.is_integer():
        return f"{value:g}"
    return str(int(value))


# The rule as the constraints write it: parameters (names set to a bare
# number) stay as names, and other variables are expanded in place.
def render(tree, scope, parameters):
    kind = tree[0]
    if kind == "number":
        return number_text(tree[1])
    if kind == "name":
        value = scope[tree[1]]
        if value.tree[0] == "number":
            parameters[tree[1]] = value.value
            return tree[1]
        return render(value.tree, scope, parameters)
    if kind == "paren":
        return f"({render(tree[1], scope, parameters)})"
    if kind == "round":
        return f"round({render(tree[1], scope, parameters)})"
    if kind == "negate":
        return f"-{render(tree[1], scope, parameters)}"
    if kind == "call":
        arguments = ", ".join(render(argument, scope, parameters) for argument in tree[2])
        return f"{tree[1].name}({arguments})"
    operator = "x" if kind == "*" else kind
    return f"{render(tree[1], scope, parameters)} {operator} {render(tree[2], scope, parameters)}"


class Value:
    def __init__(self, value, tree):
        self.value = value
        self.tree = tree


class Procedure:
    def __init__(self, name, arguments, body, text):
        self.name = name
        self.arguments = arguments
        self.body = body
        self.text = text


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Commands with their line numbers and ruled section titles
def commands(path):
    lines = path.read_text().splitlines()
    section = None
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index].strip()
        if RULED.match(line) and index + 2 < len(lines) and RULED.match(lines[index + 2].strip()):
            section = lines[index + 1].lstrip("#").strip()
            index += 3
            continue
        if not line or line.startswith("#"):
            index += 1
            continue
        text = line
        while text.endswith("\\") or text.count("{") > text.count("}") or text.count("[") > text.count("]"):
            index += 1
            if index >= len(lines):
                raise BudgetError(f"{path}:{number}: command runs past the end of the file")
            text = text.rstrip("\\") + "\n" + lines[index].strip()
        yield number, section, text
        index += 1


class Constraints:
    def __init__(self, path):
        self.path = path
        self.scope = {}
        self.procedures = {}
        self.delays = []
        self.budget_lines = 0
        for number, section, text in commands(path):
            try:
                if section in BUDGET_SECTIONS:
                    self.budget_lines += 1
                    self.budget_command(text)
                else:
                    self.other_command(text)
            except BudgetError as error:
                raise BudgetError(f"{path}:{number}: {error}: {text.splitlines()[0]}") from None
        if self.budget_lines == 0:
            raise BudgetError(f"{path}: no budget section ({', '.join(BUDGET_SECTIONS)})")
        for name in ("period", "uncertainty"):
            if name not in self.scope:
                raise BudgetError(f"{path}: {name} is not set")
        if not self.delays:
            raise BudgetError(f"{path}: no port delay in the budget sections")

    @property
    def period(self):
        return self.scope["period"].value

    # Outside the budgets only the clock's period and uncertainty are read,
    # and a port delay there is an error.
    def other_command(self, text):
        words = split_words(text)
        if words[0] in DELAY_COMMANDS:
            raise BudgetError("port delay outside a budget section")
        if words[0] == "set" and len(words) == 3 and words[1] in ("period", "uncertainty"):
            if not NUMBER.match(words[2]):
                raise BudgetError(f"{words[1]} is not a number")
            value = self.expression_value(words[2])
            self.scope[words[1]] = Value(value, ("number", value))

    def budget_command(self, text):
        words = split_words(text)
        if words[0] == "set" and len(words) == 3:
            self.set_variable(words[1], words[2])
        elif words[0] == "proc" and len(words) == 4:
            self.define_procedure(words[1:])
        elif words[0] == "source" and words[1:] == [SIGNOFF_HELPER]:
            pass
        elif words[0] in DELAY_COMMANDS:
            self.port_delay(DELAY_COMMANDS[words[0]], words[1:])
        else:
            raise BudgetError("command not understood in a budget section")

    def set_variable(self, name, word):
        inner = bracketed(word)
        if inner is not None and inner[0] == "get_ports":
            self.scope[name] = Value(self.port_patterns(inner), ("ports", None))
        elif inner is not None and inner[0] == "at_mean_arrival" and len(inner) == 2:
            self.scope[name] = Value(inner[1], ("outside", inner[1]))
        else:
            tree = self.expression_tree(word)
            self.scope[name] = Value(evaluate(tree, self.scope), tree)

    def define_procedure(self, words):
        name, arguments, body = words[0], braced(words[1]), braced(words[2])
        if arguments is None or body is None:
            raise BudgetError("procedure without braced arguments and body")
        body_words = split_words(body)
        if len(body_words) != 2 or body_words[0] != "expr" or braced(body_words[1]) is None:
            raise BudgetError("procedure body is not a single expr")
        body_text = braced(body_words[1]).replace("$::", "$")
        self.procedures[name] = Procedure(name, arguments.split(), parse_expression(body_text), body_text)

    def expression_tree(self, word):
        if NUMBER.match(word):
            return ("number", self.expression_value(word))
        if re.fullmatch(r"\$(?:::)?\w+", word):
            return parse_expression(word)
        inner = bracketed(word)
        if inner is None:
            raise BudgetError(f"value '{word}' not understood")
        if inner[0] == "expr" and len(inner) == 2 and braced(inner[1]) is not None:
            return parse_expression(braced(inner[1]))
        if inner[0] in self.procedures:
            procedure = self.procedures[inner[0]]
            if len(inner) - 1 != len(procedure.arguments):
                raise BudgetError(f"{inner[0]} takes {len(procedure.arguments)} arguments")
            return ("call", procedure, [self.expression_tree(argument) for argument in inner[1:]])
        raise BudgetError(f"command [{inner[0]}] not understood in a value")

    @staticmethod
    def expression_value(word):
        return float(word) if "." in word else int(word)

    def port_patterns(self, words):
        if len(words) != 2:
            raise BudgetError("get_ports takes one pattern list")
        patterns = braced(words[1])
        patterns = patterns.split() if patterns is not None else [words[1]]
        if not patterns or any(not re.fullmatch(r"[\w*\[\]]+", pattern) for pattern in patterns):
            raise BudgetError("port pattern not understood")
        return patterns

    def port_delay(self, direction, words):
        if len(words) != 4 or not words[0].startswith("{*}$") or words[1] not in ("-max", "-min"):
            raise BudgetError("expected {*}$REFERENCE -max|-min VALUE PORTS")
        reference = words[0][4:]
        if reference not in self.scope or self.scope[reference].tree[0] != "outside":
            raise BudgetError(f"{reference} is not set by at_mean_arrival")
        tree = self.expression_tree(words[2])
        value = evaluate(tree, self.scope)
        ports = words[3]
        if re.fullmatch(r"\$\w+", ports):
            if ports[1:] not in self.scope or self.scope[ports[1:]].tree[0] != "ports":
                raise BudgetError(f"{ports} is not a port list")
            patterns = self.scope[ports[1:]].value
        elif bracketed(ports) is not None and bracketed(ports)[0] == "get_ports":
            patterns = self.port_patterns(bracketed(ports))
        else:
            raise BudgetError(f"ports '{ports}' not understood")
        parameters = {}
        rule = render(tree, self.scope, parameters)
        self.delays.append({"direction": direction, "bound": words[1][1:], "value": value,
                            "patterns": patterns, "rule": rule, "parameters": parameters,
                            "clock": self.scope[reference].value})


# ----------------------------------------------------------------------------
# Groups and sign-off bounds
# ----------------------------------------------------------------------------

# Maximum and minimum of each port group, in the order of the file
def port_groups(constraints):
    groups = {}
    for delay in constraints.delays:
        key = (delay["direction"], tuple(delay["patterns"]))
        group = groups.setdefault(key, {"direction": delay["direction"], "patterns": delay["patterns"]})
        if delay["bound"] in group:
            raise BudgetError(f"{constraints.path}: two -{delay['bound']} delays on {' '.join(delay['patterns'])}")
        group[delay["bound"]] = delay
    for group in groups.values():
        for bound in ("max", "min"):
            if bound not in group:
                raise BudgetError(f"{constraints.path}: no -{bound} delay on {' '.join(group['patterns'])}")
    return list(groups.values())


# The sign-off binds each key to the first entry that matches, and holds the
# constraints' -max to at least its second figure and -min to at most its first.
def signoff_bound(entries, mode, direction, pattern):
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in entries:
        if mode not in entry.get("modes", [mode]) or key not in entry:
            continue
        if fnmatch.fnmatchcase(pattern, entry["name"]):
            return [round(value * 1000, 1) for value in entry[key]]
    return None


def check_signoff(group, entries, mode, path):
    bounds = {tuple(signoff_bound(entries, mode, group["direction"], pattern) or ())
              for pattern in group["patterns"]}
    if bounds == {()}:
        return "none"
    failures = []
    for bound in bounds:
        if not bound:
            failures.append("a port without a sign-off entry")
        elif group["max"]["value"] < bound[1] - 1e-6:
            failures.append(f"-max {number_text(group['max']['value'])} below the sign-off's {number_text(bound[1])}")
        elif group["min"]["value"] > bound[0] + 1e-6:
            failures.append(f"-min {number_text(group['min']['value'])} above the sign-off's {number_text(bound[0])}")
    if failures:
        raise BudgetError(f"{path}: {' '.join(group['patterns'])}: {'; '.join(failures)}")
    return ", ".join(number_text(bound[1]) for bound in sorted(bounds))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

COLUMNS = (("Mode", 5), ("Dir.", 4), ("Ports", 30), ("Max ps", 6), ("Min ps", 6),
           ("Share", 6), ("Sign-off", 8), ("Rule", 46))


def rst_table(rows):
    rule = " ".join("=" * width for _, width in COLUMNS)
    lines = [rule, " ".join(name.ljust(width) for name, width in COLUMNS).rstrip(), rule]
    for row in rows:
        cells = [textwrap.wrap(str(text), width, break_on_hyphens=False) or [""]
                 for text, (_, width) in zip(row, COLUMNS)]
        for index in range(max(len(cell) for cell in cells)):
            parts = [(cell[index] if index < len(cell) else "").ljust(width)
                     for cell, (_, width) in zip(cells, COLUMNS)]
            lines.append(" ".join(parts).rstrip())
    lines.append(rule)
    return lines


def rule_text(maximum, minimum):
    values = ", ".join(f"{name} = {number_text(value)}" for name, value in maximum["parameters"].items())
    if maximum["rule"] in maximum["parameters"]:
        rule = f"fixed, {values}"
    else:
        rule = maximum["rule"] + (f" with {values}" if values else "")
    if minimum["value"] != 0:
        rule += f", minimum {minimum['rule']}"
    return rule


def describe(partition, sources, signoff):
    lines = []
    rows = []
    procedures = {}
    for mode, constraints in sources:
        entries = signoff.get("timing", {}).get("port", [])
        procedures.update(constraints.procedures)
        for group in port_groups(constraints):
            maximum, minimum = group["max"], group["min"]
            rows.append([mode, group["direction"], " ".join(f"``{pattern}``" for pattern in group["patterns"]),
                         number_text(maximum["value"]), number_text(minimum["value"]),
                         f"{100 * maximum['value'] / constraints.period:.1f}%",
                         check_signoff(group, entries, mode, constraints.path), rule_text(maximum, minimum)])
    periods = " and ".join(f"{constraints.period:,} ps in ``{mode}``" for mode, constraints in sources)
    files = " and ".join(f"``{constraints.path.as_posix()}``" for _, constraints in sources)
    text = (f"The budgets of ``{partition}`` are read from {files}, with a period of {periods}. "
            f"Max and Min are the external delays of the constraints, counted from the mean clock "
            f"arrival at the port registers. Share is Max over the period, and Sign-off is "
            f"the least maximum that the sign-off configuration accepts.")
    for procedure in procedures.values():
        formula = procedure.text.replace("$", "").replace("*", "x")
        text += f" The time outside is ``{procedure.name}({', '.join(procedure.arguments)})`` = ``{formula}``."
    lines.extend(textwrap.wrap(text + " The port groups are listed below.", 78, break_on_hyphens=False))
    lines.append("")
    lines.extend(rst_table(rows))
    lines.append("")
    return lines, len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    script = Path(sys.argv[0]).as_posix()
    lines = [".. " + "=" * 76,
             f".. {Path(arguments.output).name} : generated by {script}",
             ".. " + "=" * 76,
             "",
             ".. Written by 'make budgets' from the partitions' constraints and sign-off",
             ".. configurations. Edit those and run it again, never this file.",
             ""]
    groups = 0
    try:
        for partition in PARTITIONS:
            sources = [(mode, Constraints(Path(arguments.constraints) / f"{partition}_{mode}.sdc"))
                       for mode in MODES]
            signoff_path = Path(arguments.signoff) / f"{partition}.toml"
            signoff = tomllib.loads(signoff_path.read_text())
            table, count = describe(partition, sources, signoff)
            lines.extend(table)
            groups += count
    except (BudgetError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"budget_table: {error}", file=sys.stderr)
        return 1

    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"budget_table: {arguments.output}, {groups} port groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
