#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

# Sentences about the source files themselves mean nothing in the flattened file.
STALE = re.compile(r"SDC_FOR_VIEWS|mode file sets|\.rst\b")
PLAIN = re.compile(r"[A-Za-z0-9_.+\-*/:]+")
VALUE_FLAGS = {"-clock", "-reference_pin"}


def quote(value):
    if PLAIN.fullmatch(value):
        return value
    if "{" in value or "}" in value:
        sys.exit(f"can't quote {value!r}")
    return "{" + value + "}"


def command_text(value):
    words = re.findall(r"\{[^{}]*\}|\S+", value)
    return "[" + " ".join(words) + "]"


def render(word):
    if word["kind"] == "object":
        return command_text(word["value"])
    if word["kind"] == "pin":
        return f"[get_pins {quote(word['value'])}]"
    return quote(word["value"])


# SOURCE COMMENTS
# The comment block right above a command, and the opening block of its file.
class Comments:
    def __init__(self):
        self.files = {}
        self.shown = set()

    def lines(self, path):
        if path not in self.files:
            self.files[path] = Path(path).read_text().splitlines()
        return self.files[path]

    def block_above(self, path, line):
        lines = self.lines(path)
        end = line - 1
        start = end
        while start > 0 and lines[start - 1].strip().startswith("#"):
            start -= 1
        return (path, start, end)

    def opening(self, path):
        lines = self.lines(path)
        end = 0
        while end < len(lines) and lines[end].strip().startswith("#"):
            end += 1
        return (path, 0, end)

    def take(self, block):
        path, start, end = block
        if start == end or block in self.shown:
            return []
        self.shown.add(block)
        out = []
        prose = []
        for text in self.lines(path)[start:end] + ["#"]:
            words = text.strip().lstrip("#").strip()
            if words and words.upper() != words:
                prose.append(words)
                continue
            sentences = re.split(r"(?<=\.) +", " ".join(prose))
            kept = " ".join(sentence for sentence in sentences if not STALE.search(sentence))
            out += ["# " + line for line in textwrap.wrap(kept, 86)]
            prose = []
            if words:
                out.append("# " + words)
        return out


def split_delay(words):
    """Flags, the delay value and the objects of set_input_delay or set_output_delay."""
    flags = []
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        text = word["value"] if word["kind"] == "text" else None
        if text in VALUE_FLAGS:
            flags.append((text, words[index + 1]))
            index += 2
            continue
        if text is not None and text.startswith("-") and not re.fullmatch(r"-[0-9.]+", text):
            flags.append((text, None))
        else:
            positional.append(word)
        index += 1
    return flags, float(positional[0]["value"]), positional[1:]


def delay_lines(command, late, early):
    flags, delay, objects = split_delay(command["words"])
    names = [name for name, _ in flags]
    sides = [side for side in ("max", "min") if f"-{side}" in names] or ["max", "min"]
    kept = [(name, value) for name, value in flags if name not in ("-reference_pin", "-max", "-min")]
    sign = 1 if command["command"] == "set_input_delay" else -1
    lines = []
    for side in sides:
        reference = (late if side == "max" else early)["reference"]
        latency = reference["late"] if side == "max" else reference["early"]
        words = [command["command"]]
        for name, value in kept:
            words += [name] + ([render(value)] if value else [])
        words += [f"-{side}", f"{delay + sign * latency:.3f}"] + [render(word) for word in objects]
        lines.append(" ".join(words))
    return lines


EXCEPTION_FLAGS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                   "-rise_through", "-fall_through"}


def port_patterns(word):
    """The patterns of a get_ports object word."""
    found = re.fullmatch(r"get_ports (?:\{([^{}]*)\}|(\S+))", word["value"])
    if word["kind"] != "object" or not found:
        sys.exit(f"expected a get_ports list, found {word['value']!r}")
    return (found.group(1) or found.group(2)).split()


# OpenSTA takes the reference pin's arrival off an output delay on paths under
# set_max_delay -ignore_clock_latency. The plain output delays hold that arrival, so such a
# bound is repeated for those outputs, shortened by the arrival the delay holds.
def latency_bounds(command, outputs):
    words = command["words"]
    texts = [word["value"] if word["kind"] == "text" else None for word in words]
    if command["command"] != "set_max_delay" or "-ignore_clock_latency" not in texts:
        return []
    keep = []
    targets = None
    value = None
    index = 0
    while index < len(words):
        text = texts[index]
        if text in EXCEPTION_FLAGS:
            if text == "-to":
                found = re.fullmatch(r"get_clocks (\S+)", words[index + 1]["value"])
                if not found:
                    return []
                targets = [found.group(1)]
            else:
                keep += [text, render(words[index + 1])]
            index += 2
            continue
        if text is not None and text.startswith("-") and not re.fullmatch(r"-[0-9.]+", text):
            keep.append(text)
        elif value is None:
            value = float(text)
        index += 1
    lines = []
    for (clock, edge), (latency, patterns) in sorted(outputs.items()):
        if targets is not None and clock not in targets:
            continue
        ports = " ".join(patterns)
        lines.append(f"set_max_delay {value - latency:.3f} {' '.join(keep)} -to [get_ports {{{ports}}}]")
    if lines:
        lines.insert(0, "# The same bound to the outputs, less the clock arrival that their output delays hold.")
    return lines


