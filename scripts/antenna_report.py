#!/usr/bin/env python3
"""Every gate's cumulative antenna ratio in a level's database, from OpenROAD's verbose antenna report."""

import argparse
import itertools
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_RATIO = 200.0
DEFAULT_MAX = 196.0
WORST = 10

NET = re.compile(r"^Net: (\S+)$")
PIN = re.compile(r"^  Pin: +(\S+) \((\S+)\)$")
LAYER = re.compile(r"^    Layer: (\S+)$")
RATIO = re.compile(r"^      (Partial|Cumulative) area ratio: +(-?[0-9.]+|nan|inf)$")
REQUIRED = re.compile(r"^      Required ratio: +(-?[0-9.]+) \((Gate area|Side area|Cumulative area|"
                      r"Cumulative side area)\) ?(\(VIOLATED\))?$")
COUNTS = re.compile(r"^antenna-report: (\d+) wired signal nets$")
FOUND = re.compile(r"^\[INFO ANT-0002\] Found (\d+) net violations\.$")


class ReportError(Exception):
    pass


def fail(message):
    print(f"antenna-report: FAIL: {message}")
    sys.exit(1)


def judge(lines, source):
    """Each gate's worst scaled cumulative ratio: {(net, pin): (scaled, cumulative, required, layer, master)}, with
    the nets listed, the nets with a VIOLATED mark and the lowest non-zero required ratio."""
    gates = {}
    nets = 0
    violated = set()
    lowest = None
    net = pin = master = layer = None
    pending = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = RATIO.match(line)
        if match:
            if pending is not None:
                raise ReportError(f"{source}:{number}: a ratio without its required ratio before it: {line.strip()}")
            if layer is None:
                raise ReportError(f"{source}:{number}: a ratio outside a layer: {line.strip()}")
            pending = (match.group(1), float(match.group(2)))
            continue
        match = REQUIRED.match(line)
        if match:
            if pending is None:
                raise ReportError(f"{source}:{number}: a required ratio without its ratio: {line.strip()}")
            kind, value = pending
            pending = None
            required = float(match.group(1))
            rule = match.group(2)
            if match.group(3):
                violated.add(net)
            if (kind == "Cumulative") != rule.startswith("Cumulative"):
                raise ReportError(f"{source}:{number}: a {kind.lower()} ratio paired with the {rule} rule")
            if rule != "Cumulative area" or required == 0.0:
                continue
            if value != value or value in (float("inf"), float("-inf")):
                raise ReportError(f"{source}:{number}: the cumulative ratio of {pin} on {net} is {value}")
            # The required ratio is the kit's 200 for a gate alone and grows with the diffusion on the net, so each
            # ratio is scaled to 200 before the limit, which check_antennas itself holds with no margin.
            lowest = required if lowest is None else min(lowest, required)
            scaled = KIT_RATIO * value / required
            key = (net, pin)
            if key not in gates or scaled > gates[key][0]:
                gates[key] = (scaled, value, required, layer, master)
            continue
        if pending is not None:
            raise ReportError(f"{source}:{number}: the {pending[0].lower()} ratio before this line has no required "
                              f"ratio: {line.strip()}")
        match = LAYER.match(line)
        if match:
            if pin is None:
                raise ReportError(f"{source}:{number}: a layer outside a pin: {line.strip()}")
            layer = match.group(1)
            continue
        match = PIN.match(line)
        if match:
            if net is None:
                raise ReportError(f"{source}:{number}: a pin outside a net: {line.strip()}")
            pin, master = match.groups()
            layer = None
            continue
        match = NET.match(line)
        if match:
            net = match.group(1)
            pin = master = layer = None
            nets += 1
            continue
        raise ReportError(f"{source}:{number}: unparsed line: {line.strip()}")
    if pending is not None:
        raise ReportError(f"{source}: the report ends inside a layer of {pin} on {net}, so it is cut")
    return gates, nets, violated, lowest


