#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
import eco_compare  # noqa: E402
from eco_compare import TraceError  # noqa: E402

# Both trees take release 1.4's patched bench, models and cases beside their own RTL, unless
# the grade's side is given its own.
TREE_PARTS = ["tb", "model", "tests/cases"]
LABELS = ["release_1_4", "grade_900"]
# The grade changes the IDCODE, so tdo may differ once an IDCODE is shifted out. Release 1.4's
# bench then stops on the grade's RTL, and the pins are compared up to the end of that run.
APART = ["tdo"]


# JUDGEMENT OF ONE RUN
def at_time(time_ps, cycle=None):
    shown = f"{time_ps / 1000:,.3f} ns"
    return f"clk cycle {cycle:,} ({shown})" if cycle is not None else shown


def judge(name, result):
    """Returns (ok, line)."""
    first = result["first_difference"]
    tdo = result["apart"]["tdo"]
    ends = result["end_ps"]
    reads = result["idcode_reads"][0]
    verdicts = result["verdicts"]
    bench = f"bench 1.4 {verdicts[0]}, grade {verdicts[1]}"
    if result.get("fail_line"):
        bench += f": {result['fail_line']}"
    common_end = min(ends)
    problems = []

    if verdicts[0] != "PASS":
        problems.append("release 1.4's bench fails on release 1.4's RTL")
    if first is not None and first["time_ps"] <= common_end:
        shown = ", ".join(f"{p['port']} {p[LABELS[0]]} -> {p[LABELS[1]]}" for p in first["ports"][:4])
        if len(first["ports"]) > 4:
            shown += f" and {len(first['ports']) - 4} more"
        problems.append(f"differs from {at_time(first['time_ps'], first['clk_cycle'])}: {shown}")
    if tdo is not None and tdo["time_ps"] > common_end:
        tdo = None
    if tdo is not None:
        if not reads:
            problems.append(f"tdo differs from {at_time(tdo['time_ps'], tdo['clk_cycle'])} with no IDCODE read")
        elif tdo["time_ps"] < reads[0][0]:
            problems.append(f"tdo differs from {at_time(tdo['time_ps'], tdo['clk_cycle'])}, before the first "
                            f"IDCODE read at {at_time(reads[0][0], reads[0][1])}")
    if ends[0] < ends[1]:
        problems.append(f"release 1.4's run ends first, at {at_time(ends[0])}")
    elif ends[1] < ends[0] and (tdo is None or tdo["time_ps"] > ends[1]):
        problems.append(f"the grade's run ends at {at_time(ends[1])} with no difference on tdo before")
    elif ends[1] == ends[0] and verdicts[1] != "PASS":
        problems.append("the grade's bench fails on pins equal to release 1.4's")

    if problems:
        return False, f"{name}: {'; '.join(problems)}; FAIL ({bench})"
    if tdo is None:
        return True, f"{name}: equal at every pin, {result['clk_cycles']:,} clk cycles ({bench})"
    after = (tdo["time_ps"] - reads[0][0]) / 1000
    line = (f"{name}: tdo differs from {at_time(tdo['time_ps'], tdo['clk_cycle'])}, "
            f"{after:,.0f} ns into the first IDCODE read ({tdo[LABELS[0]]} -> {tdo[LABELS[1]]})")
    if ends[1] < ends[0]:
        line += (f"; every other pin equal until the grade's run stops at {ends[1] / 1e6:,.2f} us "
                 f"of {ends[0] / 1e6:,.2f} us")
    else:
        line += "; every other pin equal to the end"
    return True, f"{line} ({bench})"


