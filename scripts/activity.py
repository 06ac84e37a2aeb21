#!/usr/bin/env python3
# ============================================================================
# activity.py : register activity of a simulation from its VCD
# ============================================================================

import argparse
import csv
import fnmatch
import os
import re
import sys
import time
from collections import defaultdict

# Shares that split the bits and the banks into classes
EVERY_CYCLE = 0.50
FREQUENT = 0.10
OCCASIONAL = 0.01

CLASSES = (
    ("every cycle", EVERY_CYCLE),
    ("frequent", FREQUENT),
    ("occasional", OCCASIONAL),
    ("rare", 0.0),
)


class ActivityError(Exception):
    pass


class Unsupported(Exception):
    pass


# ----------------------------------------------------------------------------
# SystemVerilog tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ](?![\w(])|\d[\d_]*(?:\.\d+)?)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*|\\\S+)
  | (?P<operator>===|!==|<<<|>>>|::|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|\+\+|--|\*\*|'\{|[-+*/%&|^~!?:;,.()\[\]{}#@=<>'`])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ActivityError(f"{path}:{line}: cannot read the text at {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append(match.group(kind))
        position = match.end()
    return tokens


def number_value(token):
    """Value of a literal, or Unsupported for unknown bits."""
    text = token.replace("_", "").replace(" ", "")
    if "'" not in text:
        if "." in text:
            raise Unsupported(token)
        return int(text)
    size, _, rest = text.partition("'")
    if rest in ("0", "1", "x", "X", "z", "Z"):
        if rest == "0":
            return 0
        raise Unsupported(token)
    if rest[0] in "sS":
        rest = rest[1:]
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    if re.search(r"[xXzZ?]", digits):
        raise Unsupported(token)
    value = int(digits, base)
    if size:
        value &= (1 << int(size)) - 1
    return value


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------

BINARY = {
    "||": 1, "&&": 2, "|": 3, "^": 4, "&": 5,
    "==": 6, "!=": 6, "===": 6, "!==": 6,
    "<": 7, "<=": 7, ">": 7, ">=": 7,
    "<<": 8, ">>": 8, "<<<": 8, ">>>": 8,
    "+": 9, "-": 9, "*": 10, "/": 10, "%": 10,
}


class Expression:
    """Parsed expression as a small tree of tuples."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.tree = self.ternary()
        if self.position != len(tokens):
            raise Unsupported(" ".join(tokens))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unsupported(" ".join(self.tokens))
        self.position += 1
        return token

    def ternary(self):
        condition = self.binary(1)
        if self.peek() == "?":
            self.take("?")
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            return ("?", condition, first, second)
        return condition

    def binary(self, level):
        left = self.unary()
        while self.peek() in BINARY and BINARY[self.peek()] >= level:
            operator = self.take()
            right = self.binary(BINARY[operator] + 1)
            left = ("binary", operator, left, right)
        return left

    def unary(self):
        token = self.peek()
        if token in ("!", "~", "-", "+"):
            self.take()
            return ("unary", token, self.unary())
        return self.primary()

    def primary(self):
        token = self.take()
        if token == "(":
            inner = self.ternary()
            self.take(")")
            return self.selects(inner)
        if token[0].isdigit() or token[0] == "'":
            if self.peek() == "'" and token.isdigit():
                self.take("'")
                self.take("(")
                inner = self.ternary()
                self.take(")")
                return ("cast", int(token), inner)
            return ("number", token)
        if re.match(r"[A-Za-z_]", token):
            name = token
            if self.peek() == "::":
                self.take("::")
                name = token + "::" + self.take()
            if self.peek() == "(":
                raise Unsupported(name)
            return self.selects(("name", name))
        raise Unsupported(token)

    def selects(self, node):
        while self.peek() == "[":
            self.take("[")
            first = self.ternary()
            if self.peek() in (":", "+:", "-:"):
                kind = self.take()
                second = self.ternary()
                self.take("]")
                node = ("range", node, kind, first, second)
            else:
                self.take("]")
                node = ("index", node, first)
        return node


def split_top(tokens, separator):
    """Splits a token list at a separator outside brackets."""
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in ("(", "[", "{", "'{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


# ----------------------------------------------------------------------------
# RTL modules
# ----------------------------------------------------------------------------

class Assignment:
    def __init__(self, base, indices, conditions, reset, loop_names):
        self.base = base
        self.indices = indices
        self.conditions = conditions
        self.reset = reset
        self.loop_names = loop_names


class AlwaysBlock:
    def __init__(self, clock, frames):
        self.clock = clock
        self.frames = frames
        self.assignments = []


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.blocks = []
        self.instances = {}
        self.generate = {}
        self.enums = {}


KEYWORDS_SKIPPED = {"always_comb", "always_latch", "always", "initial", "final"}


class ModuleReader:
    """Reads the always_ff blocks, instances and generate blocks of a file."""

    def __init__(self, tokens, path, module_names):
        self.tokens = tokens
        self.path = path
        self.module_names = module_names
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ActivityError(f"{self.path}: the text ends early")
        if expected is not None and token != expected:
            raise ActivityError(f"{self.path}: expected {expected!r}, found {token!r} (token {self.position})")
        self.position += 1
        return token

    def skip_group(self):
        """Skips a bracketed group starting at the current token."""
        depth = 0
        while True:
            token = self.take()
            if token in ("(", "[", "{", "'{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            if depth == 0:
                return

    def skip_to_semicolon(self):
        depth = 0
        while True:
            token = self.take()
            if token in ("(", "[", "{", "'{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def group_tokens(self):
        """Tokens inside the parenthesized group at the current token."""
        start = self.position + 1
        self.skip_group()
        return self.tokens[start:self.position - 1]

    def modules(self):
        found = []
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(), self.path)
        self.skip_to_semicolon()
        frames = []
        pending_label = None
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("function", "task"):
                end = "end" + token
                while self.take() != end:
                    pass
            elif token == "always_ff":
                module.blocks.append(self.always_ff(frames))
            elif token in KEYWORDS_SKIPPED:
                if self.peek() == "@":
                    self.take("@")
                    if self.peek() == "(":
                        self.skip_group()
                    else:
                        self.take()
                self.statement([], False, set(), None)
            elif token == "typedef" and self.peek() == "enum":
                self.enum(module)
            elif token == "for":
                header = self.group_tokens()
                genvar = header[1] if header[0] == "genvar" else header[0]
                pending_label = ("for", genvar)
            elif token == "if":
                self.skip_group()
                pending_label = ("if", None)
            elif token == "else":
                pending_label = ("if", None)
            elif token == "begin":
                label = None
                if self.peek() == ":":
                    self.take(":")
                    label = self.take()
                _, genvar = pending_label or ("block", None)
                if label is not None:
                    module.generate[label] = genvar
                frames.append(label if label is not None else ("unnamed", self.position))
                pending_label = None
            elif token == "end":
                if self.peek() == ":":
                    self.take(":")
                    self.take()
                if not frames:
                    raise ActivityError(f"{self.path}: module {module.name} has an unmatched end")
                frames.pop()
            elif token in ("generate", "endgenerate", ";"):
                pass
            elif token in self.module_names and self.is_instance():
                if self.peek() == "#":
                    self.take("#")
                    self.skip_group()
                instance = self.take()
                module.instances[instance] = (token, list(frames))
                self.skip_to_semicolon()
            else:
                self.position -= 1
                self.skip_to_semicolon()

    def is_instance(self):
        if self.peek() == "#":
            return True
        return self.peek(1) == "(" or (self.peek(1) == "[")

    def enum(self, module):
        self.take("enum")
        while self.peek() != "{":
            self.take()
        body = self.group_tokens()
        value = 0
        for item in split_top(body, ","):
            if not item:
                continue
            if len(item) >= 3 and item[1] == "=":
                value = number_value("".join(item[2:]))
            module.enums[item[0]] = value
            value += 1
        self.skip_to_semicolon()

    def always_ff(self, frames):
        self.take("@")
        sensitivity = self.group_tokens()
        clock = None
        reset = None
        for index, token in enumerate(sensitivity):
            if token == "posedge" and clock is None:
                clock = sensitivity[index + 1]
            elif token == "negedge":
                reset = ("low", sensitivity[index + 1])
            elif token == "posedge":
                reset = ("high", sensitivity[index + 1])
        if clock is None:
            raise ActivityError(f"{self.path}: an always_ff without a rising clock edge")
        block = AlwaysBlock(clock, list(frames))
        if any(not isinstance(frame, str) for frame in frames):
            raise ActivityError(f"{self.path}: an always_ff inside an unnamed generate block")
        self.statement([], False, set(), block, reset=reset, top=True)
        return block

    def statement(self, conditions, in_reset, loop_names, block, reset=None, top=False):
        token = self.take()
        if token == "begin":
            if self.peek() == ":":
                self.take(":")
                self.take()
            first = True
            while self.peek() != "end":
                self.statement(conditions, in_reset, loop_names, block, reset if first and top else None,
                               top and first)
                first = False
            self.take("end")
            if self.peek() == ":":
                self.take(":")
                self.take()
        elif token in ("unique", "unique0", "priority"):
            self.statement(conditions, in_reset, loop_names, block, reset, top)
        elif token == "if":
            condition = self.group_tokens()
            is_reset = reset is not None and self.is_reset_test(condition, reset)
            if is_reset:
                self.statement(conditions, True, loop_names, block)
            else:
                self.statement(conditions + [condition], in_reset, loop_names, block)
            if self.peek() == "else":
                self.take("else")
                otherwise = conditions if is_reset else conditions + [["!", "("] + condition + [")"]]
                self.statement(otherwise, in_reset, loop_names, block)
        elif token in ("case", "casez", "casex"):
            subject = self.group_tokens()
            earlier = []
            while self.peek() != "endcase":
                if self.peek() == "default":
                    self.take("default")
                    if self.peek() == ":":
                        self.take(":")
                    test = []
                    for labels in earlier:
                        test += (["&&"] if test else []) + ["!", "("] + labels + [")"]
                    self.statement(conditions + ([test] if test else []), in_reset, loop_names, block)
                    continue
                labels = []
                while self.peek() != ":":
                    labels.append(self.take())
                self.take(":")
                test = []
                for label in split_top(labels, ","):
                    test += (["||"] if test else []) + ["("] + subject + [")", "==", "("] + label + [")"]
                earlier.append(test)
                self.statement(conditions + [test], in_reset, loop_names, block)
            self.take("endcase")
        elif token in ("for", "while", "repeat"):
            header = self.group_tokens()
            names = set(loop_names)
            for index, word in enumerate(header):
                if word in ("int", "integer", "genvar", "automatic") and index + 1 < len(header):
                    names.add(header[index + 1])
            if header and re.match(r"[A-Za-z_]", header[0]):
                names.add(header[0])
            self.statement(conditions, in_reset, names, block)
        elif token == ";":
            pass
        else:
            self.position -= 1
            start = self.position
            self.skip_to_semicolon()
            words = self.tokens[start:self.position - 1]
            if block is not None:
                self.assignment(words, conditions, in_reset, loop_names, block)

    @staticmethod
    def is_reset_test(condition, reset):
        polarity, name = reset
        words = [word for word in condition if word not in ("(", ")")]
        if polarity == "low":
            return words in (["!", name], ["~", name], [name, "==", "1'b0"], [name, "==", "0"])
        return words in ([name], [name, "==", "1'b1"], [name, "==", "1"])

    def assignment(self, words, conditions, in_reset, loop_names, block):
        depth = 0
        for index, word in enumerate(words):
            if word in ("(", "[", "{", "'{"):
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and word == "<=":
                for target in self.targets(words[:index]):
                    block.assignments.append(Assignment(target[0], target[1], conditions, in_reset, loop_names))
                return
            elif depth == 0 and word == "=":
                return

    def targets(self, words):
        if words and words[0] == "{":
            inner = words[1:-1]
            found = []
            for part in split_top(inner, ","):
                found += self.targets(part)
            return found
        base = words[0]
        indices = []
        position = 1
        while position < len(words) and words[position] == "[":
            depth = 0
            end = position
            while True:
                if words[end] == "[":
                    depth += 1
                elif words[end] == "]":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = words[position + 1:end]
            if len(split_top(inner, ":")) > 1 or "+:" in inner or "-:" in inner:
                break
            indices.append(inner)
            position = end + 1
        return [(base, indices)]


def read_modules(paths):
    texts = {}
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise ActivityError(f"RTL file {path} is missing")
        with open(path) as handle:
            texts[path] = tokenize(handle.read(), path)
        tokens = texts[path]
        for index, token in enumerate(tokens[:-1]):
            if token in ("module", "macromodule"):
                names.add(tokens[index + 1])
    modules = {}
    for path, tokens in texts.items():
        for module in ModuleReader(tokens, path, names).modules():
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# VCD
# ----------------------------------------------------------------------------

class Variable:
    def __init__(self, code, width, kind, name, low):
        self.code = code
        self.width = width
        self.kind = kind
        self.name = name
        self.low = low


class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}

    def path(self):
        names = []
        scope = self
        while scope is not None and scope.name is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


VAR_NAME = re.compile(r"^(\S+?)((?:\[-?\d+\])*)$")


def read_header(handle, path):
    root = Scope(None, None)
    scope = root
    codes = {}
    timescale = None
    number = 0
    words = []
    for line in handle:
        number += 1
        words += line.split()
        if not words or words[-1] != "$end":
            if words and not words[0].startswith("$"):
                raise ActivityError(f"{path}:{number}: not a VCD declaration: {line.strip()[:60]!r}")
            continue
        keyword = words[0]
        if keyword == "$scope":
            if len(words) < 4:
                raise ActivityError(f"{path}:{number}: a scope without a name")
            child = scope.children.get(words[2])
            if child is None:
                child = Scope(words[2], scope)
                scope.children[words[2]] = child
            scope = child
        elif keyword == "$upscope":
            if scope.parent is None:
                raise ActivityError(f"{path}:{number}: $upscope outside every scope")
            scope = scope.parent
        elif keyword == "$var":
            if len(words) < 6:
                raise ActivityError(f"{path}:{number}: a $var line is cut short")
            kind, width, code, name = words[1], words[2], words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if match:
                    low = int(match.group(2) if match.group(2) is not None else match.group(1))
            try:
                width = int(width)
            except ValueError:
                raise ActivityError(f"{path}:{number}: width {width!r} of {name} is not a number")
            variable = Variable(code, width, kind, name, low)
            scope.variables[name] = variable
            codes.setdefault(code, variable)
        elif keyword == "$timescale":
            timescale = " ".join(words[1:-1])
        elif keyword == "$enddefinitions":
            if scope is not root:
                raise ActivityError(f"{path}:{number}: $enddefinitions inside scope {scope.path()}")
            return root, codes, timescale, number
        elif not keyword.startswith("$"):
            raise ActivityError(f"{path}:{number}: not a VCD declaration: {keyword!r}")
        words = []
    raise ActivityError(f"{path}: no $enddefinitions, so this is no VCD")


def find_scope(root, path):
    scope = root
    for name in split_path(path):
        if name not in scope.children:
            return None
        scope = scope.children[name]
    return scope


def split_path(path):
    """Splits a dotted path, keeping brackets whole."""
    return [part for part in re.findall(r"[^.\[]+(?:\[[^\]]*\])*", path) if part]


def find_variable(root, path):
    parts = split_path(path)
    scope = find_scope(root, ".".join(parts[:-1])) if len(parts) > 1 else root
    if scope is None:
        return None
    return scope.variables.get(parts[-1])


# ----------------------------------------------------------------------------
# Elaboration against the VCD
# ----------------------------------------------------------------------------

class Bank:
    def __init__(self, unit, levels, name, module, clock_code):
        self.unit = unit
        self.levels = levels
        self.name = name
        self.module = module
        self.clock_code = clock_code
        self.codes = []
        self.enables = []
        self.always = False
        self.unknown = False
        self.idle = None
        self.loads = 0
        self.idle_loads = 0
        self.off_edge = 0
        self.known = False
        self.idle_share = None
        self.idle_before = 0
        self.known_edge = 0
        self.known_loads = 0


class Context:
    """Names visible from one generate scope of one module instance."""

    def __init__(self, module, scopes, bindings, packages, initial):
        self.module = module
        self.scopes = scopes
        self.bindings = bindings
        self.packages = packages
        self.initial = initial

    def variable(self, name):
        for scope in self.scopes:
            if name in scope.variables:
                return scope.variables[name]
        return None

    def elements(self, name):
        for scope in self.scopes:
            found = [variable for key, variable in scope.variables.items()
                     if key == name or (key.startswith(name + "[") and VAR_NAME.match(key).group(1) == name)]
            if found:
                return found
        return []

    def constant(self, name):
        """Value of a genvar, enum label or parameter; None for a signal."""
        if name in self.bindings:
            return self.bindings[name]
        if name in self.module.enums:
            return self.module.enums[name]
        if "::" in name:
            package, _, item = name.partition("::")
            scope = self.packages.get(package)
            variable = scope.variables.get(item) if scope else None
            if variable is None:
                raise Unsupported(name)
            return self.parameter(variable)
        variable = self.variable(name)
        if variable is not None:
            if variable.kind == "parameter":
                return self.parameter(variable)
            return None
        for scope in self.packages.values():
            if name in scope.variables and scope.variables[name].kind == "parameter":
                return self.parameter(scope.variables[name])
        raise Unsupported(name)

    def parameter(self, variable):
        value = self.initial.get(variable.code)
        if value is None:
            raise Unsupported(variable.name)
        return value


def constant_value(node, context):
    """Folds an expression of constants, or raises Unsupported."""
    kind = node[0]
    if kind == "number":
        return number_value(node[1])
    if kind == "name":
        value = context.constant(node[1])
        if value is None:
            raise Unsupported(node[1])
        return value
    if kind == "cast":
        return constant_value(node[2], context) & ((1 << node[1]) - 1)
    if kind == "unary":
        if node[1] == "~":
            raise Unsupported("~ without a width")
        value = constant_value(node[2], context)
        return {"!": int(not value), "-": -value, "+": value}[node[1]]
    if kind == "binary":
        left = constant_value(node[2], context)
        right = constant_value(node[3], context)
        return binary_value(node[1], left, right)
    if kind == "?":
        return constant_value(node[2] if constant_value(node[1], context) else node[3], context)
    raise Unsupported(kind)


def binary_value(operator, left, right):
    if operator in ("/", "%") and right == 0:
        raise Unsupported("division by zero")
    return {
        "||": lambda: int(bool(left) or bool(right)),
        "&&": lambda: int(bool(left) and bool(right)),
        "|": lambda: left | right, "^": lambda: left ^ right, "&": lambda: left & right,
        "==": lambda: int(left == right), "!=": lambda: int(left != right),
        "===": lambda: int(left == right), "!==": lambda: int(left != right),
        "<": lambda: int(left < right), "<=": lambda: int(left <= right),
        ">": lambda: int(left > right), ">=": lambda: int(left >= right),
        "<<": lambda: left << right, ">>": lambda: left >> right,
        "<<<": lambda: left << right, ">>>": lambda: left >> right,
        "+": lambda: left + right, "-": lambda: left - right, "*": lambda: left * right,
        "/": lambda: left // right, "%": lambda: left % right,
    }[operator]()


class Compiler:
    """Python text of a condition over VCD values, with its inputs."""

    def __init__(self, context):
        self.context = context
        self.codes = set()

    def text(self, node):
        try:
            return str(constant_value(node, self.context))
        except Unsupported:
            pass
        kind = node[0]
        if kind == "name":
            variable = self.signal(node[1])
            return self.reference(variable)
        if kind == "index":
            target = node[1]
            if target[0] == "name":
                element = self.element(target[1], node[2])
                if element is not None:
                    return self.reference(element)
                variable = self.signal(target[1])
                index = self.text(node[2])
                return f"(({self.reference(variable)} >> (({index}) - {variable.low})) & 1)"
            raise Unsupported("select of an expression")
        if kind == "range":
            _, target, how, first, second = node
            if target[0] != "name" or how != ":":
                raise Unsupported("part select")
            variable = self.signal(target[1])
            high = constant_value(first, self.context)
            low = constant_value(second, self.context)
            mask = (1 << (high - low + 1)) - 1
            return f"(({self.reference(variable)} >> {low - variable.low}) & {mask})"
        if kind == "unary":
            inner = self.text(node[2])
            if node[1] == "!":
                return f"(0 if {inner} else 1)"
            if node[1] == "~" and node[2][0] == "name":
                variable = self.signal(node[2][1])
                return f"({inner} ^ {(1 << variable.width) - 1})"
            raise Unsupported(node[1])
        if kind == "binary":
            operator = node[1]
            if operator in ("+", "-", "*", "/", "%", "<<", ">>", "<<<", ">>>"):
                raise Unsupported("arithmetic on signals")
            left = self.text(node[2])
            right = self.text(node[3])
            if operator == "&&":
                return f"(1 if ({left} and {right}) else 0)"
            if operator == "||":
                return f"(1 if ({left} or {right}) else 0)"
            if operator in ("&", "|", "^"):
                return f"({left} {operator} {right})"
            python = {"===": "==", "!==": "!="}.get(operator, operator)
            return f"(1 if {left} {python} {right} else 0)"
        if kind == "?":
            return f"({self.text(node[2])} if {self.text(node[1])} else {self.text(node[3])})"
        if kind == "cast":
            return f"({self.text(node[2])} & {(1 << node[1]) - 1})"
        raise Unsupported(kind)

    def signal(self, name):
        variable = self.context.variable(name)
        if variable is None or variable.kind in ("real", "event"):
            raise Unsupported(name)
        return variable

    def element(self, name, index_node):
        try:
            index = constant_value(index_node, self.context)
        except Unsupported:
            return None
        for scope in self.context.scopes:
            key = f"{name}[{index}]"
            if key in scope.variables:
                return scope.variables[key]
        return None

    def reference(self, variable):
        self.codes.add(variable.code)
        return f"value[{variable.code!r}]"


def condition_text(conditions, context, loop_names):
    """Python text of a conjunction of RTL conditions, or None."""
    parts = []
    codes = set()
    for tokens in conditions:
        if any(token in loop_names for token in tokens):
            return None, set()
        compiler = Compiler(context)
        try:
            text = compiler.text(Expression(list(tokens)).tree)
        except Unsupported:
            return None, set()
        if re.fullmatch(r"-?\d+", text):
            if int(text) == 0:
                return "0", set()
            continue
        parts.append(text)
        codes |= compiler.codes
    if not parts:
        return "1", set()
    return "(1 if (" + " and ".join(parts) + ") else 0)", codes


class Design:
    """Register banks, memories and their clocks within the covered scopes."""

    def __init__(self, modules, root_scope, top, packages, initial, exclude, include, memories, levels):
        self.modules = modules
        self.packages = packages
        self.initial = initial
        self.exclude = exclude
        self.include = include
        self.memory_patterns = memories
        self.levels = levels
        self.banks = {}
        self.memories = []
        self.unknown_scopes = []
        self.generate_paths = set()
        if top not in modules:
            raise ActivityError(f"module {top} is not among the RTL files")
        self.walk(modules[top], root_scope, [], top)

    def walk(self, module, scope, unit, top):
        generate = {(): [(scope, {}, [scope])]}
        self.collect(module, scope, (), {}, [scope], generate, unit, top)
        for block in module.blocks:
            for generate_scope, bindings, chain in generate.get(tuple(block.frames), []):
                context = Context(module, list(reversed(chain)), bindings, self.packages, self.initial)
                self.block(block, context, unit, module)

    def collect(self, module, scope, frames, bindings, chain, generate, unit, top):
        for name, child in scope.children.items():
            base = re.sub(r"\[.*$", "", name)
            path = unit + [name]
            if self.excluded(path):
                continue
            if base in module.generate:
                inner = dict(bindings)
                genvar = module.generate[base]
                if genvar is not None:
                    match = re.search(r"\[(-?\d+)\]$", name)
                    if not match:
                        raise ActivityError(f"generate scope {child.path()} has no index")
                    inner[genvar] = int(match.group(1))
                key = frames + (base,)
                self.generate_paths.add(tuple(path))
                generate.setdefault(key, []).append((child, inner, chain + [child]))
                self.collect(module, child, key, inner, chain + [child], generate, path, top)
            elif name in module.instances:
                kind = module.instances[name][0]
                if any(fnmatch.fnmatchcase(kind, pattern) for pattern in self.memory_patterns):
                    self.memories.append((path, child, kind))
                if kind in self.modules:
                    self.walk(self.modules[kind], child, path, top)
            else:
                self.unknown_scopes.append(child.path())

    def excluded(self, path):
        text = ".".join(path)
        if any(fnmatch.fnmatchcase(text, pattern) for pattern in self.include):
            return False
        return any(fnmatch.fnmatchcase(text, pattern) for pattern in self.exclude)

    def block(self, block, context, unit, module):
        clock = context.variable(block.clock)
        if clock is None:
            raise ActivityError(f"clock {block.clock} of an always_ff in {module.name} "
                                f"({'.'.join(unit) or 'top'}) is not in the VCD")
        for assignment in block.assignments:
            variables = self.select(assignment, context, unit, module)
            key = (tuple(unit), assignment.base)
            bank = self.banks.get(key)
            if bank is None:
                bank = Bank(".".join(unit), self.level_of(unit), assignment.base, module.name, clock.code)
                self.banks[key] = bank
            elif bank.clock_code != clock.code:
                raise ActivityError(f"{bank.unit} {bank.name} is assigned on two clocks")
            for variable in variables:
                if variable.code not in bank.codes:
                    bank.codes.append(variable.code)
            if assignment.reset:
                continue
            text, codes = condition_text(assignment.conditions, context, assignment.loop_names)
            if text is None:
                bank.unknown = True
            elif text == "1":
                bank.always = True
            elif text == "0":
                continue
            elif (text, frozenset(codes)) not in bank.enables:
                bank.enables.append((text, frozenset(codes)))

    def level_of(self, unit):
        for level in self.levels:
            parts = split_path(level)
            if unit[:len(parts)] == parts:
                return len(parts) + 1
        return 1

    # An array is one bank, holding the elements that an always_ff assigns.
    # An index that only the run decides selects every element.
    def select(self, assignment, context, unit, module):
        candidates = context.elements(assignment.base)
        where = f"{'.'.join(unit) or module.name} {assignment.base}"
        if not candidates:
            raise ActivityError(f"register {where} is not in the VCD (arrays need +vcd_arrays)")
        chosen = []
        for variable in candidates:
            indices = [int(text) for text in re.findall(r"\[(-?\d+)\]", variable.name[len(assignment.base):])]
            keep = True
            for position, tokens in enumerate(assignment.indices):
                if position >= len(indices):
                    break
                if any(token in assignment.loop_names for token in tokens):
                    continue
                try:
                    value = constant_value(Expression(list(tokens)).tree, context)
                except Unsupported:
                    continue
                if indices[position] != value:
                    keep = False
                    break
            if keep:
                chosen.append(variable)
        if not chosen:
            raise ActivityError(f"register {where}: no element of the VCD matches its index")
        return chosen


# ----------------------------------------------------------------------------
# Value changes
# ----------------------------------------------------------------------------

def to_number(text):
    try:
        return int(text, 2)
    except ValueError:
        return int(re.sub(r"[^01]", "0", text), 2) if text else 0


class Counter:
    """Bit toggles of one variable, as vertical binary counters."""

    __slots__ = ("planes",)

    def __init__(self):
        self.planes = []

    def add(self, mask):
        planes = self.planes
        level = 0
        while mask:
            if level == len(planes):
                planes.append(0)
            plane = planes[level]
            planes[level] = plane ^ mask
            mask &= plane
            level += 1

    def count(self, bit):
        return sum(((plane >> bit) & 1) << level for level, plane in enumerate(self.planes))


class Share:
    """Clock edges in which a condition held just before the edge."""

    def __init__(self, text, codes, clock_code):
        self.function = eval("lambda value: " + text)
        self.codes = codes
        self.clock_code = clock_code
        self.state = 0
        self.mark = 0
        self.total = 0


MODULO = (1 << 61) - 1


def stream(handle, path, number, tracked, clocks, shares, declared, first_values, first_time, second_time):
    """Reads the value changes, counting loads, toggles and shares."""
    current = {}
    numbers = defaultdict(int)
    edges = dict.fromkeys(clocks, 0)
    signature = dict.fromkeys(clocks, 0)
    counters = {code: Counter() for code in tracked}
    depends = {}
    for share in shares:
        for code in share.codes:
            depends.setdefault(code, []).append(share)
    watched = set(tracked) | set(clocks) | set(depends)
    pending = {}
    changes = 0

    # A flop's new value stands in the time step of its clock edge, so a
    # change is a load when its clock rose in the same step. A condition is
    # sampled before the edge, so a share counts the edges of a step with the
    # state that the condition had before the step's changes.
    def settle(time_now, first=False):
        fired = set()
        for code in clocks:
            new = pending.get(code)
            if new == "1" and current.get(code) == "0":
                edges[code] += 1
                signature[code] = (signature[code] * 1000003 + time_now) % MODULO
                fired.add(code)
        # Loads and toggles
        changed_banks = {}
        touched = {}
        for code, new in pending.items():
            old = current.get(code)
            if old == new:
                continue
            owners = tracked.get(code)
            if not owners:
                continue
            for bank in owners:
                if not bank.known:
                    touched[id(bank)] = bank
            if old is None:
                continue
            if owners[0].clock_code in fired:
                counters[code].add(to_number(old) ^ to_number(new))
                for bank in owners:
                    changed_banks[id(bank)] = bank
            else:
                for bank in owners:
                    bank.off_edge += 1
        for bank in changed_banks.values():
            bank.loads += 1
            if bank.idle is not None and bank.known and not numbers[bank.idle]:
                bank.idle_loads += 1
        dirty = set(shares) if first else set()
        for code, new in pending.items():
            current[code] = new
            if code in depends:
                numbers[code] = to_number(new)
                dirty.update(depends[code])

        # Idle cycles count from the bank's first value without unknown bits
        for bank in touched.values():
            if all(code in current and "x" not in current[code] and "z" not in current[code]
                   for code in bank.codes):
                bank.known = True
                bank.known_edge = edges[bank.clock_code]
                bank.known_loads = bank.loads
                share = bank.idle_share
                if share is not None:
                    bank.idle_before = share.total + share.state * (edges[share.clock_code] - share.mark)

        # Shares, counted in runs of edges between changes
        for share in dirty:
            state = share.function(numbers)
            if state != share.state:
                count = edges[share.clock_code]
                share.total += share.state * (count - share.mark)
                share.mark = count
                share.state = state
        pending.clear()

    for code, value in first_values:
        if code in watched:
            pending[code] = value
    settle(first_time, first=True)
    time_now = second_time

    for line in handle:
        number += 1
        head = line[:1]
        if head == "b" or head == "B":
            try:
                value, code = line[1:].split()
            except ValueError:
                raise ActivityError(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
            changes += 1
        elif head in SCALARS:
            code = line[1:].rstrip()
            if not code:
                raise ActivityError(f"{path}:{number}: a value without a code")
            value = SCALARS[head]
            changes += 1
        elif head == "#":
            try:
                stamp = int(line[1:])
            except ValueError:
                raise ActivityError(f"{path}:{number}: bad time {line.strip()[:40]!r}")
            if stamp < time_now:
                raise ActivityError(f"{path}:{number}: time goes back from {time_now} to {stamp}")
            settle(time_now)
            time_now = stamp
            continue
        elif head == "r" or head == "R":
            if len(line.split()) != 2:
                raise ActivityError(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
            continue
        elif head == "$":
            if line.split()[0] not in DUMP_KEYWORDS:
                raise ActivityError(f"{path}:{number}: unexpected {line.split()[0]} among the values")
            continue
        elif line.strip():
            raise ActivityError(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
        else:
            continue
        if code in watched:
            pending[code] = value
        elif code not in declared:
            raise ActivityError(f"{path}:{number}: value for undeclared code {code!r}")
    if time_now is not None:
        settle(time_now)
    for share in shares:
        count = edges[share.clock_code]
        share.total += share.state * (count - share.mark)
        share.mark = count
    return edges, signature, counters, time_now if time_now is not None else first_time, changes


SCALARS = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "z", "Z": "z"}
DUMP_KEYWORDS = ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall", "$end", "$comment")


def first_block(handle, path, start_line):
    """Values of the first time step, which hold the parameters."""
    values = []
    number = start_line
    first_time = None
    for line in handle:
        number += 1
        head = line[:1]
        if head == "#":
            try:
                stamp = int(line[1:])
            except ValueError:
                raise ActivityError(f"{path}:{number}: bad time {line.strip()[:40]!r}")
            if first_time is None:
                first_time = stamp
                continue
            return values, first_time, stamp, number
        if head == "b" or head == "B":
            words = line.split()
            if len(words) != 2:
                raise ActivityError(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
            values.append((words[1], words[0][1:]))
        elif head in ("0", "1", "x", "z", "X", "Z"):
            values.append((line[1:].strip(), head.lower()))
        elif head in ("$", "r", "R") or not line.strip():
            continue
        else:
            raise ActivityError(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
    if first_time is None:
        raise ActivityError(f"{path}: no value changes after the declarations")
    return values, first_time, None, number


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rate(part, whole):
    return part / whole if whole else 0.0


def load_class(value):
    for name, limit in CLASSES:
        if value > limit or limit == 0.0:
            return name
    return CLASSES[-1][0]


def bank_rows(banks, edges, domains, counters, shares_of, idle_shares, widths):
    rows = []
    for bank in banks:
        count = edges[bank.clock_code]
        bit_rates = []
        for code in bank.codes:
            counter = counters[code]
            for bit in range(widths[code]):
                bit_rates.append(rate(counter.count(bit), count))
        enable = ""
        enable_kind = "unknown"
        if bank.always:
            enable, enable_kind = 1.0, "always"
        elif not bank.unknown and bank.enables:
            enable, enable_kind = rate(shares_of[id(bank)].total, count), "signal"
        elif not bank.unknown:
            enable, enable_kind = 0.0, "never"
        row = {
            "unit": bank.unit or bank.module,
            "bank": bank.name,
            "module": bank.module,
            "domain": domains[bank.clock_code],
            "bits": len(bit_rates),
            "edges": count,
            "loads": bank.loads,
            "load_rate": rate(bank.loads, count),
            "enable": enable_kind,
            "enable_rate": enable,
            "class": load_class(rate(bank.loads, count)),
            "bits_over_50": sum(1 for value in bit_rates if value > EVERY_CYCLE),
            "bits_under_10": sum(1 for value in bit_rates if value < FREQUENT),
            "bits_under_1": sum(1 for value in bit_rates if value < OCCASIONAL),
            "toggle_rate": sum(bit_rates) / len(bit_rates) if bit_rates else 0.0,
            "idle_signal": "",
            "idle_edges": "",
            "idle_loads": "",
            "idle_load_rate": "",
            "busy_load_rate": "",
            "off_edge": bank.off_edge,
            "group": bank.group,
        }
        if bank.idle is not None:
            idle_edges = bank.idle_share.total - bank.idle_before if bank.known else 0
            row["idle_signal"] = bank.idle_name
            row["idle_edges"] = idle_edges
            row["idle_loads"] = bank.idle_loads
            row["idle_load_rate"] = rate(bank.idle_loads, idle_edges)
            row["busy_load_rate"] = rate(bank.loads - bank.known_loads - bank.idle_loads,
                                         count - bank.known_edge - idle_edges)
            row["class"] = load_class(row["busy_load_rate"])
        rows.append(row)
    return rows


def summary_rows(rows, key):
    groups = {}
    for row in rows:
        name = (row[key], row["domain"])
        group = groups.setdefault(name, {key: name[0], "domain": name[1], "banks": 0, "bits": 0,
                                         "bits_over_50": 0, "bits_under_10": 0, "bits_under_1": 0,
                                         "toggles": 0.0})
        group["banks"] += 1
        group["bits"] += row["bits"]
        group["bits_over_50"] += row["bits_over_50"]
        group["bits_under_10"] += row["bits_under_10"]
        group["bits_under_1"] += row["bits_under_1"]
        group["toggles"] += row["toggle_rate"] * row["bits"]
    result = []
    for group in groups.values():
        group["toggle_rate"] = rate(group.pop("toggles"), group["bits"])
        result.append(group)
    return result


def class_rows(rows):
    groups = {}
    for row in rows:
        name = (row["level"], row["domain"])
        group = groups.setdefault(name, {"level": name[0], "domain": name[1], "bits": 0,
                                         **{label: 0 for label, _ in CLASSES}})
        group["bits"] += row["bits"]
        group[row["class"]] += row["bits"]
    return list(groups.values())


def percent(value):
    return f"{100.0 * value:.1f}" if value != "" else ""


def simple_table(headers, rows, aligns):
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for cell, width, align in zip(row, widths, aligns):
            cells.append(cell.rjust(width) if align == "r" else cell.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.5f}" if isinstance(value, float) else value)
                             for key, value in row.items()})


def write_rst(path, banks, groups, classes, memories, clocks_line, source, top_count):
    out = []
    out.append(f".. Generated by scripts/activity.py from {source}")
    out.append("")
    out.append(clocks_line)
    out.append("")

    out.append("Bits and load classes by level and clock")
    out.append("----------------------------------------")
    out.append("")
    out.append("The register bits of each level and clock are split in the following table by "
               "the load rate of their bank, the share of clock edges in which the bank's value changes. "
               "For a unit with an idle signal the rate counts only the edges where the unit is busy. "
               f"The classes are over {EVERY_CYCLE:.0%}, {FREQUENT:.0%} to {EVERY_CYCLE:.0%}, "
               f"{OCCASIONAL:.0%} to {FREQUENT:.0%} and under {OCCASIONAL:.0%}.")
    out.append("")
    labels = [label for label, _ in CLASSES]
    out.append(simple_table(
        ["Level", "Clock", "Bits"] + [f"{label}" for label in labels],
        [[row["level"], row["domain"], str(row["bits"])] + [str(row[label]) for label in labels]
         for row in classes],
        "llr" + "r" * len(labels)))
    out.append("")

    out.append("Bits by unit and clock")
    out.append("----------------------")
    out.append("")
    out.append("The following table sums each unit's register bits by how often each bit changes, "
               "as a share of its clock's edges. The columns under 10% and under 1% are cumulative.")
    out.append("")
    out.append(simple_table(
        ["Unit", "Clock", "Banks", "Bits", "Over 50%", "Under 10%", "Under 1%", "Mean toggle %"],
        [[row["group"], row["domain"], str(row["banks"]), str(row["bits"]), str(row["bits_over_50"]),
          str(row["bits_under_10"]), str(row["bits_under_1"]), percent(row["toggle_rate"])]
         for row in groups],
        "llrrrrrr"))
    out.append("")

    if memories:
        out.append("SRAM enables")
        out.append("------------")
        out.append("")
        out.append("The share of clock edges with each SRAM wrapper's chip enable on, and with a "
                   "write, is given in the following table.")
        out.append("")
        out.append(simple_table(
            ["Instance", "Clock", "Enable %", "Write %", "Read %"],
            [[row["instance"], row["domain"], percent(row["enable_rate"]), percent(row["write_rate"]),
              percent(row["enable_rate"] - row["write_rate"])] for row in memories],
            "llrrr"))
        out.append("")

    quiet = sorted((row for row in banks if row["class"] in (CLASSES[2][0], CLASSES[3][0])),
                   key=lambda row: (-row["bits"], row["load_rate"]))[:top_count]
    out.append("Largest banks with a low load rate")
    out.append("----------------------------------")
    out.append("")
    out.append(f"The {len(quiet)} largest banks that load in under {FREQUENT:.0%} of their clock's edges "
               "are listed in the following table. Load is the share of edges in which the value "
               "changes, a lower bound of the enable's share. Enable is the share of edges whose "
               "enable condition, read from the RTL and the VCD, was true before the edge "
               "(always for a bank assigned in every cycle, blank where the condition was not read).")
    out.append("")
    out.append(bank_table(quiet))
    out.append("")

    busy = sorted(merge_copies(row for row in banks if row["class"] == CLASSES[0][0]),
                  key=lambda row: (row["group"], -row["bits"]))
    out.append("Banks that load in most cycles")
    out.append("------------------------------")
    out.append("")
    out.append(f"The banks that load in over {EVERY_CYCLE:.0%} of their clock's edges, or of the edges "
               "where their unit is busy for a unit with an idle signal, are listed in the following "
               "table. Copies from one generate loop share a row, with their rates averaged.")
    out.append("")
    out.append(bank_table(busy, idle=True))
    out.append("")

    idle_rows = [row for row in banks if row["idle_signal"] != ""]
    if idle_rows:
        out.append("Loads while idle")
        out.append("----------------")
        out.append("")
        out.append("The following table sums, for each unit with an idle signal, the bank loads and bit "
                   "toggles in the cycles where the unit was idle.")
        out.append("")
        sums = {}
        for row in idle_rows:
            entry = sums.setdefault((row["unit"], row["idle_signal"]),
                                    {"banks": 0, "bits": 0, "idle": 0, "loads": 0})
            entry["banks"] += 1
            entry["bits"] += row["bits"]
            entry["idle"] += row["idle_edges"] * row["bits"]
            entry["loads"] += row["idle_loads"] * row["bits"]
        table = []
        for (unit, signal), entry in sorted(sums.items()):
            table.append([unit, signal, str(entry["banks"]), str(entry["bits"]),
                          f"{rate(entry['idle'], entry['bits']):,.0f}",
                          percent(rate(entry["loads"], entry["idle"]))])
        out.append(simple_table(["Unit", "Idle when low", "Banks", "Bits", "Idle edges", "Idle load %"],
                                table, "llrrrr"))
        out.append("")
        out.append("Idle edges are those with the signal low, counted from the first edge at which every "
                   "bit of a bank is known, and averaged over the unit's bits. Idle load is the share of "
                   "those edges in which a bank changes, weighted by its bits.")
        out.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(out))


def merge_copies(rows):
    """Joins the rows of banks that differ only in a generate index."""
    merged = {}
    for row in rows:
        key = (re.sub(r"\[\d+\]", "[*]", row["unit"]), row["bank"])
        entry = merged.get(key)
        if entry is None:
            entry = dict(row, unit=key[0], copies=0, sums={})
            merged[key] = entry
        entry["copies"] += 1
        for field in ("load_rate", "enable_rate", "busy_load_rate", "idle_load_rate", "idle_edges"):
            if row[field] != "":
                entry["sums"][field] = entry["sums"].get(field, 0.0) + row[field]
    result = []
    for entry in merged.values():
        entry["bits"] = entry["bits"] * entry["copies"]
        for field, total in entry.pop("sums").items():
            entry[field] = total / entry["copies"]
        result.append(entry)
    return result


def bank_table(rows, idle=False):
    headers = ["Unit", "Bank", "Clock", "Copies", "Bits", "Load %", "Enable %"]
    aligns = "lllrrrr"
    if idle:
        headers += ["Busy %", "Idle %", "Idle edges"]
        aligns += "rrr"
    table = []
    for row in rows:
        enable = "always" if row["enable"] == "always" else percent(row["enable_rate"])
        line = [row["unit"], row["bank"], row["domain"], str(row.get("copies", 1)), str(row["bits"]),
                percent(row["load_rate"]), enable]
        if idle:
            idle_edges = f"{row['idle_edges']:,.0f}" if row["idle_edges"] != "" else ""
            line += [percent(row["busy_load_rate"]), percent(row["idle_load_rate"]), idle_edges]
        table.append(line)
    return simple_table(headers, table, aligns)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

BANK_FIELDS = ["unit", "bank", "module", "domain", "bits", "edges", "loads", "load_rate", "class", "enable",
               "enable_rate", "bits_over_50", "bits_under_10", "bits_under_1", "toggle_rate", "idle_signal",
               "idle_edges", "idle_loads", "idle_load_rate", "busy_load_rate", "off_edge"]
UNIT_FIELDS = ["unit", "domain", "banks", "bits", "bits_over_50", "bits_under_10", "bits_under_1",
               "toggle_rate"]
MEMORY_FIELDS = ["instance", "module", "domain", "edges", "enable_rate", "write_rate"]


def pair(text, what):
    name, sep, value = text.partition("=")
    if not sep or not name or not value:
        raise ActivityError(f"{what} {text!r} is not NAME=PATH")
    return name, value


def main(argv=None):
    parser = argparse.ArgumentParser(description="Register activity from a VCD")
    parser.add_argument("vcd")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--exclude", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--idle", action="append", default=[])
    parser.add_argument("--memory", action="append", default=[])
    parser.add_argument("--top-count", type=int, default=15)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        return run(arguments)
    except ActivityError as error:
        print(f"activity: FAIL: {error}", file=sys.stderr)
        return 1


def run(arguments):
    started = time.time()
    modules = read_modules(arguments.rtl)
    if not os.path.isfile(arguments.vcd):
        raise ActivityError(f"VCD {arguments.vcd} is missing")

    with open(arguments.vcd) as handle:
        root, codes, timescale, line = read_header(handle, arguments.vcd)
        design_scope = find_scope(root, arguments.root)
        if design_scope is None:
            raise ActivityError(f"scope {arguments.root} is not in the VCD")
        values, first_time, second_time, line = first_block(handle, arguments.vcd, line)
        initial = {}
        for code, value in values:
            if code not in codes:
                raise ActivityError(f"{arguments.vcd}: value for undeclared code {code!r}")
            initial[code] = to_number(value)

        # Clocks named on the command line
        domain_codes = {}
        for text in arguments.clock:
            name, path = pair(text, "clock")
            variable = find_variable(design_scope, path)
            if variable is None:
                raise ActivityError(f"clock {name} ({arguments.root}.{path}) is not in the VCD")
            domain_codes[variable.code] = name

        packages = {name: scope for name, scope in root.children.items() if name != split_path(arguments.root)[0]}
        design = Design(modules, design_scope, arguments.top, packages, initial, arguments.exclude,
                        arguments.include, arguments.memory, arguments.level)
        banks = list(design.banks.values())
        banks = [bank for bank in banks if bank.codes]
        if not banks:
            raise ActivityError("no register of the RTL was found in the covered scopes")

        # Units for the summary: one level below the top or a named partition
        for bank in banks:
            parts = split_path(bank.unit)
            depth = 0
            group = []
            for part in parts:
                group.append(part)
                if tuple(group) not in design.generate_paths:
                    depth += 1
                if depth >= bank.levels:
                    break
            while group and tuple(group) in design.generate_paths:
                group.pop()
            bank.group = ".".join(group) or arguments.top
            bank.level = next((level for level in arguments.level if bank.unit == level
                               or bank.unit.startswith(level + ".")), arguments.top)

        # Idle signals of units
        idle_codes = {}
        for text in arguments.idle:
            unit, path = pair(text, "idle signal")
            variable = find_variable(design_scope, path)
            if variable is None:
                raise ActivityError(f"idle signal {arguments.root}.{path} is not in the VCD")
            matched = 0
            for bank in banks:
                if bank.unit == unit or bank.unit.startswith(unit + "."):
                    bank.idle = variable.code
                    bank.idle_name = path
                    matched += 1
            if not matched:
                raise ActivityError(f"idle signal {path}: no register under {unit}")
            idle_codes[variable.code] = path

        # Shares: enables, idle cycles and SRAM enables
        shares = []
        shares_of = {}
        idle_shares = {}
        for bank in banks:
            if bank.enables and not bank.always and not bank.unknown:
                text = "(1 if (" + " or ".join(text for text, _ in bank.enables) + ") else 0)"
                used = set()
                for _, codes_used in bank.enables:
                    used |= codes_used
                share = Share(text, used, bank.clock_code)
                shares.append(share)
                shares_of[id(bank)] = share
            if bank.idle is not None:
                if (bank.idle, bank.clock_code) not in idle_shares:
                    share = Share(f"(0 if value[{bank.idle!r}] else 1)", {bank.idle}, bank.clock_code)
                    shares.append(share)
                    idle_shares[(bank.idle, bank.clock_code)] = share
                bank.idle_share = idle_shares[(bank.idle, bank.clock_code)]
        memory_shares = []
        for path, scope, kind in design.memories:
            ports = [scope.variables.get(name) for name in ("clk", "enable", "write")]
            if None in ports:
                raise ActivityError(f"SRAM wrapper {'.'.join(path)} has no clk, enable and write")
            clock, enable, write = ports
            enabled = Share(f"value[{enable.code!r}]", {enable.code}, clock.code)
            written = Share(f"(1 if value[{enable.code!r}] and value[{write.code!r}] else 0)",
                            {enable.code, write.code}, clock.code)
            shares += [enabled, written]
            memory_shares.append((".".join(path), kind, clock.code, enabled, written))

        tracked = {}
        widths = {}
        for bank in banks:
            for code in bank.codes:
                tracked.setdefault(code, []).append(bank)
                widths[code] = codes[code].width
        for code, owners in tracked.items():
            if len({bank.clock_code for bank in owners}) > 1:
                raise ActivityError(f"{owners[0].unit} {owners[0].name} shares a net with a bank of another clock")
        clock_codes = set(domain_codes) | {bank.clock_code for bank in banks} | \
            {clock for _, _, clock, _, _ in memory_shares}

        edges, signature, counters, end_time, changes = stream(
            handle, arguments.vcd, line, tracked, clock_codes, shares, codes, values, first_time, second_time)

    # Clock domains, by net or by identical edges
    for code, name in domain_codes.items():
        if edges[code] == 0:
            raise ActivityError(f"clock {name} has no rising edge in the VCD")
    domains = dict(domain_codes)
    unmatched = []
    for code in clock_codes:
        if code in domains:
            continue
        same = [name for known, name in domain_codes.items()
                if edges[known] == edges[code] and signature[known] == signature[code]]
        if same:
            domains[code] = same[0]
        else:
            unmatched.append(code)
    if unmatched:
        names = sorted({f"{bank.unit} {bank.name}" for bank in banks if bank.clock_code in unmatched})
        raise ActivityError(f"{len(names)} registers run on a clock that none of --clock names, "
                            f"such as {', '.join(names[:3])}")

    rows = bank_rows(banks, edges, domains, counters, shares_of, idle_shares, widths)
    for row, bank in zip(rows, banks):
        row["level"] = bank.level
    if sum(row["edges"] for row in rows) == 0:
        raise ActivityError("no clock edge reached any register")
    rows.sort(key=lambda row: (row["unit"], row["bank"]))
    units = sorted(summary_rows(rows, "unit"), key=lambda row: (row["unit"], row["domain"]))
    groups = sorted(summary_rows(rows, "group"), key=lambda row: (row["group"], row["domain"]))
    classes = sorted(class_rows(rows), key=lambda row: (row["level"], row["domain"]))
    memories = []
    for path, kind, clock, enabled, written in memory_shares:
        memories.append({"instance": path, "module": kind, "domain": domains[clock], "edges": edges[clock],
                         "enable_rate": rate(enabled.total, edges[clock]),
                         "write_rate": rate(written.total, edges[clock])})

    os.makedirs(arguments.out, exist_ok=True)
    write_csv(os.path.join(arguments.out, "banks.csv"), rows, BANK_FIELDS)
    write_csv(os.path.join(arguments.out, "units.csv"), units, UNIT_FIELDS)
    write_csv(os.path.join(arguments.out, "memories.csv"), memories, MEMORY_FIELDS)
    clocks_line = "Rising edges in the run: " + ", ".join(
        f"{name} {edges[code]:,}" for code, name in sorted(domain_codes.items(), key=lambda item: item[1])) + \
        f", up to time {end_time:,} ({timescale})."
    write_rst(os.path.join(arguments.out, "activity.rst"), rows, groups, classes, memories,
              clocks_line, os.path.basename(arguments.vcd), arguments.top_count)

    off_edge = sum(row["off_edge"] for row in rows)
    bits = sum(row["bits"] for row in rows)
    print(f"activity: {len(rows)} banks, {bits} bits, {len(memories)} SRAMs, {changes:,} value changes read, "
          f"{off_edge} changes off their clock's edge, {time.time() - started:.0f} s")
    for level in sorted({row["level"] for row in rows}):
        level_bits = sum(row["bits"] for row in rows if row["level"] == level)
        print(f"activity: {level}: {level_bits} register bits")
    print(clocks_line)
    if design.unknown_scopes:
        print(f"activity: {len(design.unknown_scopes)} scopes of no RTL module or generate block were "
              f"skipped, such as {design.unknown_scopes[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