def read_log(path):
    """The wired nets that the check's Tcl counted and the net violations that check_antennas found."""
    wired = found = None
    try:
        for line in open(path, errors="replace"):
            line = line.rstrip("\n")
            match = COUNTS.match(line)
            if match:
                wired = int(match.group(1))
            match = FOUND.match(line)
            if match:
                found = int(match.group(1))
    except OSError as error:
        raise ReportError(f"the log {path} cannot be read: {error}")
    if wired is None:
        raise ReportError(f"the log {path} has no count of wired nets")
    if found is None:
        raise ReportError(f"the log {path} has no count of net violations from check_antennas (ANT-0002)")
    return wired, found


def verdict(gates, nets, violated, lowest, wired, found, limit, source):
    """The problems of one report, and the worst gates for the reader."""
    problems = []
    if nets == 0:
        problems.append(f"{source} lists no net")
    if nets != wired:
        problems.append(f"{source} lists {nets} nets, but the database has {wired} wired signal nets")
    if len(violated) != found:
        problems.append(f"{source} marks {len(violated)} nets VIOLATED, but check_antennas counted {found}")
    if lowest is None:
        problems.append(f"{source} gives no cumulative-area rule")
    elif lowest != KIT_RATIO:
        problems.append(f"the lowest required cumulative ratio in {source} is {lowest:g}, not the kit's "
                        f"{KIT_RATIO:g}, so the scaling needs review")
    worst = sorted(gates.items(), key=lambda gate: -gate[1][0])
    over = [gate for gate in worst if gate[1][0] > limit]
    for (net, pin), (scaled, value, required, layer, master) in over:
        problems.append(f"{pin} ({master}) on {net}: {scaled:.2f} over {limit:g} on {layer} "
                        f"(cumulative {value:.2f} against {required:g})")
    return problems, worst, over


def report(gates, nets, worst, over, limit):
    print(f"antenna-report: {nets} nets, {len(gates)} gates with a cumulative-area rule, {len(over)} over {limit:g}")
    print(f"antenna-report: worst {min(WORST, len(worst))} gates, as 200 x cumulative / required:")
    for rank, ((net, pin), (scaled, value, required, layer, master)) in enumerate(worst[:WORST], 1):
        print(f"antenna-report: {rank:3d}. {scaled:7.2f}  {pin} ({master}) on {net}, {layer}, "
              f"cumulative {value:.2f} against {required:g}")


