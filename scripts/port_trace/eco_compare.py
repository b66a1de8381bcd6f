#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.realpath(__file__))
TRACE_TOP = os.path.join(HERE, "trace_top.sv")
TRACE_CONFIG = os.path.join(HERE, "bench_scope.vlt")
# Both trees take release 1.3's bench, models and cases beside their own RTL.
TREE_PARTS = ["tb", "model", "tests/cases", "design.json"]
SIDES = ["release_1_3", "release_1_4"]
DECAY_DATA_ADDR = 0x014
BIST_REQ = "trace_top.bist_req"
# A decay write counts as meeting BIST only if bist_req is high at its address phase and
# at the next three hclk edges. The core decides on the write about five clk cycles after
# the address phase (one hclk cycle to raise the request, two clk cycles to synchronize it,
# one to take it), and a BIST that ends sooner lets the write through in both releases. A
# write just ahead of the BIST start can still be refused but is not counted, so the run
# fails and is looked at by hand.
CROSSING_HCLK_EDGES = 3
RUN_TIMEOUT_S = 600


class TraceError(Exception):
    pass


# VCD READING
class Vcd:
    """Value changes of the bench's signals and the wrapper's, one time step at a time."""

    def __init__(self, path, wanted):
        self.path = path
        self.codes = {}       # code -> names of wanted signals
        self.widths = {}
        self.names = set()
        self.last_time = None
        try:
            self.file = open(path)
        except OSError as error:
            raise TraceError(f"{path}: {error.strerror}")
        scope = []
        for number, line in enumerate(self.file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if scope == ["trace_top", "tb"]:
                    name = words[4]
                elif scope == ["trace_top"]:
                    name = "trace_top." + words[4]
                else:
                    continue
                self.names.add(name)
                if name in wanted:
                    self.codes.setdefault(words[3], []).append(name)
                    self.widths[name] = int(words[2])
            elif words[0] == "$enddefinitions":
                self.line = number
                break
        else:
            raise TraceError(f"{path}: no end of the definitions")

    def steps(self):
        """Yields (time in ps, [(name, value)]) for each time step, values normalized."""
        time = None
        changes = []
        codes = self.codes
        for line in self.file:
            self.line += 1
            if not line.strip():
                continue
            kind = line[0]
            try:
                if kind == "#":
                    if time is not None and changes:
                        yield time, changes
                    time = int(line[1:])
                    self.last_time = time
                    changes = []
                    continue
                if kind in "bB":
                    value, code = line[1:].split()
                    value = value.lower().lstrip("0") or "0"
                elif kind in "rR":
                    value, code = line[1:].split()
                elif kind in "01xzXZ":
                    value, code = kind.lower(), line[1:].strip()
                    if not code:
                        raise ValueError
                elif line.split()[0] in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise TraceError(f"{self.path}, line {self.line}: not a value change: {line.strip()[:60]}")
            if time is None:
                raise TraceError(f"{self.path}, line {self.line}: value change before the first time")
            for name in codes.get(code, ()):
                changes.append((name, value))
        if time is not None and changes:
            yield time, changes
        self.file.close()


def show(value, width):
    if width == 1 or not re.fullmatch(r"[01]+", value):
        return value
    return f"{int(value, 2):0{(width + 3) // 4}x}"


# ACCESSES THAT MAY CHANGE THE PORTS
TAP_NEXT = {
    # state: (next with tms 0, next with tms 1)
    "TLR": ("RTI", "TLR"), "RTI": ("RTI", "SELDR"), "SELDR": ("CAPDR", "SELIR"),
    "CAPDR": ("SHDR", "EX1DR"), "SHDR": ("SHDR", "EX1DR"), "EX1DR": ("PADR", "UPDR"),
    "PADR": ("PADR", "EX2DR"), "EX2DR": ("SHDR", "UPDR"), "UPDR": ("RTI", "SELDR"),
    "SELIR": ("CAPIR", "TLR"), "CAPIR": ("SHIR", "EX1IR"), "SHIR": ("SHIR", "EX1IR"),
    "EX1IR": ("PAIR", "UPIR"), "PAIR": ("PAIR", "EX2IR"), "EX2IR": ("SHIR", "UPIR"),
    "UPIR": ("RTI", "SELDR"),
}


def bits(value):
    return re.fullmatch(r"[01]+", value or "") is not None


class Watch:
    """Follows one trace for decay writes that meet BIST and for IDCODE reads."""

    def __init__(self, idcode_ir):
        self.idcode_ir = idcode_ir          # instruction bits, MSB first
        self.width = len(idcode_ir)
        self.state = None                   # TAP state, None until known
        self.ones = 0                       # consecutive tck edges with tms high
        self.ir = None
        self.ir_shift = None
        self.captured = False               # Capture-DR with IDCODE, not yet shifted
        self.waiting = []                   # decay writes still crossing, [time, cycle, edges]
        self.bist_writes = []               # (time, cycle) of address phases
        self.idcode_reads = []              # (time, cycle) of the first Shift-DR after each capture

    def hclk_edge(self, time, cycle, pins):
        busy = pins.get(BIST_REQ) == "1"
        crossing = []
        for write in self.waiting:
            if not busy:
                continue
            write[2] += 1
            if write[2] == CROSSING_HCLK_EDGES:
                self.bist_writes.append((write[0], write[1]))
            else:
                crossing.append(write)
        self.waiting = crossing

        if not busy or pins.get("hresetn") != "1":
            return
        if pins.get("hsel") != "1" or pins.get("hready") != "1" or pins.get("hwrite") != "1":
            return
        htrans, haddr, hsize = pins.get("htrans"), pins.get("haddr"), pins.get("hsize")
        if not (bits(htrans) and bits(haddr) and bits(hsize)):
            return
        if (int(htrans, 2) & 2) and int(haddr, 2) == DECAY_DATA_ADDR and int(hsize, 2) == 2:
            self.waiting.append([time, cycle, 0])

    def tap_reset(self):
        self.state = "TLR"
        self.ir = self.idcode_ir
        self.captured = False

    def tck_edge(self, time, cycle, pins):
        if pins.get("trst_n") != "1":
            self.tap_reset()
            return
        tms = pins.get("tms")
        tdi = pins.get("tdi")
        if tms not in ("0", "1"):
            self.state = None
            self.ones = 0
            return
        self.ones = self.ones + 1 if tms == "1" else 0
        state = self.state
        if state is None:
            # Five edges with tms high reach Test-Logic-Reset from any state.
            if self.ones >= 5:
                self.tap_reset()
            return

        # Registers take their values from the state before the edge.
        if state == "CAPIR":
            self.ir_shift = "0" * (self.width - 1) + "1"
        elif state == "SHIR" and self.ir_shift is not None:
            self.ir_shift = (tdi if tdi in ("0", "1") else "x") + self.ir_shift[:-1]
        if state == "TLR":
            self.ir = self.idcode_ir
        elif state == "UPIR":
            self.ir = self.ir_shift
        self.state = TAP_NEXT[state][tms == "1"]
        if self.state == "CAPDR":
            self.captured = self.ir == self.idcode_ir
        elif self.state == "SHDR" and self.captured:
            self.idcode_reads.append((time, cycle))
            self.captured = False

    def after_step(self, pins):
        if pins.get("trst_n") == "0":
            self.tap_reset()


def compare(ref_path, new_path, ports, idcode_ir, apart=(), labels=SIDES):
    """Ports in apart are compared on their own, each with its first difference under "apart"."""
    port_set = set(ports) - set(apart)
    wanted = set(ports) | {BIST_REQ}
    ref = Vcd(ref_path, wanted)
    new = Vcd(new_path, wanted)
    for vcd in (ref, new):
        missing = wanted - vcd.names
        if missing:
            raise TraceError(f"{vcd.path}: no trace of {', '.join(sorted(missing))}")
    widths = ref.widths
    pins = [{}, {}]
    watches = [Watch(idcode_ir), Watch(idcode_ir)]
    clk_cycles = 0
    first = None
    first_apart = {port: None for port in apart}
    streams = [ref.steps(), new.steps()]
    heads = [next(stream, None) for stream in streams]
    while heads[0] is not None or heads[1] is not None:
        time = min(head[0] for head in heads if head is not None)
        touched = set()
        for side in (0, 1):
            changes = []
            while heads[side] is not None and heads[side][0] == time:
                changes.extend(heads[side][1])
                heads[side] = next(streams[side], None)
            if not changes:
                continue
            state = pins[side]
            watch = watches[side]
            new_values = dict(changes)

            # Cycles count the rising clk edges up to and including this time step.
            if side == 0 and new_values.get("clk") == "1" and state.get("clk") == "0":
                clk_cycles += 1

            # Edges are judged on the values before the time step.
            if new_values.get("hclk") == "1" and state.get("hclk") == "0":
                watch.hclk_edge(time, clk_cycles, state)
            if new_values.get("tck") == "1" and state.get("tck") == "0":
                watch.tck_edge(time, clk_cycles, state)
            state.update(new_values)
            watch.after_step(state)
            touched.update(new_values)
        if first is None:
            differ = sorted(port for port in touched & port_set if pins[0].get(port) != pins[1].get(port))
            if differ:
                first = {
                    "time_ps": time,
                    "clk_cycle": clk_cycles,
                    "ports": [{"port": port, labels[0]: show(pins[0].get(port, "?"), widths[port]),
                               labels[1]: show(pins[1].get(port, "?"), widths[port])} for port in differ],
                }
        for port in apart:
            if first_apart[port] is None and port in touched and pins[0].get(port) != pins[1].get(port):
                first_apart[port] = {"time_ps": time, "clk_cycle": clk_cycles,
                                     labels[0]: show(pins[0].get(port, "?"), widths[port]),
                                     labels[1]: show(pins[1].get(port, "?"), widths[port])}
    if ref.last_time is None or new.last_time is None:
        raise TraceError("a trace holds no time step")
    result = {
        "end_ps": [ref.last_time, new.last_time],
        "clk_cycles": clk_cycles,
        "first_difference": first,
        "bist_writes": [watch.bist_writes for watch in watches],
        "idcode_reads": [watch.idcode_reads for watch in watches],
    }
    if apart:
        result["apart"] = first_apart
    return result


# JUDGEMENT OF ONE RUN
def at(event):
    return f"clk cycle {event[1]} ({event[0] / 1000:.3f} ns)"


def judge(name, result):
    """Returns (ok, line)."""
    first = result["first_difference"]
    verdicts = result["verdicts"]
    bench = f"bench 1.3 {verdicts[0]}, 1.4 {verdicts[1]}"

    # Up to the first difference the pins are equal, so release 1.3's trace is read.
    events = []
    writes = result["bist_writes"][0]
    reads = result["idcode_reads"][0]
    if writes:
        events.append((writes[0], "DECAY_DATA write during BIST", len(writes)))
    if reads:
        events.append((reads[0], "IDCODE read", len(reads)))
    events.sort()
    seen = "; ".join(f"{count} {kind}(s), first at {at(event)}" for event, kind, count in events)
    seen = seen or "no DECAY_DATA write during BIST, no IDCODE read"

    if first is None:
        return True, f"{name}: equal ({seen}; {bench})"
    shown = ", ".join(f"{p['port']} {p[SIDES[0]]} -> {p[SIDES[1]]}" for p in first["ports"][:4])
    if len(first["ports"]) > 4:
        shown += f" and {len(first['ports']) - 4} more"
    where = f"differs from {at((first['time_ps'], first['clk_cycle']))}: {shown}"
    if not events:
        return False, f"{name}: {where}; FAIL: {seen} in the trace ({bench})"
    event, kind, _ = events[0]
    if first["time_ps"] < event[0]:
        return False, f"{name}: {where}; FAIL: before the first {kind} at {at(event)} ({bench})"
    return True, f"{name}: {where}; allowed by the {kind} at {at(event)} ({seen}; {bench})"


# TREES, BUILDS AND RUNS
def make_tree(checkout, rtl, tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    shutil.copytree(rtl, os.path.join(tree, "rtl"))
    for part in TREE_PARTS:
        source = os.path.join(checkout, part)
        target = os.path.join(tree, part)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(source, target)


def build_command(obj, threads):
    return ["verilator", "--binary", "--timing", "--trace", "-j", str(threads), "-Wno-fatal",
            "--top-module", "trace_top", TRACE_CONFIG, "-f", "tb/bench.f", TRACE_TOP, "--Mdir", obj]


def build(tree, obj, threads):
    """Builds the bench of tree unless the same sources and command built obj."""
    command = build_command(obj, threads)
    stamp = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    stamp.update((version + " ".join(command[:-1])).encode())
    with open(os.path.join(tree, "tb/bench.f")) as listing:
        files = [line.strip() for line in listing if line.strip()]
    for path in [os.path.join(tree, f) for f in files] + [TRACE_TOP, TRACE_CONFIG]:
        with open(path, "rb") as source:
            stamp.update(path.encode() + b"\0" + source.read())
    stamp = stamp.hexdigest()
    stamp_file = os.path.join(obj, "inputs.sha256")
    binary = os.path.join(obj, "Vtrace_top")
    if os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
        return f"{tree}: bench up to date"
    if os.path.exists(obj):
        shutil.rmtree(obj)
    log = os.path.join(os.path.dirname(obj), "build.log")
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=tree, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as out:
            tail = "".join(out.readlines()[-15:])
        raise RuntimeError(f"build of {tree} failed, log {log}:\n{tail}")
    with open(stamp_file, "w") as out:
        out.write(stamp)
    return f"{tree}: bench built"


def module_ports(path, module):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(rf"\bmodule\s+{module}\b[^(]*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no header of module {module}")
    return re.findall(r"\b(?:input|output|inout)\b[^,;]*?(\w+)\s*(?:,|$)", header.group(1).strip())


def instance_connections(path, module, instance):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = re.search(rf"\b{module}\s+{instance}\s*\((.*?)\);", text, re.S)
    if not body:
        sys.exit(f"{path}: no instance {instance} of {module}")
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body.group(1)))


