#!/usr/bin/env python3
# Stuck-at pattern simulation

import argparse
import csv
import os
import re
import shlex
import signal
import subprocess
import sys
import time

SIMULATE = "tools/sim/run_patterns.sh"
KIT_MODELS = (
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
)
LOAD = "load_unload"
CAPTURES = ("capture", "capture_reset")
INVERT = {"L": "H", "H": "L", "X": "X"}
FLIP_BITS = str.maketrans("01", "10")
FLIP_EXPECTED = str.maketrans("LH", "HL")


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# STIL text

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<note>Ann\s*\{\*.*?\*\})
  | (?P<quoted>"[^"]*")
  | (?P<timed>'[^']*')
  | (?P<mark>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.S | re.X)


class Token:
    __slots__ = ("text", "offset")

    def __init__(self, text, offset):
        self.text = text
        self.offset = offset

    @property
    def name(self):
        return self.text[1:-1] if self.text.startswith('"') else self.text


class Item:
    """One statement: its words, and its block if it has one."""

    def __init__(self, head, block=None):
        self.head = head
        self.block = block

    @property
    def keyword(self):
        words = self.words()
        return words[0].text if words else ""

    def words(self):
        # the words after a label such as "pattern 1":
        if len(self.head) > 1 and self.head[1].text == ":":
            return self.head[2:]
        return self.head

    @property
    def label(self):
        if len(self.head) > 1 and self.head[1].text == ":":
            return self.head[0].name
        return None

    def where(self, text):
        offset = self.head[0].offset if self.head else 0
        return f"line {text.count(chr(10), 0, offset) + 1}"


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "note"):
            continue
        tokens.append(Token(match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CannotRun(f"pattern file: cannot read line {line}")
    return tokens


def parse_items(tokens, text):
    """Nest the tokens into statements and blocks."""
    stack = [[]]
    heads = []
    head = []
    for token in tokens:
        if token.text == "{":
            heads.append(head)
            stack.append([])
            head = []
        elif token.text == "}":
            if head:
                raise CannotRun(f"pattern file: statement without ';' before line "
                                f"{text.count(chr(10), 0, token.offset) + 1}")
            if len(stack) == 1:
                raise CannotRun(f"pattern file: unmatched '}}' at line {text.count(chr(10), 0, token.offset) + 1}")
            block = stack.pop()
            stack[-1].append(Item(heads.pop(), block))
        elif token.text == ";":
            if head:
                stack[-1].append(Item(head))
            head = []
        else:
            head.append(token)
    if len(stack) != 1 or head:
        raise CannotRun("pattern file: it ends inside a block or statement")
    return stack[0]


def expand_data(tokens, where):
    """The waveform characters of one assignment, with repeats written out.

    where is called only for an error, since finding a line number is slow
    in a file of a hundred megabytes.
    """
    parts = []
    index = 0
    while index < len(tokens):
        word = tokens[index].text
        repeat = re.fullmatch(r"\\r(\d+)", word)
        if repeat:
            if index + 1 >= len(tokens):
                raise CannotRun(f"pattern file: repeat without data at {where()}")
            parts.append(tokens[index + 1].text * int(repeat.group(1)))
            index += 2
            continue
        if word.startswith("\\"):
            raise CannotRun(f"pattern file: data form {word} at {where()} is not supported")
        parts.append(word)
        index += 1
    return "".join(parts)


def parse_time(token, where):
    match = re.fullmatch(r"'\s*([0-9.]+)\s*(ns|ps|us)?\s*'", token.text)
    if not match:
        raise CannotRun(f"pattern file: time {token.text} at {where} is not a plain value")
    scale = {"ps": 0.001, "us": 1000.0}.get(match.group(2), 1.0)
    return float(match.group(1)) * scale


# ---------------------------------------------------------------------------
# STIL content

class Chain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.cells = []
        self.inverted_before = []
        self.inverted_after = []


class Call:
    def __init__(self, label, kind, name, data, item):
        self.label = label
        self.kind = kind
        self.name = name
        self.data = data
        self.item = item
        self.state = None


class Stil:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun(f"cannot read the pattern file: {error}")
        if not self.text.strip():
            raise CannotRun(f"the pattern file {path} is empty")
        items = parse_items(tokenize(self.text), self.text)
        self.signals = {}
        self.groups = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.calls = []
        self.period = self.strobe = self.edge = None
        self.waveforms = {}
        seen = set()
        for item in items:
            keyword = item.keyword
            seen.add(keyword)
            if keyword == "STIL":
                continue
            if item.block is None:
                continue
            if keyword == "Signals":
                self.read_signals(item)
            elif keyword == "SignalGroups":
                self.read_groups(item)
            elif keyword == "ScanStructures":
                self.read_chains(item)
            elif keyword == "Timing":
                self.read_timing(item)
            elif keyword == "Procedures":
                self.procedures.update(self.read_named(item))
            elif keyword == "MacroDefs":
                self.macros.update(self.read_named(item))
            elif keyword == "Pattern":
                self.read_pattern(item)
        for needed in ("STIL", "Signals", "SignalGroups", "ScanStructures", "Timing", "Procedures", "Pattern"):
            if needed not in seen:
                raise CannotRun(f"the pattern file has no {needed} section")
        for needed in (LOAD, "capture"):
            if needed not in self.procedures:
                raise CannotRun(f"the pattern file has no procedure {needed}")
        self.inputs = [name for name, direction in self.signals.items() if direction == "In"]
        self.outputs = [name for name, direction in self.signals.items() if direction == "Out"]

    def where(self, item):
        return item.where(self.text)

    def members(self, name, item):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise CannotRun(f"pattern file: unknown signal or group {name} at {self.where(item)}")

    def read_signals(self, section):
        for item in section.block:
            words = item.words()
            if len(words) < 2 or words[1].text not in ("In", "Out"):
                raise CannotRun(f"pattern file: signal at {self.where(item)} is not a plain In or Out")
            self.signals[words[0].name] = words[1].text

    def read_groups(self, section):
        for item in section.block:
            words = item.words()
            if len(words) != 3 or words[1].text != "=" or not words[2].text.startswith("'"):
                raise CannotRun(f"pattern file: signal group at {self.where(item)} cannot be read")
            names = re.findall(r'"([^"]+)"', words[2].text)
            for name in names:
                if name not in self.signals:
                    raise CannotRun(f"pattern file: group {words[0].name} names unknown signal {name}")
            self.groups[words[0].name] = names

    def read_chains(self, section):
        for item in section.block:
            words = item.words()
            if item.keyword != "ScanChain" or item.block is None or len(words) != 2:
                raise CannotRun(f"pattern file: scan structure at {self.where(item)} cannot be read")
            chain = Chain(words[1].name)
            for entry in item.block:
                words = entry.words()
                if entry.keyword == "ScanLength":
                    chain.length = int(words[1].text)
                elif entry.keyword == "ScanIn":
                    chain.scan_in = words[1].name
                elif entry.keyword == "ScanOut":
                    chain.scan_out = words[1].name
                elif entry.keyword == "ScanCells":
                    inverted = 0
                    for word in words[1:]:
                        text = word.text
                        while text.startswith("!"):
                            inverted += 1
                            text = text[1:]
                        if not text:
                            continue
                        chain.cells.append(text.strip('"'))
                        chain.inverted_before.append(inverted)
                    chain.inverted_after = [inverted - before for before in chain.inverted_before]
            if chain.length != len(chain.cells) or not chain.scan_in or not chain.scan_out:
                raise CannotRun(f"pattern file: chain {chain.name} lists {len(chain.cells)} cells "
                                f"for ScanLength {chain.length}, or lacks its scan pins")
            for pin in (chain.scan_in, chain.scan_out):
                if len(self.members(pin, item)) != 1:
                    raise CannotRun(f"pattern file: chain {chain.name} pin group {pin} is not one signal")
            self.chains.append(chain)

    def read_timing(self, section):
        tables = [item for item in section.block if item.keyword == "WaveformTable"]
        if len(tables) != 1:
            raise CannotRun("pattern file: the timing must hold exactly one waveform table")
        table = tables[0]
        self.table = table.words()[1].name
        events = {}
        for entry in table.block:
            if entry.keyword == "Period":
                self.period = parse_time(entry.words()[1], self.where(entry))
            elif entry.keyword == "Waveforms":
                for waveform in entry.block:
                    target = waveform.words()[0].name
                    for definition in waveform.block or []:
                        characters = definition.words()[0].text
                        steps = []
                        for step in definition.block or []:
                            words = step.words()
                            steps.append((parse_time(words[0], self.where(step)), words[1].text.split("/")))
                        for index, character in enumerate(characters):
                            wave = []
                            for moment, kinds in steps:
                                if len(kinds) not in (1, len(characters)):
                                    raise CannotRun(f"pattern file: waveform {characters} of {target} "
                                                    f"cannot be read")
                                wave.append((moment, kinds[index] if len(kinds) > 1 else kinds[0]))
                            for signal in self.members(target, waveform):
                                events.setdefault(signal, {})[character] = wave
        if self.period is None or not events:
            raise CannotRun("pattern file: the waveform table gives no period or waveforms")
        self.read_waveforms(events)

    def read_waveforms(self, events):
        """Reduce the waveforms to drive at 0, one strobe time and one rising-edge time."""
        strobes = set()
        edges = set()
        for signal, characters in events.items():
            direction = self.signals.get(signal)
            self.waveforms[signal] = {}
            for character, wave in characters.items():
                wave = [step for number, step in enumerate(wave) if number == 0 or step[1] != wave[number - 1][1]]
                kinds = [kind for _, kind in wave]
                moments = [moment for moment, _ in wave]
                if direction == "In":
                    if moments[0] != 0 or kinds[0] not in ("D", "U"):
                        raise CannotRun(f"pattern file: input {signal} waveform {character} does not drive at 0 ns")
                    if kinds == ["D"] or kinds == ["U"]:
                        self.waveforms[signal][character] = "0" if kinds[0] == "D" else "1"
                    elif kinds == ["D", "U"]:
                        edges.add(moments[1])
                        self.waveforms[signal][character] = "P"
                    else:
                        raise CannotRun(f"pattern file: input {signal} waveform {character} ({'/'.join(kinds)}) "
                                        f"is not supported")
                else:
                    compares = [(moment, kind) for moment, kind in wave if kind in ("L", "H")]
                    if any(kind not in ("L", "H", "X") for kind in kinds) or len(compares) > 1:
                        raise CannotRun(f"pattern file: output {signal} waveform {character} is not supported")
                    if compares:
                        strobes.add(compares[0][0])
                        self.waveforms[signal][character] = compares[0][1]
                    else:
                        self.waveforms[signal][character] = "X"
        if len(strobes) != 1 or len(edges) != 1:
            raise CannotRun(f"pattern file: strobes at {sorted(strobes)} ns and clock edges at {sorted(edges)} ns, "
                            f"one time of each expected")
        self.strobe = strobes.pop()
        self.edge = edges.pop()
        if not 0 < self.strobe < self.edge < self.period:
            raise CannotRun(f"pattern file: strobe {self.strobe} ns and edge {self.edge} ns do not fit "
                            f"period {self.period} ns in that order")

    def read_named(self, section):
        named = {}
        for item in section.block:
            if item.block is None:
                raise CannotRun(f"pattern file: procedure at {self.where(item)} has no body")
            named[item.words()[0].name] = item.block
        return named

    def read_assignments(self, item):
        data = {}
        for entry in item.block or []:
            words = entry.words()
            if len(words) < 3 or words[1].text != "=":
                raise CannotRun(f"pattern file: assignment at {self.where(entry)} cannot be read")
            data[words[0].name] = (expand_data(words[2:], lambda: self.where(entry)), words[2:])
        return data

    def read_pattern(self, section):
        for item in section.block:
            keyword = item.keyword
            words = item.words()
            if keyword == "W":
                if words[1].name != self.table:
                    raise CannotRun(f"pattern file: waveform table {words[1].name} is not defined")
            elif keyword in ("Call", "Macro"):
                call = Call(item.label, keyword, words[1].name, self.read_assignments(item), item)
                self.calls.append(call)
            else:
                raise CannotRun(f"pattern file: statement {keyword} at {self.where(item)} is not supported")


# ---------------------------------------------------------------------------
# Procedure expansion

class Player:
    """Waveform characters of every signal, kept from vector to vector as STIL does."""

    def __init__(self, stil):
        self.stil = stil
        self.state = {name: None for name in stil.inputs}
        self.state.update({name: "X" for name in stil.outputs})

    def assign(self, item, data, cursors, arguments):
        for entry in item.block or []:
            words = entry.words()
            if len(words) < 3 or words[1].text != "=":
                raise CannotRun(f"pattern file: assignment at {self.stil.where(entry)} cannot be read")
            target = words[0].name
            members = self.stil.members(target, entry)
            value = expand_data(words[2:], lambda: self.stil.where(entry))
            if value == "#":
                if target not in arguments:
                    raise CannotRun(f"pattern file: a call of {data} gives no data for {target}")
                start = cursors.get(target, 0)
                value = arguments[target][0][start:start + len(members)]
                cursors[target] = start + len(members)
            if len(value) != len(members):
                raise CannotRun(f"pattern file: {target} takes {len(members)} characters, "
                                f"got {len(value)} at {self.stil.where(entry)}")
            for signal, character in zip(members, value):
                if character not in self.stil.waveforms.get(signal, {}):
                    raise CannotRun(f"pattern file: {signal} has no waveform {character!r} "
                                    f"(at {self.stil.where(entry)})")
                self.state[signal] = character

    def vector(self, where):
        inputs = []
        for name in self.stil.inputs:
            character = self.state[name]
            if character is None:
                raise CannotRun(f"pattern file: input {name} has no value at {where()}")
            inputs.append(self.stil.waveforms[name][character])
        outputs = [self.stil.waveforms[name][self.state[name]] for name in self.stil.outputs]
        return "".join(inputs), "".join(outputs)

    def run(self, call, vectors=None):
        """Play one call; vectors collects every vector, or only the last shift is applied."""
        body = self.stil.procedures.get(call.name) if call.kind == "Call" else self.stil.macros.get(call.name)
        if body is None:
            raise CannotRun(f"pattern file: {call.kind} {call.name} is not defined")
        cursors = {}
        for statement in body:
            keyword = statement.keyword
            if keyword == "W":
                continue
            if keyword in ("V", "C"):
                self.assign(statement, call.name, cursors, call.data)
                if keyword == "V" and vectors is not None:
                    vectors.append(self.vector(lambda: self.stil.where(call.item)))
            elif keyword == "Shift":
                self.shift(statement, call, cursors, vectors)
            else:
                raise CannotRun(f"pattern file: statement {keyword} in {call.name} is not supported")
        for target, (value, _) in call.data.items():
            if cursors.get(target, 0) != len(value):
                raise CannotRun(f"pattern file: {call.label or call.name} gives {len(value)} characters "
                                f"for {target}, {cursors.get(target, 0)} used")

    def shift(self, statement, call, cursors, vectors):
        widths = {}
        for inner in statement.block:
            if inner.keyword != "V":
                raise CannotRun(f"pattern file: statement {inner.keyword} inside Shift is not supported")
            for entry in inner.block or []:
                words = entry.words()
                if len(words) == 3 and words[2].text == "#":
                    widths[words[0].name] = len(self.stil.members(words[0].name, entry))
        steps = {len(call.data.get(target, ("", None))[0]) // width for target, width in widths.items()}
        if len(steps) != 1 or 0 in steps:
            raise CannotRun(f"pattern file: {call.label or call.name} gives shift data of unequal lengths")
        shifts = steps.pop()
        if vectors is None:
            # only the last shift's values remain in the state
            for target, width in widths.items():
                cursors[target] = cursors.get(target, 0) + (shifts - 1) * width
            for inner in statement.block:
                self.assign(inner, call.name, cursors, call.data)
            return
        for _ in range(shifts):
            for inner in statement.block:
                self.assign(inner, call.name, cursors, call.data)
                vectors.append(self.vector(lambda: self.stil.where(call.item)))

    def snapshot(self):
        return dict(self.state)

    def restore(self, state):
        self.state = dict(state)


class Pattern:
    def __init__(self, number, load, capture, unload):
        self.number = number
        self.load = load
        self.capture = capture
        self.unload = unload

    @property
    def reset(self):
        return self.capture.name == "capture_reset"


def arrange(stil):
    """Group the calls into set-up, chain test, captures and the final unload."""
    calls = stil.calls
    index = 0
    setup = []
    while index < len(calls) and calls[index].kind == "Macro":
        setup.append(calls[index])
        index += 1
    loads = [call for call in calls[index:] if call.name == LOAD]
    captures = [call for call in calls[index:] if call.name in CAPTURES]
    sequence = [call.name for call in calls[index:]]
    expected = [LOAD] + [name for capture in captures for name in (LOAD, capture.name)] + [LOAD]
    if sequence != expected:
        raise CannotRun("pattern file: the calls do not follow chain test, then load and capture per pattern, "
                        "then a last unload")
    chain_test = loads[0]
    patterns = []
    for number, capture in enumerate(captures, start=1):
        patterns.append(Pattern(number, loads[number], capture, loads[number + 1]))
        if loads[number].label not in (None, f"pattern {number}"):
            raise CannotRun(f"pattern file: pattern {number} is labelled {loads[number].label!r}")
    raw = len(re.findall(r'\bCall\s+"(?:capture|capture_reset)"', stil.text))
    if raw != len(patterns):
        raise CannotRun(f"pattern file: {raw} capture calls in its text, {len(patterns)} read")

    # states before every call
    player = Player(stil)
    for call in calls:
        call.state = player.snapshot()
        player.run(call)
    return setup, chain_test, patterns


# ---------------------------------------------------------------------------
# Netlist and cell models

INSTANCE = re.compile(r"^ *([A-Za-z_][\w$]*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun(f"cannot read the netlist: {error}")
        modules = list(re.finditer(r"^\s*module\s+(\w+)\s*\(([^;]*)\)\s*;", self.text, re.M))
        if len(modules) != 1:
            raise CannotRun(f"the netlist holds {len(modules)} modules, one flat module expected")
        self.ports = {}
        self.port_order = re.findall(r"[\w$]+", modules[0].group(2))
        self.ports_start = modules[0].start(2)
        body_start = modules[0].end()
        first = INSTANCE.search(self.text, body_start)
        if first is None:
            raise CannotRun("the netlist holds no instances")
        self.declarations_end = first.start()
        for direction, _, high, low, names in DECLARATION.findall(self.text[body_start:first.start()]):
            for name in re.split(r"\s*,\s*", names.strip()):
                width = None if not high else (int(high), int(low))
                self.ports[name] = (direction, width)
        for name in self.port_order:
            if name not in self.ports:
                raise CannotRun(f"netlist port {name} has no direction")
        self.instances = {}
        for match in INSTANCE.finditer(self.text, first.start()):
            name = match.group(2).strip()
            self.instances[name[1:] if name.startswith("\\") else name] = match
        if not re.search(r"^\s*endmodule", self.text[first.start():], re.M):
            raise CannotRun("the netlist ends without endmodule")

    def bits(self, direction):
        names = []
        for port in self.port_order:
            kind, width = self.ports[port]
            if kind != direction:
                continue
            if width is None:
                names.append(port)
            else:
                high, low = width
                step = -1 if high >= low else 1
                names.extend(f"{port}[{index}]" for index in range(high, low + step, step))
        return names

    def cell(self, instance):
        return self.instances[instance].group(1)

    def connections(self, instance):
        match = self.instances[instance]
        return {pin: value for pin, value in CONNECTION.findall(match.group(3))}


def reference(net):
    """A net of the netlist as seen from the bench."""
    net = net.strip()
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return f"dut.{net}"
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.\\{net} "


def escaped(instance):
    return f"dut.\\{instance} "


class Models:
    """Pin directions of the kit's cells, and the scan multiplexer of each scan flop.

    load_node names the multiplexer's output, which a direct run loads, and
    mux its terminals: output, data input, scan data input and select.
    """

    def __init__(self, root):
        self.pins = {}
        self.load_node = {}
        self.mux = {}
        for relative in KIT_MODELS:
            path = os.path.join(root, relative)
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise CannotRun(f"cannot read the kit's cell models: {error}")
            for name, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
                pins = {}
                for direction, _, high, low, names in DECLARATION.findall(body):
                    width = None if not high else (int(high), int(low))
                    for pin in re.split(r"\s*,\s*", names.strip()):
                        pins[pin] = (direction, width)
                self.pins[name] = pins
                node = re.search(r"^\s*(\w+)\s*\(([^;]*\bdelayed_SCD\b[^;]*)\)\s*;", body, re.M)
                if node:
                    terminals = [part.strip() for part in node.group(2).split(",")]
                    if node.group(1) != "ihp_mux2" or len(terminals) != 4 or terminals[2] != "delayed_SCD":
                        raise CannotRun(f"the kit's model of {name} feeds SCD through {node.group(1)} "
                                        f"({', '.join(terminals)}), not a two-input multiplexer with SCD second")
                    self.load_node[name] = terminals[0]
                    self.mux[name] = tuple(terminals)


# ---------------------------------------------------------------------------
# Fault sample

class Fault:
    def __init__(self, row, line):
        self.index = int(row["index"])
        self.instance = row["instance"]
        self.cell = row["kind"]
        self.pin = row["pin"]
        self.stuck = row["stuck"]
        self.pattern = int(row["pattern"])
        self.line = line
        self.target = None
        self.tap = None

    def describe(self):
        return (f"fault {self.index}, {self.instance}/{self.pin} stuck-at-{self.stuck} ({self.cell}), "
                f"pattern {self.pattern}")


def read_faults(path, netlist, models, patterns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise CannotRun(f"cannot read the fault sample: {error}")
    needed = ["index", "class", "unit", "kind", "instance", "pin", "stuck", "pattern"]
    if not rows or any(column not in rows[0] for column in needed):
        raise CannotRun(f"the fault sample {path} has no rows or lacks columns of {', '.join(needed)}")
    faults = []
    for line, row in enumerate(rows, start=2):
        try:
            fault = Fault(row, line)
        except (TypeError, ValueError):
            raise CannotRun(f"fault sample line {line} cannot be read")
        if fault.stuck not in ("0", "1") or not 0 <= fault.pattern <= len(patterns):
            raise CannotRun(f"fault sample line {line}: stuck {fault.stuck} or pattern {fault.pattern} out of range")
        if fault.instance not in netlist.instances:
            raise CannotRun(f"fault sample line {line}: no instance {fault.instance} in the netlist")
        cell = netlist.cell(fault.instance)
        if cell != fault.cell:
            raise CannotRun(f"fault sample line {line}: {fault.instance} is a {cell}, not a {fault.cell}")
        faults.append(fault)
    return faults


def place_faults(faults, netlist, models):
    """Give each output-pin fault the net it forces, and each input pin a tap."""
    taps = {}
    edits = {}
    for number, fault in enumerate(faults):
        pin, bit = fault.pin, None
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            pin, bit = match.group(1), int(match.group(2))
        pins = models.pins.get(fault.cell, {})
        if pin not in pins:
            raise CannotRun(f"fault sample line {fault.line}: {fault.cell} has no pin {fault.pin}")
        direction, width = pins[pin]
        net = netlist.connections(fault.instance).get(pin)
        if net is None:
            raise CannotRun(f"fault sample line {fault.line}: pin {fault.pin} of {fault.instance} is unconnected")
        element = None
        if net.startswith("{"):
            elements = [part.strip() for part in net[1:-1].split(",")]
            if bit is None or width is None:
                raise CannotRun(f"fault sample line {fault.line}: {fault.pin} needs a bit of a bus")
            element = max(width) - bit
            net = elements[element]
        if direction == "inout":
            port = re.sub(r"\[\d+\]$", "", net)
            direction = "output" if netlist.ports.get(port, ("",))[0] == "output" else "input"
        if direction == "output":
            fault.target = reference(net)
            continue
        key = (fault.instance, fault.pin)
        if key not in taps:
            taps[key] = (f"fault_tap_{len(taps)}", [])
            edits.setdefault(fault.instance, []).append((pin, element, taps[key][0], net))
        taps[key][1].append((number, fault.stuck))
        fault.tap = taps[key][0]
    return taps, edits


def write_tapped_netlist(netlist, edits, taps, path):
    """Copy the netlist with each sampled input pin behind its own fault multiplexer.

    An input fault selects its stuck value through the added port fault_select.
    Forces on these pins were tried first, and slowed every vector of the
    run about 2.5 times even while no fault was on.
    """
    stuck_values = {name: rows for name, rows in taps.values()}
    pieces = []
    position = 0
    declarations = [" input [31:0] fault_select;\n"]
    for instance in sorted(edits, key=lambda name: netlist.instances[name].start(3)):
        match = netlist.instances[instance]
        body = match.group(3)
        for pin, element, tap, net in edits[instance]:
            connection = re.search(r"\." + re.escape(pin) + r"\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body)
            if element is None:
                replacement = f".{pin}({tap})"
            else:
                elements = [part.strip() for part in connection.group(1)[1:-1].split(",")]
                elements[element] = tap
                replacement = f".{pin}({{{', '.join(elements)}}})"
            body = body[:connection.start()] + replacement + body[connection.end():]
            source = net + " " if net.startswith("\\") else net
            choices = "".join(f"fault_select == {number} ? 1'b{stuck} : " for number, stuck in stuck_values[tap])
            declarations.append(f" wire {tap};\n assign {tap} = {choices}{source};\n")
        pieces.append(netlist.text[position:match.start(3)])
        pieces.append(body)
        position = match.end(3)
    pieces.append(netlist.text[position:])
    text = "".join(pieces)
    text = text[:netlist.declarations_end] + "".join(declarations) + text[netlist.declarations_end:]
    text = text[:netlist.ports_start] + "fault_select,\n    " + text[netlist.ports_start:]
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------------------
# Bench files

class Cells:
    """Every scan cell in chain order, with its load node and the net on its Q."""

    def __init__(self, stil, netlist, models):
        self.names = []
        self.nodes = []
        self.settles = []
        self.outputs = []
        self.chain_of = []
        for chain in stil.chains:
            for position, name in enumerate(chain.cells):
                if name not in netlist.instances:
                    raise CannotRun(f"scan cell {name} of {chain.name} is not in the netlist")
                cell = netlist.cell(name)
                if cell not in models.load_node:
                    raise CannotRun(f"scan cell {name} is a {cell}, which has no scan data input")
                net = netlist.connections(name).get("Q")
                if not net:
                    raise CannotRun(f"scan cell {name} has no net on Q")
                self.names.append(name)
                self.nodes.append(f"{escaped(name)}.{models.load_node[cell]}")
                node, zero, one, select = (f"{escaped(name)}.{terminal}" for terminal in models.mux[cell])
                self.settles.append(f"$deposit({node}, {select} ? {one} : {zero});")
                self.outputs.append(reference(net))
                self.chain_of.append((chain.name, position))
        if len(set(self.names)) != len(self.names):
            raise CannotRun("the pattern file lists a scan cell twice")

    def load(self, stil, pattern_load):
        """Load values of every cell from a load_unload call's scan-in data."""
        values = []
        for chain in stil.chains:
            data = pattern_load.data.get(chain.scan_in, ("", None))[0]
            if len(data) < chain.length:
                raise CannotRun(f"pattern file: {pattern_load.label} shifts {len(data)} bits into {chain.name}")
            # the last bit shifted in sits in the first cell
            bits = data[len(data) - chain.length:][::-1]
            if not set(bits) <= {"0", "1"}:
                raise CannotRun(f"pattern file: load data of {pattern_load.label} holds other than 0 and 1")
            values.append(invert(bits, chain.inverted_before, FLIP_BITS))
        return "".join(values)

    def expect(self, stil, unload):
        """Expected value of every cell from the scan-out data of the next load_unload call."""
        values = []
        for chain in stil.chains:
            data = unload.data.get(chain.scan_out, ("", None))[0]
            if len(data) < chain.length:
                raise CannotRun(f"pattern file: {unload.label} unloads {len(data)} bits of {chain.name}")
            # the first bit strobed comes from the last cell
            wanted = data[:chain.length][::-1]
            if not set(wanted) <= set(INVERT):
                raise CannotRun(f"pattern file: unload data of {unload.label} holds other than L, H and X")
            values.append(invert(wanted, chain.inverted_after, FLIP_EXPECTED))
        return "".join(values)


def invert(values, inversions, table):
    """Flip the values of the cells behind an odd number of inversions."""
    if not any(count % 2 for count in inversions):
        return values
    return "".join(value.translate(table) if count % 2 else value for value, count in zip(values, inversions))


def write_bench_files(folder, stil, netlist, cells, faults, with_cells, tapped):
    os.makedirs(folder, exist_ok=True)

    # sizes
    with open(os.path.join(folder, "pattern_sizes.svh"), "w") as handle:
        handle.write(f"localparam int INPUTS = {len(stil.inputs)};\n")
        handle.write(f"localparam int OUTPUTS = {len(stil.outputs)};\n")
        handle.write(f"localparam int CELLS = {len(cells.names)};\n")

    # port connections
    inputs = {name: index for index, name in enumerate(stil.inputs)}
    outputs = {name: index for index, name in enumerate(stil.outputs)}
    lines = []
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        vector, positions = ("pin_in", inputs) if direction == "input" else ("pin_out", outputs)
        if width is None:
            bits = [port]
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
        parts = [f"{vector}[{positions[bit]}]" for bit in bits]
        joined = parts[0] if width is None else "{" + ", ".join(parts) + "}"
        lines.append(f"    .{port}({joined})")
    if tapped:
        lines.append("    .fault_select(fault_select)")
    with open(os.path.join(folder, "pattern_pins.svh"), "w") as handle:
        handle.write(",\n".join(lines) + "\n")

    # scan cells, only where patterns run directly
    with open(os.path.join(folder, "pattern_cells.svh"), "w") as handle:
        handle.write("  task sample_cells;\n")
        if with_cells:
            for index, output in enumerate(cells.outputs):
                handle.write(f"    cell_q[{index}] = {output};\n")
        else:
            handle.write("    $fatal(1, \"this build reads no scan cells\");\n")
        handle.write("  endtask\n\n  task load_cells;\n")
        if with_cells:
            for index, node in enumerate(cells.nodes):
                handle.write(f"    $deposit({node}, cell_load[{index}]);\n")
        else:
            handle.write("    $fatal(1, \"this build loads no scan cells\");\n")
        handle.write("  endtask\n\n  task settle_cells;\n")
        if with_cells:
            for settle in cells.settles:
                handle.write(f"    {settle}\n")
        else:
            handle.write("    $fatal(1, \"this build loads no scan cells\");\n")
        handle.write("  endtask\n")

    # faults
    with open(os.path.join(folder, "pattern_faults.svh"), "w") as handle:
        handle.write("  task force_fault(input int index);\n    case (index)\n")
        for number, fault in faults:
            if fault.tap:
                handle.write(f"      {number}: fault_select = {number};\n")
            else:
                handle.write(f"      {number}: force {fault.target} = 1'b{fault.stuck};\n")
        handle.write("      default: $fatal(1, \"no fault %0d\", index);\n    endcase\n  endtask\n\n")
        handle.write("  task release_fault(input int index);\n    case (index)\n")
        for number, fault in faults:
            if fault.tap:
                handle.write(f"      {number}: fault_select = -1;\n")
            else:
                handle.write(f"      {number}: release {fault.target};\n")
        handle.write("      default: $fatal(1, \"no fault %0d\", index);\n    endcase\n  endtask\n")


# ---------------------------------------------------------------------------
# Bench programs

class Program:
    def __init__(self, stil, cells, setup, chain_test, patterns):
        self.stil = stil
        self.cells = cells
        self.chain_test = chain_test
        self.patterns = patterns
        self.lines = []
        self.vectors = 0
        self.expected = []
        for call in setup:
            self.play(call)

    def play(self, call, masked=False):
        player = Player(self.stil)
        player.restore(call.state)
        vectors = []
        player.run(call, vectors)
        unchecked = "X" * len(self.stil.outputs)
        for inputs, outputs in vectors:
            self.lines.append(f"V {inputs} {unchecked if masked else outputs}\n")
        self.vectors += len(vectors)

    def direct(self, pattern, counted=True):
        player = Player(self.stil)
        player.restore(pattern.capture.state)
        inputs, _ = player.vector(lambda: self.stil.where(pattern.load.item))
        self.lines.append(f"B {pattern.number} direct\n")
        self.lines.append(f"D {inputs} {self.cells.load(self.stil, pattern.load)}\n")
        self.play(pattern.capture)
        self.lines.append(f"R {self.cells.expect(self.stil, pattern.unload)}\n")
        self.lines.append(f"E {pattern.number} direct\n")
        self.vectors += 1
        if counted:
            self.expected.append((pattern.number, "direct"))

    def chain(self):
        self.lines.append("B 0 serial\n")
        self.play(self.chain_test)
        self.play(self.patterns[0].load)
        self.lines.append("E 0 serial\n")
        self.expected.append((0, "serial"))

    def serial(self, pattern, loaded):
        """Shift the pattern in, capture, and shift its response out at the pins."""
        self.lines.append(f"B {pattern.number} serial\n")
        if not loaded:
            # The chains do not hold the previous response, so its unload is not compared.
            self.play(pattern.load, masked=True)
        self.play(pattern.capture)
        self.play(pattern.unload)
        self.lines.append(f"E {pattern.number} serial\n")
        self.expected.append((pattern.number, "serial"))

    def write(self, path):
        self.lines.append("Q\n")
        with open(path, "w") as handle:
            handle.writelines(self.lines)


def serial_patterns(patterns):
    chosen = [patterns[0], patterns[-1]]
    resets = [pattern for pattern in patterns if pattern.reset]
    if resets:
        chosen.append(resets[0])
    unique = []
    for pattern in chosen:
        if pattern not in unique:
            unique.append(pattern)
    return unique


# ---------------------------------------------------------------------------
# Simulation runs

class Job:
    """One simulator run: a netlist, its generated bench files and a program."""

    def __init__(self, name, folder, netlist, program, kind):
        self.name = name
        self.folder = folder
        self.netlist = netlist
        self.program = program
        self.kind = kind
        self.log = os.path.join(folder, f"{name}.log")
        self.results = {}
        self.mismatches = []
        self.faults = {}
        self.done = False
        self.failure = None
        self.stopped = False
        self.seconds = 0.0
        self.process = None

    def start(self, stil, options):
        plusargs = [f"+program={os.path.join(self.folder, 'program.txt')}", f"+period_ns={stil.period:g}",
                    f"+strobe_ns={stil.strobe:g}", f"+edge_ns={stil.edge:g}"]
        command = shlex.split(options.simulate) + [self.netlist, self.folder, self.name, self.folder] + plusargs
        environment = {**os.environ, "SIM_TIMEOUT": str(options.timeout), "SIM_THREADS": "1"}
        self.output = open(os.path.join(self.folder, f"{self.name}_sim.txt"), "w")
        if os.path.exists(self.log):
            os.remove(self.log)
        self.started = time.time()
        self.deadline = self.started + options.timeout + 120
        self.stall = options.stall
        self.moved = self.started
        self.process = subprocess.Popen(command, stdout=self.output, stderr=subprocess.STDOUT, env=environment)
        self.position = 0

    def stop(self):
        """End the run and every process under it.

        The simulator runs under a time-out command in a process group of its
        own, so the run's group alone does not reach it.
        """
        family = [self.process.pid]
        for parent in family:
            family.extend(children(parent))
        for pid in reversed(family):
            try:
                os.kill(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

    def poll(self, report):
        """Read the new lines of the bench's log and hand them to report."""
        if not os.path.exists(self.log):
            return
        with open(self.log, "rb") as handle:
            handle.seek(self.position)
            data = handle.read()
        end = data.rfind(b"\n") + 1
        self.position += end
        if end:
            self.moved = time.time()
        for line in data[:end].decode(errors="replace").splitlines():
            self.take(line, report)

    def take(self, line, report):
        words = line.split()
        if not words:
            return
        if words[0] == "PATTERN" and len(words) >= 4:
            self.results.setdefault((int(words[1]), words[2]), []).append(words[3] == "pass")
            report(self, "pattern", words)
        elif words[0] == "MISMATCH" and len(words) >= 10:
            self.mismatches.append(words)
            report(self, "mismatch", words)
        elif words[0] == "FAULT" and len(words) >= 3:
            self.faults[int(words[1])] = words[2] == "caught"
            report(self, "fault", words)
        elif words[0] == "PROGRAM" and words[1:2] == ["DONE"]:
            self.done = True

    def finish(self, report):
        status = self.process.wait()
        self.output.close()
        self.poll(report)
        self.seconds = time.time() - self.started
        if (status != 0 or not self.done) and not self.stopped and not self.failure:
            with open(os.path.join(self.folder, f"{self.name}_sim.txt"), errors="replace") as handle:
                summary = handle.read().strip().splitlines()
            ended = summary[-1].split(", log ")[0] if summary else "no output"
            if ended.startswith("simulator exit 124,") or time.time() > self.deadline:
                ended = f"timed out after {self.seconds:.0f} s"
            self.failure = f"the {self.name} simulation did not finish ({ended}), see {self.log}"


def children(parent):
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[1]) == parent:
            found.append(int(entry))
    return found


class Reporter:
    def __init__(self, stil, cells, faults):
        self.stil = stil
        self.cells = cells
        self.faults = faults
        self.shown = 0
        self.last = time.time()
        self.direct = 0
        self.faults_run = 0
        self.caught = 0
        self.started = time.time()

    def place(self, words):
        """Turn the bench's numbers in a mismatch line into names."""
        kind, index = words[4], int(words[5])
        if kind == "output":
            where = f"output {self.stil.outputs[index]}"
        else:
            chain, position = self.cells.chain_of[index]
            where = f"{kind} {self.cells.names[index]} ({chain} position {position})"
        return f"pattern {words[2]} {words[3]}: {where} expected {words[7]} got {words[9]}"

    def __call__(self, job, kind, words):
        now = time.time()
        if kind == "mismatch" and self.shown < 20:
            self.shown += 1
            print(f"  {job.name}: mismatch, {self.place(words)}", flush=True)
        elif kind == "pattern":
            if words[2] == "serial" or words[3] != "pass":
                print(f"  {job.name}: pattern {words[1]} {words[2]} {words[3]} ({now - self.started:.0f} s)",
                      flush=True)
            else:
                self.direct += 1
        elif kind == "fault":
            self.faults_run += 1
            self.caught += words[2] == "caught"
            if words[2] != "caught":
                print(f"  {job.name}: fault not caught: {self.faults[int(words[1])].describe()}", flush=True)
        if now - self.last > 15:
            self.last = now
            print(f"  {now - self.started:.0f} s: {self.direct} direct pattern runs passed, "
                  f"{self.faults_run} of {len(self.faults)} faults run, {self.caught} caught", flush=True)


def run_jobs(jobs, stil, options, report):
    """Run the jobs side by side, at most options.jobs at a time, the longest first."""
    pending = list(jobs)
    running = []
    next_start = 0
    while pending or running:
        while pending and len(running) < options.jobs and time.time() >= next_start:
            # Space the first starts apart, since each compile takes several cores for some seconds.
            next_start = time.time() + (10 if len(running) + 1 < options.jobs else 0)
            job = pending.pop(0)
            print(f"simulating {job.name}: {job.program.vectors} vectors, log {job.log}", flush=True)
            job.start(stil, options)
            running.append(job)
        time.sleep(2)
        for job in list(running):
            job.poll(report)
            if job.process.poll() is None and time.time() > job.deadline:
                job.stop()

            # A simulator that took a fatal signal was seen to stay up, busy and silent.
            if job.process.poll() is None and time.time() > job.moved + job.stall:
                job.stop()
                job.process.wait()
                job.failure = f"the {job.name} simulation printed nothing for {job.stall} s, see {job.log}"
            if job.process.poll() is not None:
                job.finish(report)
                running.remove(job)
                verdict = "did not finish" if job.failure else "stopped" if job.stopped else "finished"
                print(f"{job.name} {verdict} after {job.seconds:.0f} s", flush=True)

        # stop at the first mismatch of the fault-free design, or the first run that broke off
        failed = any(job.kind == "good" and job.mismatches for job in jobs)
        broken = any(job.failure for job in jobs)
        if (failed or broken) and not options.keep_going:
            if pending or running:
                reason = "a pattern failed" if failed else "a simulation did not finish"
                print(f"{reason}, so the other runs are stopped (--keep-going runs them all)", flush=True)
            for job in running:
                job.stopped = True
                job.stop()
                job.finish(report)
            pending = []
            running = []


# ---------------------------------------------------------------------------
# Check

def check(options):
    start = time.time()
    for label, path in (("pattern file", options.stil), ("netlist", options.netlist)):
        if not os.path.isfile(path):
            raise CannotRun(f"no {label} {path}")
    faults_path = options.faults or os.path.join(os.path.dirname(options.stil), "fault_sample.tsv")
    if not os.path.isfile(faults_path):
        raise CannotRun(f"no fault sample {faults_path}")
    if not 1 <= options.jobs <= 2:
        raise CannotRun("--jobs must be 1 or 2")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    os.makedirs(options.out, exist_ok=True)
    out = os.path.realpath(options.out)

    # pattern file
    stil = Stil(options.stil)
    setup, chain_test, patterns = arrange(stil)
    if not patterns:
        raise CannotRun("the pattern file holds no capture pattern")
    resets = sum(pattern.reset for pattern in patterns)
    cells_in_chains = sum(chain.length for chain in stil.chains)
    print(f"read {options.stil}: {len(patterns) + 1} patterns (chain test and {len(patterns)} captures, "
          f"{resets} with reset), {len(stil.chains)} chains of {cells_in_chains} cells, "
          f"period {stil.period:g} ns, strobe {stil.strobe:g} ns, edge {stil.edge:g} ns "
          f"({time.time() - start:.0f} s)", flush=True)

    # netlist and cells
    netlist = Netlist(options.netlist)
    models = Models(kit)
    for direction, names in (("input", stil.inputs), ("output", stil.outputs)):
        bits = netlist.bits(direction)
        if sorted(bits) != sorted(names):
            differing = sorted(set(bits) ^ set(names))
            raise CannotRun(f"netlist {direction}s and pattern file signals differ: {', '.join(differing[:6])}")
    cells = Cells(stil, netlist, models)
    scan_flops = sum(1 for match in netlist.instances.values() if match.group(1) in models.load_node)
    print(f"read {options.netlist}: {len(netlist.instances)} instances, {len(cells.names)} of {scan_flops} "
          f"scan flops in the chains", flush=True)

    # fault sample
    faults = read_faults(faults_path, netlist, models, patterns)
    taps, edits = place_faults(faults, netlist, models)
    numbered = list(enumerate(faults))
    chain_faults = [(number, fault) for number, fault in numbered if fault.pattern == 0]
    pattern_faults = [(number, fault) for number, fault in numbered if fault.pattern > 0]
    print(f"read {faults_path}: {len(faults)} faults, {len(chain_faults)} of them on the chain test, "
          f"{len(taps)} input pins tapped", flush=True)

    # serial runs of the chain test, pattern 1, the last and the first reset pattern
    pristine = os.path.realpath(options.netlist)
    limit = options.stop_after if options.stop_after is not None else len(patterns)
    serial = [pattern for pattern in serial_patterns(patterns) if pattern.number <= limit]
    jobs = []
    folder = os.path.join(out, "serial")
    write_bench_files(folder, stil, netlist, cells, [], with_cells=False, tapped=False)
    program = Program(stil, cells, setup, chain_test, patterns)
    program.chain()
    for pattern in serial:
        program.serial(pattern, loaded=pattern.number == 1)
    jobs.append(Job("serial", folder, pristine, program, "good"))

    # every pattern loaded and read directly, in shards
    chosen = patterns[:limit]
    count = max(1, min(options.shards, len(chosen)))
    for shard in range(count):
        folder = os.path.join(out, f"direct{shard + 1}")
        write_bench_files(folder, stil, netlist, cells, [], with_cells=True, tapped=False)
        program = Program(stil, cells, setup, chain_test, patterns)
        for pattern in chosen[shard::count]:
            program.direct(pattern)
            if pattern.number == options.abort_after:
                program.lines.append("A\n")
                break
        jobs.append(Job(f"direct{shard + 1}", folder, pristine, program, "good"))

    # faults on the chain test, shifted at the pins, in groups of about six
    fault_folder = os.path.join(out, "faults")
    os.makedirs(fault_folder, exist_ok=True)
    tapped = os.path.join(fault_folder, "pwe_chip_tapped.v")
    write_tapped_netlist(netlist, edits, taps, tapped)
    groups = -(-len(chain_faults) // 6)
    for group in range(groups):
        folder = os.path.join(out, f"chain_faults{group + 1}")
        members = chain_faults[group::groups]
        write_bench_files(folder, stil, netlist, cells, members, with_cells=False, tapped=True)
        program = Program(stil, cells, setup, chain_test, patterns)
        program.chain()
        for number, fault in members:
            program.lines.append(f"F {number}\n")
            program.play(chain_test)
            program.play(patterns[0].load)
            program.lines.append(f"G {number}\n")
        jobs.append(Job(f"chain_faults{group + 1}", folder, tapped, program, "faults"))

    # faults on the other patterns, each run directly
    if pattern_faults:
        folder = os.path.join(out, "pattern_faults")
        write_bench_files(folder, stil, netlist, cells, pattern_faults, with_cells=True, tapped=True)
        program = Program(stil, cells, setup, chain_test, patterns)
        for number in sorted({fault.pattern for _, fault in pattern_faults}):
            program.direct(patterns[number - 1])
        for number, fault in pattern_faults:
            program.lines.append(f"F {number}\n")
            program.direct(patterns[fault.pattern - 1], counted=False)
            program.lines.append(f"G {number}\n")
        jobs.append(Job("pattern_faults", folder, tapped, program, "faults"))
    # the direct shards are the longest runs, so they start first
    first = {"direct": 0, "pattern_faults": 1, "serial": 2, "chain_faults": 3}
    jobs.sort(key=lambda job: first[job.name.rstrip("0123456789")])
    for job in jobs:
        job.program.write(os.path.join(job.folder, "program.txt"))
    print(f"wrote {len(jobs)} bench programs in {out} ({time.time() - start:.0f} s)", flush=True)

    report = Reporter(stil, cells, faults)
    run_jobs(jobs, stil, options, report)

    # verdict
    broken = [job for job in jobs if job.failure]
    if len(broken) > 1:
        raise CannotRun(f"{len(broken)} simulations did not finish, first {broken[0].failure}")
    if broken:
        raise CannotRun(broken[0].failure)
    good = [job for job in jobs if job.kind == "good"]
    results = {}
    mismatches = []
    for job in good:
        for key, passes in job.results.items():
            results.setdefault(key, []).extend(passes)
        mismatches.extend(job.mismatches)
    failed = sorted(key for key, passes in results.items() if not all(passes))
    seconds = time.time() - start
    if failed:
        first = report.place(mismatches[0]) if mismatches else "no mismatch line"
        runs = "pattern run" if len(failed) == 1 else "pattern runs"
        print(f"PATTERNS FAIL: {len(failed)} {runs} mismatched (first: {first}) ({seconds:.0f} s)")
        return 1
    expected = [key for job in good for key in job.program.expected]
    missing = [key for key in expected if key not in results]
    total = len(patterns) + 1
    simulated = len({number for number, _ in results})
    if missing or simulated < total:
        raise CannotRun(f"{simulated} of {total} patterns simulated")
    direct = len({number for number, mode in results if mode == "direct"})
    serial_count = len({number for number, mode in results if mode == "serial"})
    fault_jobs = [job for job in jobs if job.kind == "faults"]
    reference = [key for job in fault_jobs for key in job.program.expected
                 if not all(job.results.get(key, [False]))]
    if reference:
        raise CannotRun(f"without a fault, patterns {', '.join(f'{n} {m}' for n, m in reference)} "
                        f"did not pass on the tapped netlist")
    outcomes = {}
    for job in fault_jobs:
        outcomes.update(job.faults)
    if sorted(outcomes) != list(range(len(faults))):
        raise CannotRun(f"{len(outcomes)} of {len(faults)} faults simulated")
    missed = [faults[index] for index, caught in sorted(outcomes.items()) if not caught]
    caught = len(faults) - len(missed)
    if missed:
        print(f"PATTERNS FAIL: {caught} of {len(faults)} injected faults caught, "
              f"{len(missed)} not (first: {missed[0].describe()}) ({seconds:.0f} s)")
        return 1
    print(f"PATTERNS PASS: {total} patterns ({direct} direct, {serial_count} serial), "
          f"{caught} of {len(faults)} injected faults caught ({seconds:.0f} s)")
    return 0


# ---------------------------------------------------------------------------
# Planted error

def plant(options):
    stil = Stil(options.stil)
    _, _, patterns = arrange(stil)
    serial = serial_patterns(patterns)
    candidates = [pattern for pattern in patterns if pattern not in serial]
    if options.pattern is not None:
        candidates = [pattern for pattern in patterns if pattern.number == options.pattern]
    for pattern in candidates:
        if options.unload:
            groups = [(pattern.unload, chain.scan_out) for chain in stil.chains]
        else:
            groups = [(pattern.capture, group) for group in pattern.capture.data]
        for call, group in groups:
            if group not in call.data or (not options.unload and not set(stil.members(group, call.item)) &
                                           set(stil.outputs)):
                continue
            for token in call.data[group][1]:
                if token.text.startswith("\\"):
                    continue
                for index, character in enumerate(token.text):
                    if character in "LH":
                        offset = token.offset + index
                        flipped = INVERT[character]
                        text = stil.text[:offset] + flipped + stil.text[offset + 1:]
                        with open(options.output, "w") as handle:
                            handle.write(text)
                        print(f"planted: pattern {pattern.number}, {group} of its "
                              f"{'unload' if options.unload else 'capture'}, line "
                              f"{stil.text.count(chr(10), 0, offset) + 1}, {character} to {flipped}")
                        return 0
    print("plant: no expected value to flip in the chosen patterns")
    return 2


def main():
    parser = argparse.ArgumentParser(description="Simulate every pattern of a STIL file on the netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check", help="run every pattern and the fault sample")
    run.add_argument("--stil", required=True)
    run.add_argument("--faults", help="fault sample, by default fault_sample.tsv beside the STIL file")
    run.add_argument("--netlist", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--simulate", default=SIMULATE, help="command that runs the bench on a netlist")
    run.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    run.add_argument("--stall", type=int, default=300, help="seconds a simulation may print nothing")
    run.add_argument("--jobs", type=int, default=2,
                     help="simulations side by side, at most 2, since each keeps two threads busy")
    run.add_argument("--shards", type=int, default=4, help="simulations that share the direct patterns")
    run.add_argument("--keep-going", action="store_true", help="run every pattern after a mismatch")
    run.add_argument("--stop-after", type=int, help="simulate only patterns up to this number")
    run.add_argument("--abort-after", type=int, help="end the simulation with an error after this pattern")
    planted = commands.add_parser("plant", help="copy a STIL file with one expected value of a direct pattern flipped")
    planted.add_argument("stil")
    planted.add_argument("output")
    planted.add_argument("--pattern", type=int)
    planted.add_argument("--unload", action="store_true", help="flip a scan-out value instead of an output")
    options = parser.parse_args()
    if options.command == "plant":
        return plant(options)
    return check(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"PATTERNS FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"PATTERNS FAIL: cannot run: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