def run_openroad(odb, work, level, timeout, threads):
    """check_antennas on the database; the verbose report goes to a file, the log keeps the tool's messages."""
    report_path = os.path.join(work, f"{level}_antennas.rpt")
    log = os.path.join(work, f"{level}_antennas.log")
    script = os.path.join(work, "check_antennas.tcl")
    for path in (report_path, log):
        if os.path.exists(path):
            os.remove(path)
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{odb}}}
set wired 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}} && [$net getWire] ne "NULL"}} {{
    incr wired
  }}
}}
puts "antenna-report: $wired wired signal nets"
check_antennas -verbose -report_file {{{report_path}}}
puts "antenna-report: check_antennas done"
""")
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", script]
    print("antenna-report: " + " ".join(command))
    # The tool prints the verbose report to its log as well, which would double a file of over 100 MB, so only
    # its messages are kept.
    done = False
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            if not line.startswith(" ") and not line.startswith("Net: ") and line.strip():
                handle.write(line)
            done = done or line.startswith("antenna-report: check_antennas done")
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        fail(f"openroad did not end within {timeout} s (log {log})")
    if process.returncode != 0 or not done:
        fail(f"openroad ended with exit status {process.returncode} before the report was written (log {log})")
    if not os.path.isfile(report_path):
        fail(f"check_antennas wrote no report {report_path}")
    return report_path, log


def judge_file(report_path, log, limit):
    wired, found = read_log(log)
    with open(report_path, errors="replace") as handle:
        gates, nets, violated, lowest = judge(handle, report_path)
    return gates, nets, verdict(gates, nets, violated, lowest, wired, found, limit, report_path)


# self-test: the report of a real run, judged again with a lower limit, cut at a net and inside a layer, and with
# one line garbled
def self_test(report_path, log, limit, worst):
    wired, found = read_log(log)
    total = sum(1 for _ in open(report_path, errors="replace"))
    net_lines = [number for number, line in enumerate(open(report_path, errors="replace")) if line.startswith("Net: ")]
    middle = net_lines[len(net_lines) // 2]
    inside = next(number for number, line in enumerate(open(report_path, errors="replace"))
                  if number > middle and "area ratio" in line)
    lower = round(worst - 1.0, 2)

    def lines(stop=None, garble=None):
        with open(report_path, errors="replace") as handle:
            for number, line in enumerate(itertools.islice(handle, stop)):
                yield "      Cumulative area ratio = 12.5\n" if number == garble else line

    cases = [
        (f"limit {lower:g}, under the worst gate", lambda: lines(), lower, "over"),
        (f"cut before net line {middle + 1} of {total}", lambda: lines(middle), limit, "nets, but the database"),
        (f"cut inside a layer at line {inside + 1}", lambda: lines(inside + 1), limit, "cut"),
        (f"line {inside + 1} garbled", lambda: lines(garble=inside), limit, "unparsed line"),
    ]
    problems = []
    for name, source, case_limit, words in cases:
        try:
            gates, nets, violated, lowest = judge(source(), report_path)
            found_problems = verdict(gates, nets, violated, lowest, wired, found, case_limit, report_path)[0]
        except ReportError as error:
            found_problems = [str(error)]
        if not found_problems:
            problems.append(f"{name}: passed")
        elif not any(words in problem for problem in found_problems):
            problems.append(f"{name}: failed for another reason: {found_problems[0]}")
        print(f"antenna-report: self-test {name}: FAIL as expected: {found_problems[0]}"
              + (f" (and {len(found_problems) - 1} more)" if len(found_problems) > 1 else ""))
    for problem in problems:
        print(f"antenna-report: self-test {problem}")
    if problems:
        fail(f"self-test: {len(problems)} bad reports were not caught")
    print(f"antenna-report: PASS: self-test, all {len(cases)} bad reports fail")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["head_group", "verifier"])
    parser.add_argument("--odb", help="database to check, with check_antennas run on it")
    parser.add_argument("--report", help="a verbose report already written, in place of --odb")
    parser.add_argument("--log", help="the check's log beside --report, with the counts to hold it against")
    parser.add_argument("--max", type=float, default=DEFAULT_MAX, help="highest scaled ratio that passes")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/antenna_report"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="judge bad copies of the report, which must fail")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if arguments.report:
        if not arguments.log:
            fail("a report needs the log of its run (--log), to tell a cut report from a whole one")
        for path in (arguments.report, arguments.log):
            if not os.path.isfile(path):
                fail(f"{path} does not exist")
        report_path, log = arguments.report, arguments.log
    else:
        if not arguments.odb or not os.path.isfile(arguments.odb):
            fail(f"the database {arguments.odb} does not exist")
        print(f"antenna-report: {arguments.level} from {arguments.odb}")
        report_path, log = run_openroad(os.path.abspath(arguments.odb), os.path.abspath(arguments.work),
                                        arguments.level, arguments.timeout, arguments.threads)
    try:
        gates, nets, (problems, worst, over) = judge_file(report_path, log, arguments.max)
    except ReportError as error:
        fail(str(error))
    report(gates, nets, worst, over, arguments.max)
    if arguments.self_test:
        if not worst:
            fail("self-test: the report has no gate to judge")
        self_test(report_path, log, arguments.max, worst[0][1][0])
        return
    for problem in problems:
        print(f"antenna-report: {problem}")
    if problems:
        others = len(problems) - len(over)
        fail(f"{len(over)} gate{'' if len(over) == 1 else 's'} over {arguments.max:g}"
             + (f" and {others} other problem{'' if others == 1 else 's'}" if others else "") + f" in {report_path}")
    print(f"antenna-report: PASS: every gate of {arguments.level} at or under {arguments.max:g} of the kit's "
          f"{KIT_RATIO:g} (worst {worst[0][1][0]:.2f}), {nets} nets in {report_path}")


if __name__ == "__main__":
    main()