# TREES AND RUNS
def make_tree(source, rtl, tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    shutil.copytree(rtl, os.path.join(tree, "rtl"))
    for part in TREE_PARTS:
        shutil.copytree(os.path.join(source, part), os.path.join(tree, part))


def fail_line(log):
    for line in open(log, errors="replace"):
        if line.startswith("BENCH FAIL"):
            return line.strip()[:160]
    return None


def one_run(args, sides, name, plusargs, ports, idcode_ir):
    result_file = os.path.join(args.out, "compare", f"{name}.json")
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            traces = list(pool.map(lambda side: eco_compare.simulate(
                side[0], side[1], side[2], name, plusargs.replace(*side[3]), cwd=args.checkout,
                period_ns=args.period), sides))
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
    result["fail_line"] = fail_line(os.path.join(sides[1][2], f"{name}.log"))
    ok, line = judge(name, result)
    result["ok"] = ok
    result["line"] = line
    json.dump(result, open(result_file, "w"), indent=1)
    return ok, line


def run(args):
    args.checkout = os.path.realpath(args.checkout)
    args.out = os.path.realpath(args.out)
    source = os.path.realpath(args.ref_src)
    grade_source = os.path.realpath(args.grade_src or args.ref_src)
    grade_rtl = os.path.realpath(args.grade_rtl)
    for folder, rule in ((os.path.join(source, "rtl"), "make eco-sources"), (grade_rtl, "make grade-sources")):
        if not os.path.isfile(os.path.join(folder, "rglru_top.sv")):
            sys.exit(f"{folder}: no rglru_top.sv ({rule} first)")
    os.makedirs(os.path.join(args.out, "compare"), exist_ok=True)
    ref_build = os.path.realpath(args.ref_build or os.path.join(args.out, LABELS[0]))
    # Plusargs that name a file of release 1.4's sources name the grade's own on its side
    sides = []
    renamed = tuple(os.path.relpath(os.path.abspath(folder), args.checkout) + "/"
                    for folder in (args.ref_src, args.grade_src or args.ref_src))
    for label, side_source, rtl, build_dir, rename in zip(
            LABELS, (source, grade_source), (os.path.join(source, "rtl"), grade_rtl),
            (ref_build, os.path.join(args.out, LABELS[1])), (("", ""), renamed)):
        tree = os.path.join(build_dir, "tree")
        make_tree(side_source, rtl, tree)
        os.makedirs(os.path.join(args.out, label), exist_ok=True)
        sides.append((tree, os.path.join(build_dir, "obj"), os.path.join(args.out, label), rename))

    # Every port of the design, the same in both, traced under its own name
    ports = eco_compare.module_ports(os.path.join(sides[0][0], "rtl/rglru_top.sv"), "rglru_top")
    ports_new = eco_compare.module_ports(os.path.join(sides[1][0], "rtl/rglru_top.sv"), "rglru_top")
    if ports != ports_new or not ports:
        sys.exit(f"the ports of rglru_top differ: {ports} and {ports_new}")
    for side in sides:
        connections = eco_compare.instance_connections(os.path.join(side[0], "tb/rglru_tb.sv"), "rglru_top", "dut")
        for port in ports:
            if connections.get(port) != port:
                sys.exit(f"{side[0]}/tb/rglru_tb.sv: port {port} of the design is connected to "
                         f"{connections.get(port)!r}, not to a bench signal of its name")
    missing = set(APART) - set(ports)
    if missing:
        sys.exit(f"rglru_top has no port {', '.join(sorted(missing))}")
    tap = open(os.path.join(sides[0][0], "rtl/tap_ctrl.sv")).read()
    match = re.search(r"IR_IDCODE\s*=\s*(\d+)'b([01_]+)", tap)
    if not match:
        sys.exit("rtl/tap_ctrl.sv: no IR_IDCODE")
    idcode_ir = match.group(2).replace("_", "").zfill(int(match.group(1)))
    print(f"{len(ports)} ports of rglru_top traced, and bist_req; IDCODE instruction {idcode_ir}; "
          f"clk at {args.period} ns")

    # Builds
    threads = max(1, args.jobs // 2)
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for message in pool.map(lambda side: eco_compare.build(side[0], side[1], threads), sides):
                print(message, flush=True)
    except RuntimeError as error:
        sys.exit(str(error))

    design = json.load(open(os.path.join(args.checkout, args.design)))
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = re.sub(r"^\+test=", "", plusargs).split()[0]
        if not args.runs or name in args.runs.split(","):
            runs.append((name, plusargs))
    unknown = set(filter(None, args.runs.split(","))) - {name for name, _ in runs}
    if unknown or not runs:
        sys.exit(f"no bench run {', '.join(sorted(unknown))} in {args.design}" if unknown else "no bench run")
    with open(os.path.join(args.out, "runs.txt"), "w") as listing:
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
    failed = sum(1 for line in lines if "FAIL" in line.split(" (bench")[0])
    equal = sum(1 for line in lines if ": equal at every pin" in line)
    summary = (f"{len(lines)} runs: {equal} equal at every pin, {len(lines) - equal - failed} differ only on tdo "
               f"from an IDCODE read, {failed} fail")
    verdict = "PORT COMPARE " + ("FAIL" if status else "PASS")
    print(summary)
    print(verdict)
    with open(os.path.join(args.out, "summary.txt"), "w") as out_file:
        out_file.write("\n".join(lines + [summary, verdict]) + "\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--checkout", required=True)
    run_parser.add_argument("--ref-src", required=True, help="release 1.4's patched sources")
    run_parser.add_argument("--grade-rtl", required=True)
    run_parser.add_argument("--grade-src", default="", help="the grade's sources, whose bench then runs its side")
    run_parser.add_argument("--design", required=True, help="design file whose bench plusargs are run")
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--ref-build", default="", help="tree and build of release 1.4's side, to share one")
    run_parser.add_argument("--period", default="1.25")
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
        result = eco_compare.compare(args.ref, args.new, args.ports.split(","), args.idcode_ir, apart=APART,
                                     labels=LABELS)
    except TraceError as error:
        sys.exit(str(error))
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