def verdict(log):
    for line in open(log, errors="replace"):
        match = re.match(r"BENCH (PASS|FAIL)", line)
        if match:
            return match.group(1)
    return None


def simulate(tree, obj, out, name, plusargs, cwd=None, period_ns="1.25"):
    vcd = os.path.join(out, f"{name}.vcd")
    log = os.path.join(out, f"{name}.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    with open(log, "w") as stream:
        try:
            subprocess.run([os.path.join(obj, "Vtrace_top")] + plusargs.split() + [f"+period_ns={period_ns}", f"+trace={vcd}"],
                           cwd=cwd or tree, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise TraceError(f"{name} on {os.path.basename(out)}: no end after {RUN_TIMEOUT_S} s, log {log}")
    result = verdict(log)
    if result is None:
        raise TraceError(f"{name} on {os.path.basename(out)}: the bench gave no verdict, log {log}")
    return vcd, result


def one_run(args, sides, name, plusargs, ports, idcode_ir):
    result_file = os.path.join(args.out, "compare", f"{name}.json")
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            traces = list(pool.map(lambda side: simulate(*side, name, plusargs), sides))
        # The comparison runs in a process of its own, so that two can run at once.
        compared = subprocess.run([sys.executable, os.path.realpath(__file__), "compare", traces[0][0], traces[1][0],
                                   "--ports", ",".join(ports), "--idcode-ir", idcode_ir, "--json", result_file],
                                  capture_output=True, text=True)
        if compared.returncode != 0:
            raise TraceError((compared.stderr.strip() or "comparison failed").splitlines()[-1])
        result = json.load(open(result_file))
    except TraceError as error:
        line = f"{name}: FAIL: {error}"
        json.dump({"ok": False, "line": line}, open(result_file, "w"), indent=1)
        return False, line
    result["verdicts"] = [traces[0][1], traces[1][1]]
    ok, line = judge(name, result)
    result["ok"] = ok
    result["line"] = line
    json.dump(result, open(result_file, "w"), indent=1)
    return ok, line


def run(args):
    checkout = os.path.realpath(args.checkout)
    out = os.path.realpath(args.out)
    eco_rtl = os.path.realpath(args.eco_rtl)
    if not os.path.isfile(os.path.join(eco_rtl, "rglru_top.sv")):
        sys.exit(f"{eco_rtl}: no rglru_top.sv (make eco-sources first)")
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", *TREE_PARTS], cwd=checkout,
                             capture_output=True, text=True).stdout.strip()
    if changed:
        print(f"note: release 1.3's files differ from the commit in this checkout:\n{changed}")
    os.makedirs(os.path.join(out, "compare"), exist_ok=True)
    sides = []
    for label, rtl in zip(SIDES, (os.path.join(checkout, "rtl"), eco_rtl)):
        tree = os.path.join(out, label, "tree")
        make_tree(checkout, rtl, tree)
        sides.append((tree, os.path.join(out, label, "obj"), os.path.join(out, label)))

    # Every port of the design, the same in both releases, traced under its own name
    ports = module_ports(os.path.join(sides[0][0], "rtl/rglru_top.sv"), "rglru_top")
    ports_new = module_ports(os.path.join(sides[1][0], "rtl/rglru_top.sv"), "rglru_top")
    if ports != ports_new or not ports:
        sys.exit(f"the ports of rglru_top differ: {ports} and {ports_new}")
    connections = instance_connections(os.path.join(checkout, "tb/rglru_tb.sv"), "rglru_top", "dut")
    for port in ports:
        if connections.get(port) != port:
            sys.exit(f"tb/rglru_tb.sv: port {port} of the design is connected to {connections.get(port)!r}, "
                     "not to a bench signal of its name")
    tap = open(os.path.join(sides[0][0], "rtl/tap_ctrl.sv")).read()
    match = re.search(r"IR_IDCODE\s*=\s*(\d+)'b([01_]+)", tap)
    if not match:
        sys.exit("rtl/tap_ctrl.sv: no IR_IDCODE")
    idcode_ir = match.group(2).replace("_", "").zfill(int(match.group(1)))
    print(f"{len(ports)} ports of rglru_top traced, and bist_req; IDCODE instruction {idcode_ir}")

    # Builds
    threads = max(1, args.jobs // 2)
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for message in pool.map(lambda side: build(side[0], side[1], threads), sides):
                print(message)
    except RuntimeError as error:
        sys.exit(str(error))

    design = json.load(open(os.path.join(checkout, "design.json")))
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = re.sub(r"^\+test=", "", plusargs).split()[0]
        if not args.runs or name in args.runs.split(","):
            runs.append((name, plusargs))
    unknown = set(filter(None, args.runs.split(","))) - {name for name, _ in runs}
    if unknown or not runs:
        sys.exit(f"no bench run {', '.join(sorted(unknown))} in design.json" if unknown else "no bench run")
    with open(os.path.join(out, "runs.txt"), "w") as listing:
        listing.write("".join(plusargs + "\n" for _, plusargs in runs))

    # Runs, each with two simulations at once
    status = 0
    lines = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
        futures = [pool.submit(one_run, args, sides, name, plusargs, ports, idcode_ir) for name, plusargs in runs]
        for future in futures:
            ok, line = future.result()
            print(line, flush=True)
            lines.append(line)
            status |= not ok
    failed = sum(1 for line in lines if "FAIL:" in line)
    equal = sum(1 for line in lines if ": equal" in line)
    summary = (f"{len(lines)} runs: {equal} equal, {len(lines) - equal - failed} differ after a DECAY_DATA write "
               f"during BIST or an IDCODE read, {failed} fail")
    print(summary)
    print("PORT COMPARE " + ("FAIL" if status else "PASS"))
    with open(os.path.join(out, "summary.txt"), "w") as out_file:
        out_file.write("\n".join(lines + [summary, "PORT COMPARE " + ("FAIL" if status else "PASS")]) + "\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--checkout", required=True)
    run_parser.add_argument("--eco-rtl", required=True)
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--runs", default="")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("ref")
    compare_parser.add_argument("new")
    compare_parser.add_argument("--ports", required=True)
    compare_parser.add_argument("--idcode-ir", required=True)
    compare_parser.add_argument("--json", required=True)
    args = parser.parse_args()
    if args.command == "run":
        sys.exit(run(args))
    try:
        result = compare(args.ref, args.new, args.ports.split(","), args.idcode_ir)
    except TraceError as error:
        sys.exit(str(error))
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