def same_command(one, other):
    strip = lambda command: [word for word in command["words"] if word["kind"] != "pin"]
    return (one["command"], one["file"], one["line"], strip(one)) == (other["command"], other["file"], other["line"], strip(other))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late", required=True, help="commands resolved at the setup corner")
    parser.add_argument("--early", required=True, help="commands resolved at the hold corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    late = json.loads(Path(args.late).read_text())
    early = json.loads(Path(args.early).read_text())
    root = Path(args.root).resolve()
    if len(late["commands"]) != len(early["commands"]):
        sys.exit("the two corners read different commands")
    for one, other in zip(late["commands"], early["commands"]):
        if not same_command(one, other):
            sys.exit(f"the two corners differ at {one['file']}:{one['line']}")

    # LATENCY TABLE
    references = {}
    for name, resolved in ((late["corner"], late), (early["corner"], early)):
        for command in resolved["commands"]:
            if "reference" in command:
                reference = command["reference"]
                references[(reference["clock"], reference["edge"], name)] = reference
    corner_tags = {"slow": "SS", "fast": "FF", "typical": "TT"}
    source = Path(late["sdc"]).resolve().relative_to(root)
    out = [
        f"# {args.level}, mode {args.mode}: flattened constraints for the hand-off",
        "#",
        f"# Written from {source} and every file it sources, with variables, conditions",
        "# and helper calls evaluated. This file sources nothing. Times are in ps and loads in fF.",
        "#",
        "# CLOCK LATENCY CONVENTION",
        "# The project's constraints count port delays from the mean clock arrival at the",
        "# registers (at_mean_arrival), through the register nearest the mean as reference pin.",
        "# Here that arrival is resolved into plain numbers measured on the final layout with",
        "# the hand-off netlist and SPEF. Every port delay counts from the ideal clock edge at",
        "# the clock port and holds the arrival: input delays add it and output delays take it",
        "# off. The clocks must be propagated (last line).",
        "#",
        "# -max delays hold the late arrival at SS, where setup is signed off, and -min delays",
        "# the early arrival at FF, where hold is signed off. At those two the file times",
        "# exactly as the project's constraints. At TT, and for setup at FF or hold at SS,",
        "# the port delays are off by the difference between the rows below, pessimistic on",
        "# inputs and optimistic on outputs.",
        "#",
        "#   clock  edge  corner  early     late      reference register",
    ]
    for (clock, edge, name), reference in sorted(references.items()):
        out.append(f"#   {clock:<6} {edge:<5} {corner_tags.get(name, name):<7} {reference['early']:<9.3f} {reference['late']:<9.3f} {reference['pin']}")

    # Output delays by clock and edge, with the late arrival they hold.
    outputs = {}
    for command in late["commands"]:
        if command["command"] == "set_output_delay" and "reference" in command:
            reference = command["reference"]
            flags, delay, objects = split_delay(command["words"])
            latency, patterns = outputs.setdefault((reference["clock"], reference["edge"]), (reference["late"], []))
            if latency != reference["late"]:
                sys.exit(f"two late arrivals for the outputs of {reference['clock']}")
            for word in objects:
                patterns += [pattern for pattern in port_patterns(word) if pattern not in patterns]

    comments = Comments()
    current = None
    for one, other in zip(late["commands"], early["commands"]):
        if one["file"] != current:
            current = one["file"]
            out += ["", f"# from {Path(current).resolve().relative_to(root)}"]
            out += comments.take(comments.opening(current))
        out += comments.take(comments.block_above(one["file"], one["line"]))
        if one["command"] in ("set_input_delay", "set_output_delay") and "reference" in one:
            out += delay_lines(one, one, other)
        elif any(word["kind"] == "pin" for word in one["words"]):
            sys.exit(f"{one['file']}:{one['line']}: a pin that no command found")
        else:
            out.append(" ".join([one["command"]] + [render(word) for word in one["words"]]))
            out += latency_bounds(one, outputs)

    out += ["", "# CLOCK TREE", "# The port delays above hold the measured clock arrival, so the clocks are propagated.",
            "set_propagated_clock [all_clocks]"]
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {len(late['commands'])} commands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
