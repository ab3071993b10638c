#!/usr/bin/env python3
"""Stop-restart cases of the bench's stop runs, from their logs, as an RST table.

Writes doc/stop_restart_cases.rst; run it as make stop-restart-table RUN=NAME after the bench check
(signoff run signoff/verifier.toml --only design,bench) of the run NAME.
"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

RUNS = ("stop_rd", "stop_wr", "stop_all")
FIELDS = ("clocks", "mhz", "phase", "kind", "hold_ns", "missing_edges", "in_flight", "reading", "flagged", "cut",
          "graded_before_seen", "running", "running_graded", "running_lost", "running_aged", "running_wrong",
          "resume_cycles", "bound", "probes", "result")
CASE_LINE = re.compile(r"^CASE (?P<run>\S+) (?P<case>\d+) (?P<fields>.*)$")
FIGURE_LINE = re.compile(r"^FIGURE resume_cycles_max (-?\d+)$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)$")
NUMBERS = {"hold_ns", "missing_edges", "in_flight", "reading", "flagged", "cut", "graded_before_seen", "running",
           "running_graded", "running_lost", "running_aged", "running_wrong", "resume_cycles", "bound"}


class LogError(Exception):
    pass


def read_log(path, run):
    if not path.is_file():
        raise LogError(f"{path}: missing")
    cases = []
    figure = None
    verdict = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("CASE "):
            match = CASE_LINE.match(line)
            if not match:
                raise LogError(f"{path}:{number}: unreadable case line: {line.strip()}")
            pairs = dict(item.split("=", 1) for item in match.group("fields").split() if "=" in item)
            if tuple(pairs) != FIELDS or len(match.group("fields").split()) != len(FIELDS):
                raise LogError(f"{path}:{number}: case line without the fields {', '.join(FIELDS)}")
            if match.group("run") != run or int(match.group("case")) != len(cases):
                raise LogError(f"{path}:{number}: case {match.group('case')} of run {match.group('run')} out of order")
            for key in NUMBERS:
                if not re.fullmatch(r"-?\d+", pairs[key]):
                    raise LogError(f"{path}:{number}: {key} is not a number: {pairs[key]}")
                pairs[key] = int(pairs[key])
            if pairs["result"] not in ("pass", "FAIL"):
                raise LogError(f"{path}:{number}: result is {pairs['result']}")
            cases.append(pairs)
            continue
        found = FIGURE_LINE.match(line)
        if found:
            figure = int(found.group(1))
            continue
        ended = VERDICT_LINE.match(line)
        if ended:
            verdict = ended.group(1)

    if not cases:
        raise LogError(f"{path}: no case lines, so the bench did not report its stops")
    if figure is None:
        raise LogError(f"{path}: no FIGURE resume_cycles_max line")
    if figure != max(case["resume_cycles"] for case in cases):
        raise LogError(f"{path}: resume_cycles_max {figure} is not the longest case's")
    if verdict is None:
        raise LogError(f"{path}: no BENCH PASS or BENCH FAIL line, so the run did not finish")
    return cases, figure, verdict


def read_netlist_logs(folder, run):
    """Every log under the folder whose name holds test=RUN, each with its own case lines."""
    paths = sorted(path for path in folder.rglob("*.log") if f"test={run}" in path.name)
    if not paths:
        raise LogError(f"{folder}: no log of run {run}")
    return [(path, read_log(path, run)) for path in paths]


def stop_text(case):
    if case["kind"] == "after_last":
        return "1 edge, after a last byte" if case["missing_edges"] == 1 else f"{case['missing_edges']} edges, after a last byte"
    if case["kind"] == "decoding":
        return "1 edge, two pairs decoding"
    if case["kind"] == "reset_across":
        return f"{case['missing_edges']} edges, reset across"
    edges = "1 edge" if case["missing_edges"] == 1 else f"{case['missing_edges']} edges"
    if case["kind"] == "long":
        return f"{edges} ({case['hold_ns']:,} ns)"
    return edges


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def render(run_name, logs, netlist_run, netlists):
    header = ["Bench run", "Case", "Stopped", "MHz", "Phase", "Stop", "In flight (read)", "Flagged",
              "Running graded / stopped / aged", "Resume", "RTL", "Netlists"]
    rows = []
    for run, (cases, _, _) in logs.items():
        for number, case in enumerate(cases):
            netlist = "not run"
            if netlist_run:
                results = [found[0][number]["result"] for _, found in netlists[run]]
                netlist = "pass" if all(result == "pass" for result in results) else "FAIL"
                netlist = f"{netlist} ({len(results)})"
            rows.append([
                run,
                str(number),
                case["clocks"],
                case["mhz"].replace(">", " to "),
                case["phase"],
                stop_text(case),
                f"{case['in_flight']} ({case['reading']})",
                str(case["flagged"]),
                "-" if case["running"] == 0 else
                f"{case['running_graded']} / {case['running_lost']} / {case['running_aged']}",
                str(case["resume_cycles"]),
                case["result"],
                netlist,
            ])
    figures = ", ".join(f"{figure} in {run}" for run, (_, figure, _) in logs.items())
    verdicts = {verdict for _, _, verdict in logs.values()}
    ended = ("Every stop run ended with BENCH PASS" if verdicts == {"PASS"} else
             "Not every stop run passed: " + ", ".join(f"{run} BENCH {verdict}" for run, (_, _, verdict) in logs.items()))
    title = f"Stop-restart cases ({run_name})"
    text = (f"The RTL column is from the bench runs of {run_name}, one line per stop case as the bench prints it. "
            f"{ended}. The longest resume time is {max(figure for _, figure, _ in logs.values())} cycles "
            f"(resume_cycles_max: {figures}), against the bound of {next(iter(logs.values()))[0][0]['bound']}.")
    if netlist_run:
        text += (f" The netlist column is from the gate-level runs of {netlist_run}, a case passing only if it passed "
                 "in every one of them (their number in brackets).")
    else:
        text += (" The netlist column is filled from a named gate-level run of the bench by the same script "
                 "(--netlist-logs and --netlist-run); no such run is named here, so it reads not run.")
    command = f"make stop-restart-table RUN={run_name}"
    if netlist_run:
        command += f" NETLIST_LOGS=... NETLIST_RUN={netlist_run}"
    lines = [
        f".. Generated by '{command}' (scripts/stop_restart_table.py) from the stop runs' logs of the bench check; "
        "edit the script, not this file.",
        "",
        title,
        "^" * len(title),
        "",
    ]
    lines += textwrap.wrap(text, 120) + [""]
    lines += table(header, rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, required=True, help="folder holding run.test=stop_rd.log and the others")
    parser.add_argument("--run", required=True, help="name of the run that wrote the logs")
    parser.add_argument("--netlist-logs", type=Path, help="folder of a gate-level run's logs, searched for each run")
    parser.add_argument("--netlist-run", help="name of that gate-level run")
    parser.add_argument("--output", type=Path, default=Path("doc/stop_restart_cases.rst"))
    options = parser.parse_args()

    try:
        if bool(options.netlist_logs) != bool(options.netlist_run):
            raise LogError("--netlist-logs and --netlist-run go together")
        logs = {run: read_log(options.logs / f"run.test={run}.log", run) for run in RUNS}
        netlists = {}
        if options.netlist_logs:
            for run in RUNS:
                netlists[run] = read_netlist_logs(options.netlist_logs, run)
                for path, (cases, _, _) in netlists[run]:
                    if [case["clocks"] + case["kind"] for case in cases] != \
                            [case["clocks"] + case["kind"] for case in logs[run][0]]:
                        raise LogError(f"{path}: other cases than the RTL run's")
    except LogError as error:
        print(f"stop-restart-table: FAIL: {error}")
        return 1

    options.output.write_text(render(options.run, logs, options.netlist_run, netlists))
    count = sum(len(cases) for cases, _, _ in logs.values())
    print(f"stop-restart-table: {count} cases of {len(RUNS)} runs written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
